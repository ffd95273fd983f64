Adair-DPD specification
=======================

Adair-DPD is the digital predistorter of one subarray of a millimeter-wave
radio front end. A memory polynomial (the actuator) predistorts the transmit
samples at the full sample rate, and an identification loop on divided clocks
captures the actuator output and the observed feedback, aligns them,
accumulates the indirect-learning correlations and solves for new
coefficients. The chip places four copies. The block is one flat sign-off
level, ``adair_dpd``, in ASAP7 at 1474.56 MHz.

The ports, packets, registers and status bits are given in
:doc:`interface`. The arithmetic of each unit is given in :doc:`arithmetic`.
This document gives the structure, the clocks and resets, the data flow,
power and the physical plan.

Units
-----

Every unit is a module ``dpd_<unit>`` in its own file under ``rtl/``. The
sizing parameter is ``TAPS``, the number of memory taps, legal from 2 to 5.
With ``N = 3 * TAPS`` basis functions the actuator holds N complex
coefficients and the correlation engine has TAPS lanes. The block is built
at TAPS = 3, as the section Size below explains, and the derivative
``adair_dpd_taps4`` at TAPS = 4 (section Derivative at TAPS = 4).

============== ========= ==================================================== ====================
unit           clock     function                                             macros
============== ========= ==================================================== ====================
dpd_clkgen     clk_fs    root clock mux, divider, clock gates for clk_h and
                         clk_q, rsp_clk
dpd_rstgen     all       rst_n synchronizer, release sequence, soft resets
dpd_ingress    clk_fs    input registers, tag decode, packet parser, marker,
               clk_q     configuration FIFO
dpd_actuator   clk_fs    basis, tap delay lines, coefficient multiplies,
                         adder tree, rounding and saturation, active bank
dpd_coef_bank  clk_q     shadow bank, owner, commit handshake
dpd_capture    clk_fs    pair packing, bank writes, bank access for the
               clk_h     aligner and the correlation engine                   32 x fakeram_256x64
dpd_aligner    clk_h     delay search, Farrow interpolation, fractional
                         search, gain estimate, write-back
dpd_correlator clk_h     feedback basis, TAPS multiply-accumulate lanes,
                         product schedule, sum read-out for the solver        2 x TAPS x fakeregfile_64x64
dpd_solver     clk_q     fixed-to-float, regularized Cholesky, substitution,
                         conversion to 12-bit coefficients                    2 x fakeram7_128x64
dpd_control    clk_q     registers, learning sequencer, status, response
                         FIFO and stream
============== ========= ==================================================== ====================

SRAMs, clock gates, the clock mux and the synchronizer sit behind the
wrappers ``dpd_sram_sp256x64``, ``dpd_sram_tp64x64``, ``dpd_sram_sp128x64``,
``dpd_clock_gate``, ``dpd_clock_mux`` and ``dpd_sync``. Each SRAM wrapper
also holds the clock gates of its macro (see Power).

Size
~~~~

The requirements' 85,000 placed cells and 42 SRAM macros are estimates made
at TAPS = 4. The first synthesis gave 97,290 cells at TAPS = 4 and 81,607 at
TAPS = 3 (run synthesis-taps), and the layout adds about a sixth to the
synthesized count, so TAPS = 4 would place about 115,000 cells. TAPS = 3 is
the legal setting nearest the requirements' size, and the block is built at
it with every function kept: 9 coefficients, 54 products a sample in 18 clk_h
cycles and 40 SRAM macros (6 two-port macros in place of the 8 at TAPS = 4).

The planned size at TAPS = 3 is the frozen netlist's synthesized count plus
what the layout adds to it. The additions below are those of the signed-off
layout (commit 06236db, run signoff-full2, counted by
``scripts/cell_origin.py``). Repair buffers follow the timing margin, so the
plan allows for them as a share of the synthesized count.

=================================== ========== ======================================
item                                cells      notes
=================================== ========== ======================================
synthesized standard cells          83,446     frozen netlist, TAPS = 3
clock tree buffers                  +529       clk_fs root, macro and leaf buffers
scan-enable tree                    +147
port buffers                        +143
tie cells, one per load             +464
hold buffers                        +4,904     fakeram inputs need about 50 ps of hold
setup repair, rebuffering           +8,311
setup repair, gate remapping        +2,539     replaces 2,720 synthesized gates
slew and load repair                +153
synthesized gates removed           -2,720
placed standard cells (plan)        98,000     17% over synthesis, rounded
SRAM macros                         40         32 x fakeram_256x64, 6 x fakeregfile_64x64,
                                               2 x fakeram7_128x64
