Adair-DPD unit interfaces
=========================

The units connect in ``rtl/adair_dpd.sv`` by the signals below. All resets
are active high and synchronous to the consuming register's clock, except
``rst_async_n``. A signal that crosses between clk_fs, clk_h and clk_q comes
straight from a register and goes straight into one, since these crossings
are timed as synchronous.

Clocks and resets
-----------------

============== ======= =================================================================
signal         from    meaning
============== ======= =================================================================
clk_fs_i       clkgen  root clock: clk_fs, or scan_clk in shift
clk_h_i        clkgen  clock gate output, rising when the phase counter becomes 0 or 2
clk_q_i        clkgen  clock gate output, rising when the phase counter becomes 0
rst_fs_sync    rstgen  synchronized rst_n; holds the phase counter at 0
rst_async_n    rstgen  rst_n, forced high in scan_mode; clears dac_valid and rsp_valid
rst_fs         rstgen  clk_fs domain reset (rst_n release sequence or soft reset)
rst_h          rstgen  clk_h domain reset
rst_q          rstgen  clk_q domain reset
rst_fs_q       rstgen  rst_fs or rst_q, for structures between clk_fs and clk_q
rst_h_q        rstgen  rst_h or rst_q, for structures between clk_h and clk_q
rst_all        rstgen  any of the three, for the capture handshake
soft_reset_req ingress one-cycle clk_fs pulse per domain (bit 0 fs, 1 h, 2 q)
============== ======= =================================================================

In scan_mode every reset output is inactive.

Sample path
-----------

============ ======== =================================================================
signal       from     meaning
============ ======== =================================================================
act_data     ingress  sample after the input register and the forward stage (cycle 2);
                      0 in a bubble
act_valid    ingress  act_data is a sample
act_marker   ingress  this bubble is a frame marker
dac_data     actuator output register, also read by the capture
dac_valid    actuator output valid, cleared at once by rst_async_n
out_marker   actuator high in the cycle in which the marker's bubble is on dac_data
sat_count    actuator saturated output samples since the clk_q reset (rst_q)
============ ======== =================================================================

Configuration FIFO
------------------

``cfg_entry`` is ``{kind[1:0], address[7:0], data[31:0]}``, with kind
CFG_WRITE, CFG_READ or CFG_COMMAND of ``dpd_pkg``. For a COMMAND the data
holds the argument in bits 15:0. ``cfg_entry`` is the FIFO head while
``cfg_empty`` is 0, and ``cfg_pop`` (clk_q) removes it at that clk_q edge.
``cfg_overflow`` and ``bad_opcode`` are sticky clk_fs levels, cleared by
``rst_q`` and while ``status_clear`` (a clk_q register, high for one clk_q
cycle) is 1.
``cfg_dropped`` is a sticky clk_fs level, set when a soft reset of clk_fs
drops a packet and cleared only by ``rst_q`` or ``status_clear``.

Coefficients
------------

``coef_shadow`` holds coefficient j in bits ``24*j + 23 : 24*j`` as
``{real[11:0], imaginary[11:0]}``. A commit is pending while
``commit_req_tgl`` differs from ``commit_ack_tgl``. The actuator flips
``commit_ack_tgl`` on the clk_fs edge at which it loads ``coef_shadow``
into the active bank. ``host_coef_wr``, ``host_commit``, ``bank_release``
and ``solver_load`` are one-cycle clk_q pulses. ``solver_load_ok`` is
combinational in the same cycle as ``solver_load``: 1 when the host does not
own the bank and no commit is pending, and the bank then loads
``solver_coefs`` at that edge, takes the solver as owner, and commits in the
same edge if ``solver_commit`` is 1. ``coef_refused`` is a one-cycle pulse
for a refused host write or commit. ``owner_host`` and ``owner_solver`` fall
in the clk_q cycle in which ``commit_pending`` falls on the acknowledge, and
``bank_release`` (ABORT) clears them whether or not a commit is pending. ``coef_rd_value`` is the shadow
coefficient at ``coef_rd_index``, combinational.

Learning handshakes
-------------------

``capture_arm``, ``align_start``, ``corr_start`` and ``solve_start`` are
clk_q levels. A unit runs while its start is 1 and reports ``done`` (and its
error) as a level that stays until the start falls. When the start falls
before done, the unit returns to idle at once. ``capture_done`` and
``capture_gap`` behave the same way for ``capture_arm``: ``capture_done`` is 1
when all L samples of both streams are in the banks, ``capture_gap`` with it
when the capture ended on a gap. The configuration values (capture_length,
delay_max and the rest) are static while a run is in progress.

``corr_cycles`` (24 bits, clk_h) counts the clk_h cycles from the first
cycle in which ``corr_start`` is 1 to the cycle in which ``corr_done`` rises,
and holds until the next run starts. The control copies it into CORR_CYCLES
only while ``corr_start`` is 1 and clk_h is out of reset, so the register
keeps the last run's count through a clk_h reset.

The aligner reports the correlation range as sample indices ``corr_first``
(TAPS - 1) and ``corr_last`` (L - 3 - D), which stay valid until
``align_start`` falls; the control keeps ``align_start`` high until the
correlation engine is done.

Capture banks
-------------

Each stream has 4,096 words of 64 bits, word w in bank ``w[11:8]`` at row
``w[7:0]``, samples 2w in bits 31:0 and 2w + 1 in bits 63:32. The ``x``
ports reach the actuator-output banks and the ``y`` ports the feedback
banks. A read request (``*_rd`` with ``*_addr``) in clk_h cycle c returns its
word on ``*_rdata`` in cycle c + 2, exactly. A write (``al_y_wr`` with
``al_y_addr`` and ``al_y_wdata``) in cycle c is done at the end of cycle
c + 1. A read and a write on the same stream in one cycle are not allowed.
The aligner and the correlation engine are never active together, so the
capture unit may merge their requests.

Correlation sums
----------------

Product q enumerates the upper triangle R(i, j) row by row (i from 0, j from
i to N - 1), then r(0) to r(N - 1). Lane ``q mod TAPS`` holds it at address
``q / TAPS``. The solver reads it by a four-phase handshake: it sets
``sum_index`` and raises ``sum_req``; the correlation engine puts the sums on
``sum_re`` and ``sum_im`` and raises ``sum_ack``; the solver takes them and
drops ``sum_req``; the engine drops ``sum_ack``. ``sum_index`` is stable while
``sum_req`` is 1. The sums are read only after ``corr_done``, and the control
keeps ``corr_start`` high until the solver is done.