=================================== ========== ======================================

Placed cells count neither the 1,978 tap cells and 2,378 end caps nor the
fillers and decaps. The signed-off layout places 97,916 cells on a die of
357.48 x 178.74 um (63,896 um2), which is fixed from here on.

Release 1.1 adds the 46 macro clock gates to the synthesized count, because
the SRAM wrappers hold them, and takes away the macro leaf buffers of the
clock tree row, whose places the gates take. The plan of 98,000 placed cells
stands.

Clocks
------

========= ============ ============================================================
clock     period (ps)  source
========= ============ ============================================================
clk_fs    678.168      port clk_fs, through the root mux
clk_h     1356.337     clock gate on the root, open on every second clk_fs cycle
clk_q     2712.674     clock gate on the root, open on every fourth clk_fs cycle
rsp_clk   2712.674     clk_q forwarded to the port rsp_clk
scan_clk  10000        port scan_clk, through the root mux in shift mode
========= ============ ============================================================

One clock mux at the root selects clk_fs, or scan_clk when ``scan_mode`` is
1. A buffer drives the clk_fs tree from the root, and two clock gates on the
same root (the divider gates) drive the clk_h and clk_q trees, so all three
trees start one cell after the root. A two-bit phase counter ``phase`` on
clk_fs counts 0, 1, 2, 3 and repeats. The clk_h gate is enabled while
``phase[0]`` is 1 and the clk_q gate while ``phase`` is 3, so clk_h rises
on the clk_fs edges at which ``phase`` becomes 0 or 2, and clk_q on those
at which it becomes 0. Each divided clock is high for one clk_fs high
phase.

Below the divider gates, every clock pin of the 40 SRAM macros has a clock
gate of its own, one for each single-port macro and one for each port of a
two-port macro, 46 in all. A macro gate passes the parent clock (clk_h or
clk_q) only on the edges at which its macro or port is accessed. The
enables are given under Power. A macro gate makes no clock of its own in
the functional mode. The timer sees the parent clock at the macro's clock
pins, and the macro belongs to the parent's domain for insertion and skew.

In RTL simulation the gate output follows clk_fs in the same time step, so a
register of one domain never sees another domain's new value on a shared
edge. The netlist behaves the same way, and the testbench checks that a level
launched from clk_fs in each of the four phases is captured in the same
cycle by RTL and netlist. A macro gate's output follows its parent clock in
the same way, so a macro samples the address, data and enables that its
domain's registers launch on that edge as they were before the edge.

Every crossing among clk_fs, clk_h and clk_q is timed as synchronous, with no
synchronizer. Most crossing paths start and end on a register with no logic
between, apart from a mux whose select is static during the transfer. Two
have logic on the way: the configuration FIFO's full flag, which clk_fs
computes from the clk_q read pointer, and the solver's read of the
correlation sums, which enter its multiply-add directly while the correlation
engine holds them. Both are ordinary timed paths between clocks of one root,
and the crossing report lists them with their slack. Every control signal
from clk_fs into a divided domain is a level or a toggle held for at least
one destination cycle.

Modes
~~~~~

``func`` has ``scan_mode`` = 0. ``shift`` has ``scan_mode`` = 1 and
``scan_en`` = 1. In shift the root mux selects scan_clk, the phase counter
holds its state and the domain resets are held inactive. Every clock gate has
``scan_mode`` as its test enable, so the two divider gates and the 46 macro
gates are all held open. ``scan_mode`` is static in both modes.

A gate whose test enable is held at 1 passes no edge in the timer, so the
shift constraints define a generated clock at every gate output. Each one is
sourced at its own gate's clock pin, so that its latency counts the tree
above the gate. A copy sourced at the scan_clk port would leave that tree
out.

=============== ==================== ============ =====================================
clock           output of            master       source pin
=============== ==================== ============ =====================================
scan_clk_h      clk_h divider gate   scan_clk     clock pin of the clk_h gate
scan_clk_q      clk_q divider gate   scan_clk     clock pin of the clk_q gate
scan_gate_*     each macro gate      scan_clk_h   clock pin of that macro gate
                                     or
                                     scan_clk_q
scan_rsp_clk    port rsp_clk         scan_clk_q   output of the clk_q gate
=============== ==================== ============ =====================================

The macro gates are found by query on the netlist. Each one's master is the
shift copy of the divider gate that is reached by walking back from the
macro gate's clock pin through the tree's buffers and inverters. The
constraints count the macro gates found and the macro clock pins, and stop
with an error unless the counts are equal, 46 in the product and 50 in the
derivative. Every macro clock pin then has a clock in both modes.

Resets
------

``rst_n`` asserts asynchronously and is released through a two-stage
synchronizer on clk_fs. The phase counter is reset to 0 on the first clk_fs
edge after ``rst_n`` falls and held there while the synchronized reset
``rst_fs_sync`` is asserted. The divider gates have already latched their
enables for that edge, so a divided clock that was due to rise on it still
rises once. When ``rst_n`` falls in the low phase before a clk_q edge,
rsp_clk rises once more at that edge, with ``rsp_valid`` already 0.
Then clk_h, clk_q and rsp_clk stay low. The clk_fs domain reset ``rst_fs`` is
released 4 clk_fs cycles after ``rst_fs_sync``, and the phase counter starts
counting on the same edge, so the dividers leave reset in a fixed phase. The
divided domain resets ``rst_h`` and ``rst_q`` come from registers clocked by
their own clocks that ``rst_n`` sets asynchronously. Each is released after 4
cycles of its own clock from the dividers' restart, so every divided register
sees reset active from its first clock edge, and the releases land on the
same edge in RTL and netlist simulation.

The registers that ``rst_n`` clears or sets asynchronously are the
synchronizer, ``dac_valid``, ``rsp_valid`` and the ``rst_h`` and ``rst_q``
registers. They are kept out of the scan chains. Every other register has a
synchronous reset, because ASAP7's scan flop has none.

The minimum low time of ``rst_n`` is 2 ns. The release sequence then holds
every domain in reset for at least 4 cycles of its own clock, which clears
every pipeline and handshake.

Soft resets
~~~~~~~~~~~

A RESET packet (see :doc:`interface`) resets one or more of the clk_fs,
clk_h and clk_q domains alone. The packet is decoded in dpd_ingress and
carried out by dpd_rstgen, so no domain runs its own reset and none waits
behind a full FIFO. A soft reset of clk_fs lasts exactly 32 clk_fs cycles,
from the third cycle after the RESET word is on ``smp_data``, and a soft
reset of clk_h or clk_q covers the 16 or 8 cycles of its clock that start
in that span. The phase counter
is held only by ``rst_fs_sync``, never by a soft reset, so the divided clocks
keep running through a soft reset of clk_fs.

Every structure that spans two domains is reset as a whole by the OR of both
domains' resets: the configuration FIFO (clk_fs and clk_q), the commit
toggles (clk_q and clk_fs), the capture start and done levels (clk_q, clk_fs
and clk_h), the unit start and done levels (clk_q and clk_h), and the sum
read-out handshake (clk_q and clk_h). Each half sees at least 8 edges of its
own clock with the reset active. A transfer in flight through such a
structure is dropped and a pending commit is cancelled. A learning run in
any state ends with error code RESET_ABORT on a soft reset of clk_fs or
clk_h. While a domain is in reset, no port or crossing into
it accepts a transfer: ``dac_valid`` and ``rsp_valid`` are 0, and samples,
tagged words and feedback are not taken.

Data flow
---------

Samples are 16-bit signed I and Q, I in bits 31:16 and Q in bits 15:0, with
full scale 32,768. A word on ``smp_data`` with ``smp_valid`` = 1 and
``smp_tag`` = 1 is a tagged configuration word, not a sample. Its slot leaves
the actuator as a bubble with ``dac_valid`` = 0. The input register forces
the sample to zero in a tagged slot and whenever ``smp_valid`` is 0, so the
tap delay lines hold zero there and ``dac_data`` is 0 in the bubble.

Actuator
~~~~~~~~

The actuator computes, for output sample n,

.. math::

   y(n) = \sum_{k=0}^{T-1} \sum_{p \in \{1,3,5\}} c_{3k + (p-1)/2} \, x(n-k) |x(n-k)|^{p-1}

with T = TAPS, rounds it, and saturates each part to plus or minus 32,767. It
takes one sample every clk_fs cycle and has no stall. The basis is computed
once for each input sample and delayed along the tap lines. The latency from
``smp_data`` to ``dac_data`` is exactly 15 clk_fs cycles: the input register
at the west pins, one register stage on the way east, the basis, the
multiplies, the adder tree, rounding and saturation, and the output register
at the east pins. A frame marker is a tagged word of its own opcode. A marker
flag travels down the pipeline beside valid.

Coefficient swap
~~~~~~~~~~~~~~~~

The shadow bank in dpd_coef_bank (clk_q) is written by configuration or by
the solver and then committed. The commit sets a request toggle, and a
commit is pending while the request and acknowledge toggles differ. When a
marker flag reaches the coefficient stage of the actuator while a commit is
pending, the active bank loads the whole shadow bank on that clk_fs edge and
the acknowledge toggle flips. The first sample after the marker is the first
one computed with the new coefficients. The shadow bank cannot be written
from the commit until the acknowledge, so it is stable for the clk_q to
clk_fs transfer.

A commit reaches the coefficient stage at most 12 clk_fs cycles after the
control unit executes it. The control unit executes one configuration FIFO
entry each clk_q cycle when the response FIFO has room. A marker that enters
``smp_data`` at least ``4 * (B + 1) + 24`` clk_fs cycles after the COMMAND
packet that commits, with B the number of packets ahead of it in the FIFO
(at most 16), swaps. An earlier marker may pass without a swap, and the
commit then stays pending for the next one. STATUS.COMMIT_PENDING shows the
state.

After ``rst_n`` or a soft reset of clk_fs the active bank holds the identity
(coefficient 0 is 1.0, the others 0), and so does the shadow bank after a
reset of clk_q.

Capture
~~~~~~~

A LEARN command arms the capture. The capture starts on the first valid
actuator output after a marker bubble that reaches the output while the
capture is armed. A marker that enters ``smp_data`` at least
``4 * (B + 1) + 24`` clk_fs cycles after the COMMAND packet that carries
LEARN starts it, with B counted as for a commit (see Coefficient swap). An
earlier marker may start it too, even one sent just before the LEARN
packet. The capture records both streams in the same clk_fs cycles: sample
k of the output stream is the value of ``dac_data`` in cycle t0 + k, and
sample k of the feedback stream is the value of ``fb_data`` in cycle t0 + k,
both as seen at the pins, where t0 is the cycle of the first valid
``dac_data`` after the bubble. For a marker on ``smp_data`` in cycle t and a
valid sample in cycle t + 1, t0 is t + 16. Samples are stored two a 64-bit
word, sample 2w in bits 31:0 and sample 2w + 1 in bits 63:32, and word w is
in bank w / 256 at row w mod 256. The output stream has its own 16 banks and
the feedback stream its own 16.

The capture length L is CAPTURE_LENGTH: even, at most 8,192, and at least
``L_min = DELAY_MAX + 3 + (TAPS - 1) + M`` with ``M = max(MIN_SAMPLES, 2N)``.
A LEARN with a length outside these bounds ends at once with error
BAD_LENGTH. A cycle during the capture in which ``dac_valid`` or ``fb_valid``
is 0 ends it with error CAPTURE_GAP.

Aligner
~~~~~~~

The aligner (clk_h) finds the delay of the feedback y against the actuator
output x and writes the aligned, normalized feedback back over the feedback
banks.

1. Integer search. For each D from 1 to DELAY_MAX it forms the
   cross-correlation C(D) = sum of x(n) conj(y(n + D)) over the search window
   of W = min(1024, L - DELAY_MAX - 3) samples from n = 0, and takes the D
   of largest \|C(D)\|, the first on a tie.
2. Checks. Learning ends with an error when the energy of x or of y over the
   window is below ENERGY_MIN (LOW_ENERGY), when \|C(D)\|^2 is below PEAK_MIN
   times the product of the two energies (LOW_PEAK), or when D is 1 or
   DELAY_MAX (DELAY_AT_LIMIT).
3. Fractional search. A cubic Farrow interpolator forms y at n + D + mu from
   the window y(n + D - 1) to y(n + D + 2), with mu in [0, 1). The search
   first picks the unit interval: when \|C(D - 1)\| is larger than \|C(D + 1)\|
   the delay lies between D - 1 and D, and D becomes D - 1. Starting at
   mu = 1/2 with a step of 1/4, each of ALIGN_ITERATIONS iterations then
   evaluates \|C\| at mu - step and mu + step over the window, moves to the
   largest of the three, and halves the step. The steps add up to less than
   1/2, so mu stays inside the interval and D does not change again.
4. Gain. Over the correlation range the aligner forms the least-squares gain
   g = sum x(n) conj(z0(n)) / sum \|z0(n)\|^2 of the interpolated feedback z0,
   and ends with ZERO_GAIN when the denominator is zero.
5. Write-back. The aligned feedback z(n) = g z0(n), rounded and saturated to
   16 bits, is written over feedback sample n for n from 0 to L - 3 - D. The
   write-back alternates one read and one write on a bank, since the banks
   are single-port.

Samples without a full window, and the first TAPS - 1 aligned samples, are
left out of the correlation, which runs over n = TAPS - 1 to L - 3 - D. At
L = 8,192, D = 20 and TAPS = 3 it runs over n = 2 to 8,169. Since L is at
least L_min and D at most DELAY_MAX, the range holds at least M + 1 samples,
so a run with too few samples is refused as BAD_LENGTH before it starts.

Correlation engine
~~~~~~~~~~~~~~~~~~

For each n in the correlation range the correlation engine (clk_h) forms the
N basis values phi_j(n) of the aligned feedback, with the same formats as
the actuator's basis, and accumulates

* R(i, j) = sum conj(phi_i(n)) phi_j(n) for 0 <= i <= j < N (the upper
  triangle of the Hermitian matrix, N(N+1)/2 entries), and
* r(i) = sum conj(phi_i(n)) u(n), with u the actuator output sample n
  (N entries).

At TAPS = 3 that is 45 + 9 = 54 products a sample (78 + 12 = 90 at TAPS =
4). Lane l computes product q = TAPS * s + l in slot s, so a sample takes
ceil(54 / 3) = 18 clk_h cycles (ceil(90 / 4) = 23 at TAPS = 4). Lane l holds its real sums in one two-port 64x64 macro and its
imaginary sums in another, at address s. The same address recurs every 18
cycles, so the read-modify-write pipeline is shorter than that, and the
first sample writes its product without reading. Sums are 64-bit two's
complement.

Solver
~~~~~~

The solver (clk_q) reads the sums through the correlation engine, converts
them to floating point in the real units of the basis, adds REGULARIZATION
to the diagonal, factors R + lambda I = L L^H by Cholesky, solves L v = r
and L^H c = v, and converts the whole solution to 12-bit coefficients before
any is written. The factor's lower triangle occupies the first N(N+1)/2 words
of the two 128x64 macros (real parts in one and imaginary parts in the
other). A pivot that is not positive ends the solve with PIVOT, and a
coefficient that would clip with CLIP; the shadow bank is then left as it
was. Otherwise the solver writes the shadow bank and, when
CONTROL.AUTO_COMMIT is 1, commits it.

Shadow bank ownership
~~~~~~~~~~~~~~~~~~~~~

The shadow bank has one owner from its first write to the acknowledge of
the swap that its commit causes. A host COEF write when the bank has no
owner makes the host the owner. The solver takes the bank, in one clk_q
cycle before it writes the N coefficients, when the host does not own it
and no commit is pending. Otherwise the solver does not write, and
learning ends with BANK_BUSY. While the solver owns the bank, host COEF
writes are refused and set STATUS.COEF_REFUSED. A commit when no owner has
written is a commit of the bank as it stands. When a host write and the
solver's take meet in one clk_q cycle, the solver wins and the host write
is refused. Ownership is released by the acknowledge of the swap, by a
reset of clk_q or clk_fs, or by an ABORT command.

Power
-----

A radio unit holds four instances of the block and is thermally limited, so
the block's power is a target of its own. Power is judged on the bench's
workload run (``test=workload``) at TT (0.70 V, 25 C), which streams a
sample into the actuator every clk_fs cycle and runs two learning runs
(L = 256 and 512) with their swaps. The activity comes from a zero-delay
simulation, so glitch power is not counted.

Where power goes
~~~~~~~~~~~~~~~~

Release 1.0 drew 243.9 mW on this run (run signoff-full2, split in
the run record "Power split of run signoff-full2"), 975.4 mW for four
instances. Of that, 205.6 mW was in the 40 SRAM macros, and it has two parts. The kit's SRAM Liberty
charges internal power on every edge of a macro's clock pin, whether or not
the macro is enabled, and gave 94.6 mW. The sign-off then adds a fixed
estimate for each macro, which does not depend on activity and came to
111.0 mW.

================= ====== ================ =================
master            count  Liberty, mW each estimate, mW each
================= ====== ================ =================
fakeram_256x64    32     2.12             3.0
fakeregfile_64x64 6      4.10             2.0
fakeram7_128x64   2      1.12             1.5
================= ====== ================ =================

In release 1.0 every macro saw every edge of its clock, so an idle bank drew
about as much as a busy one. The 32 capture banks are idle most of the time,
since at most one bank of each stream is written or read in a clk_h cycle,
and they put u_capture at 165.3 mW. Outside the macros, the clock trees drew
7.0 mW, the registers 15.5 mW and the logic 15.8 mW.

Goal
~~~~

Release 1.1 must draw at most 180 mW on the same run at TT, with every
other target held. That is 63.9 mW less than release 1.0. The 111.0 mW of
estimates stays whatever the design does, and the cells outside the macros
drew only 38.2 mW in all. At least 25.7 mW of the saving, and in practice
most of it, has to come from the macros' Liberty power, which is nearly all
internal power charged on clock edges (89.3 mW of the 94.6 mW).

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro's wrapper holds a ``dpd_clock_gate`` before every clock pin of
the macro. This is the kit's latch-based integrated clock gate (ICGx1 in
RTL, resized to ICGx4 by the layout flow, see Physical plan), with
``scan_mode`` as its test enable. A single-port macro has one gate, whose
enable is the signal on the macro's chip enable pin. A two-port macro has
a read gate on ``rclk`` with the read enable and a write gate on ``wclk``
with the write enable.

.. list-table::
   :header-rows: 1
   :widths: 22 30 20 7 7 7 27

   * - macros
     - instances
     - master
     - count
     - gates
     - parent
     - gate enable
   * - output banks
     - ``u_capture.g_xbank[k].u_bank``
     - fakeram_256x64
     - 16
     - 16
     - clk_h
     - ``x_ce[k]``
   * - feedback banks
     - ``u_capture.g_ybank[k].u_bank``
     - fakeram_256x64
     - 16
     - 16
     - clk_h
     - ``y_ce[k]``
   * - correlation sums
     - ``u_correlator.g_lane[l].u_sum_re`` and ``u_sum_im``
     - fakeregfile_64x64
     - 6
     - 12
     - clk_h
     - ``sum_rd`` (read gate), ``sum_wr`` (write gate)
   * - factor, real parts
     - ``u_solver.u_factor_re``
     - fakeram7_128x64
     - 1
     - 1
     - clk_q
     - ``ram_read || ram_write_re``
   * - factor, imaginary parts
     - ``u_solver.u_factor_im``
     - fakeram7_128x64
     - 1
     - 1
     - clk_q
     - ``ram_read || ram_write_im``
   * - total
     -
     -
     - 40
     - 46
     -
     -

The bank enables ``x_ce`` and ``y_ce`` are registers in dpd_capture, and
a bank's enable is 1 exactly in the cycles in which the bank is written by
the packing, read by the aligner, written back by the aligner or read by
the correlation engine. ``sum_rd`` and ``sum_wr`` are registers in
dpd_correlator. The solver's enables are decoded from its state register.

The gate's latch is transparent while the clock is low, so the enable set
up in one cycle passes or blocks the rising edge that ends it. That is the
edge at which the macro samples its enables, so a macro (or a port of a
two-port macro) sees the edge of every access and no other edge. Between
reads its read data output holds. For example, a capture bank that the
packing writes in one clk_h cycle out of many gets one clock edge for that
write and none in between.

The enables reset to 0 (``x_ce`` and ``y_ce`` with rst_h, ``sum_rd`` and
``sum_wr`` with the correlation engine's reset, and the solver's state to
idle), so the macro gates stay closed while their domain is in reset. This
is safe because the macros have no reset and need no edge to leave it.

Ungated logic
~~~~~~~~~~~~~

No gate is built on the registers of the aligner, the correlation engine or
the solver. In run signoff-full2 every clk_h and clk_q register together
drew 4.2 mW and the two divided trees 2.5 mW, so gates on these units could
save only a few mW, and they bring the reset and idle hazards listed in
:doc:`design_review` (G1, G2). The release run will give the figure with
the macro gates in place. The actuator, ingress, dpd_control, dpd_coef_bank and
the capture packing are ungated, as in release 1.0.

Physical plan
-------------

The die is a 2:1 rectangle, wide east to west, at 61% utilization (cells,
taps and macros over the core). The 16 banks of the actuator-output stream
form one row flush with the north edge of the core, and the 16 feedback banks
one row flush with the south edge. A fakeram_256x64 is 16.72 um wide and
42 um tall with all pins on its west edge, so the banks stand in back-to-back
pairs (R0 and MY) with each channel between pairs facing two pin edges.
Halos are 2 um, double channels 5 um and end channels 3 um, and the channels
and halos are kept free of cells, macro clock gates included.

The middle band holds, from west to east, the ingress and control next to the
smp and rsp pins, the solver with its two macros, the aligner, the
correlation engine with its six two-port macros at the centre, and the
actuator with the shadow bank beside its multipliers next to the dac pins.
dpd_clkgen sits below the centre of the north row under the clock and scan
pins. The fb pins sit on the south edge opposite the feedback packing.

Signals route on M2 to M7. The grid is M1 and M2 rails, M5 and M6 straps over
the core and the macros, and M7 straps that are the block's supply pins. A
third of the M7 tracks are kept free for the top's beam-weight bus as evenly
spaced routing blockages. Cells are LVT, with SLVT on at most 35% of them.

Clock tree
~~~~~~~~~~

The clock trees must meet these limits at SS and FF, with the macro clock
pins counted among the sinks of their domain:

================================================ ==========
item                                             limit (ps)
================================================ ==========
clk_fs insertion                                 380
clk_h and clk_q insertion                        450
skew within a domain                             60
clk_fs to divided arrival difference, crossings  60
transition at any clock pin                      320
================================================ ==========

The transition limit is the PDK's maximum, and it holds at every register,
gate and macro clock pin. In release 1.0 a leaf buffer of its own stood
before each macro's clock pins. In release 1.1 the macro's gates take that
buffer's place, one gate for each clock pin, and the layout flow resizes
every macro gate from ICGx1 to ICGx4 to drive its pin. At SS an ICGx1 into a
256x64 clock pin gave about 144 ps and a 290 ps edge, close to the limit,
while an ICGx4 gives about 58 ps.

No gate stands in a macro channel. The clock pin of a bank is at the top of
its 42 um pin edge, which puts a north bank's clock pin at the far end of
its channel from the core. Its gate stands at the channel's mouth and drives
the 42 um wire up the channel. A south bank's clock pin is at the mouth
already. Every gate is placed just outside its macro's edge that faces the
core, in line with the pin, and the detailed placer moves it to the nearest
free site there.

The tree builder would put the macros and their gates on a tree of their
own, clocked well before the registers. The clock tree stage therefore
takes the gates' clock pins off the clock nets before the trees are built,
so that the builder sees the registers alone, and then hangs each gate on
the tree of the register nearest to it. The gate is fed from the net above
that register's leaf buffer, where the release 1.0 leaf buffer was fed. The
gate is slower than a leaf buffer (about 65 to 80 ps against 52 ps at SS,
extracted), so hung there every macro pin came 30 to 35 ps after the
registers of its domain, and clk_h missed the skew limit by 6 ps. Fed one
level higher, the gates of a region piled onto one middle-level buffer,
whose 215 ps edge slowed its registers by 100 ps.

The flow therefore moves each gate, once the registers' arrivals are
estimated, to the net one or two levels above a register within 25 um of
the gate that brings its macro pin nearest the middle of the register
window of its clock. The estimate at this stage puts a macro pin about
30 ps earlier, against its registers, than extraction does after routing,
so the middle is taken 30 ps early. At most two gates share one net two
levels up, to keep its edge sharp.

The tree builder builds the clk_fs, clk_h and clk_q trees apart and does
not balance them against each other. One level more on one tree puts its
registers about 20 ps later than the others, and the crossing registers see
the difference. When the mean clock arrival at a divided domain's registers
is earlier than at the clk_fs registers by more than 12 ps, the flow adds a
root buffer after that domain's divider gate, and adds more, up to three,
until it no longer is.

Scan
----

Eight chains (``scan_in[7:0]``, ``scan_out[7:0]``) are stitched by location
after the first global placement, through every register but the
asynchronously reset ones listed under Resets. No chain ends on a
synchronizer's first stage.

Derivative at TAPS = 4
----------------------

The derivative ``adair_dpd_taps4`` is the same RTL built at the planned
TAPS = 4. It is a second sign-off configuration of the design, not a level of
its hierarchy: the module is still ``adair_dpd``, with the product's ports,
clocks, modes, resets, crossings and constraints, and a chip uses one of the
two blocks. The define ``ADAIR_DPD_TAPS`` sets the parameter (3 where it is
not defined), and ``designs/adair_dpd_taps4.json`` defines it as 4. Its
layout is built by the same flow in ``build/adair_dpd_taps4/``, and the
settings that differ from the product's are in
``flow/adair_dpd_taps4/setup.tcl``, read after the product's.

======================== ===================== =====================
item                     adair_dpd             adair_dpd_taps4
======================== ===================== =====================
TAPS, coefficients       3, 9                  4, 12
products a sample        54 in 18 clk_h cycles 90 in 23 clk_h cycles
correlation lanes        3                     4
two-port 64x64 macros    6                     8
SRAM macros              40                    42
macro clock gates        46                    50
actuator latency         15 clk_fs cycles      15 clk_fs cycles
synthesized instances    82,609                97,582
======================== ===================== =====================

Synthesized instances count the SRAM macros. The actuator's longer sum is
retimed within the existing stages, so its latency stays exactly 15 cycles (the testbench checks every output at 15).
The interface document lists the register values that depend on TAPS.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis at TAPS = 4 gave 97,582 cells (run record
"First synthesis and the choice of TAPS"), and the release 1.2
layout (run release-1.2) places 116,710 standard cells, 1.20 times the
synthesized count (116,571 in run taps4-clock, before the grid change).
The outline follows from the synthesized netlist by the method of the flow
document's section Outline, with the product's margins:

======================================= ====================
quantity                                value
======================================= ====================
planned cells                           14,978 um2
planned taps                            221 um2
macros (32 + 8 + 2)                     25,067 um2
core at 61%                             66,035 um2
die (2:1)                               369.90 x 184.95 um
core (die less 2.16 um on each side)    365.58 x 180.63 um
======================================= ====================

The floorplan is the product's, drawn by the same scripts: the bank rows
along the north and south edges, centred, the eight two-port macros as four
pairs in the central row, the solver's pair to the west and the actuator in
the east beside the dac pins, with the pins on the product's sides.

Clock trees
~~~~~~~~~~~

The trees meet the limits of the section Clock tree at SS and FF with
50 macro gates, hung as in the product and then adjusted by the
derivative's own settings. The feedback banks east of the middle lie under
the actuator, which has no clk_h registers, so their gates may climb their
own feed and more gates may share a net. The tree stage hangs each gate on
its best candidate nets in turn and times it there, and aims 40 ps early,
because its estimate of a macro pin against the registers errs by up to
43 ps. The routed ECO then reads the extracted layout and puts one to three
buffers in front of each gate whose pin is early, and lifts a late gate one
level (run record "Clock trees of adair_dpd_taps4"). The figures below
are of the release 1.3 layout (run release-1.3-taps4), whose grid is
rebuilt before routing as described under Power grid.

============================================ ======= ======= =======
item                                         SS      FF      limit
============================================ ======= ======= =======
clk_fs insertion                             366.9   217.7   380
clk_h and clk_q insertion                    401.6   239.6   450
skew within a domain, worst                  43.6    40.7    60
crossing arrival difference, worst           26.3    16.0    60
============================================ ======= ======= =======

Power grid
~~~~~~~~~~

The grid is the product's, with one difference. In the derivative's taller
core the row rails next to the central register files stand only 0.06 and
0.07 um outside their 2 um halo, where the core's M5 straps, which stop
about 50 nm short of a grid's halo, leave no room for a via. Before routing
the derivative's grid is built again with the register files' grid halo at
1.8 um, so those rails get their vias as in the product, whose rails stand
0.20 um from the halo. The rows keep the 2 um halo, and the placement and
trees are those built on the floorplan's grid. The static drop is then
0.61% on each rail, against 3.21% and 4.16% without the change.

Power
~~~~~

The derivative draws 170.6 mW on the workload at TT (682.6 mW for four
instances), against the same goal of 180 mW, so none of the power reserve
is used and no unit gate is built. Of it, 128.7 mW is in the 42 macros,
most of it the fixed estimates (run release-1.3-taps4).

