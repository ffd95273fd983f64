Adair-DPD interface
===================

This document gives what is seen at the ports and in the registers of
``adair_dpd``, fully enough to verify the block from. Times are in clk_fs
cycles unless stated.

Ports
-----

============= ===== ====== ========= ======================================================
port          dir   width  clock     function
============= ===== ====== ========= ======================================================
clk_fs        in    1                sample clock, 1474.56 MHz
scan_clk      in    1                scan shift clock, 100 MHz
rst_n         in    1      async     block reset, active low
scan_mode     in    1      static    1 in scan shift
scan_en       in    1      scan_clk  scan shift enable
scan_in       in    8      scan_clk  scan chain inputs
scan_out      out   8      scan_clk  scan chain outputs
smp_data      in    32     clk_fs    sample (I in 31:16, Q in 15:0) or tagged word
smp_valid     in    1      clk_fs    smp_data holds a sample or tagged word
smp_tag       in    1      clk_fs    smp_data is a tagged configuration word
dac_data      out   32     clk_fs    predistorted sample (I in 31:16, Q in 15:0)
dac_valid     out   1      clk_fs    dac_data holds a sample
fb_data       in    32     clk_fs    observation feedback (I in 31:16, Q in 15:0)
fb_valid      in    1      clk_fs    fb_data holds a sample
rsp_clk       out   1                clk_q forwarded, 368.64 MHz
rsp_data      out   32     rsp_clk   response word
rsp_valid     out   1      rsp_clk   rsp_data holds a word
rsp_ready     in    1      rsp_clk   the receiver takes the word
============= ===== ====== ========= ======================================================

The sample and feedback ports are sampled on the rising edge of clk_fs, the
response ports change and are sampled on the rising edge of rsp_clk. A
response word moves when ``rsp_valid`` and ``rsp_ready`` are both 1 at a
rising edge of rsp_clk. ``rsp_valid`` stays 1 and ``rsp_data`` stays
unchanged until the word moves. rsp_clk stops low from the first clk_fs
edge after ``rst_n`` is asserted until the dividers restart. That edge can
still raise it once, with ``rsp_valid`` already 0.

Samples and bubbles
-------------------

In every clk_fs cycle the slot on ``smp_data`` is one of:

* a sample, with ``smp_valid`` = 1 and ``smp_tag`` = 0;
* a tagged word, with ``smp_valid`` = 1 and ``smp_tag`` = 1;
* an empty slot, with ``smp_valid`` = 0 (``smp_tag`` is ignored).

Each slot leaves on ``dac_data`` exactly 15 cycles later. A sample leaves
with ``dac_valid`` = 1; a tagged word or an empty slot leaves as a bubble
with ``dac_valid`` = 0 and ``dac_data`` = 0, and enters the tap delay lines
as zero. When ``rst_n`` is asserted, ``dac_valid`` is 0 at once.
``dac_data`` is a synchronous register, so it can take one more value on
the first clk_fs edge after that and is 0 from the second. A soft reset of
clk_fs turns a span of slots into bubbles, given with the RESET's timing
under Configuration packets.

Configuration packets
---------------------

A packet is one or two tagged words. Untagged slots may stand between the
words of a packet. The first word is a header:

======== ====================================================
bits     field
======== ====================================================
31:28    opcode
27:24    0
23:16    address (WRITE and READ)
15:0     argument (COMMAND and RESET)
======== ====================================================

====== ======== ====== ==========================================================
opcode name     words  action
====== ======== ====== ==========================================================
0x1    MARKER   1      frame marker: a commit that is pending swaps here, and
                       an armed capture starts after it
0x2    WRITE    2      the next tagged word is written to the register at the
                       address
0x3    READ     1      the register at the address is returned as a response
                       packet
0x4    COMMAND  1      argument bit 0 COMMIT, bit 1 LEARN, bit 2 ABORT,
                       bit 3 CLEAR_STATUS; bits are acted on in this order
0x5    RESET    1      argument bit 0 resets clk_fs, bit 1 clk_h, bit 2 clk_q
others          1      ignored; STATUS.BAD_OPCODE is set
====== ======== ====== ==========================================================

A MARKER in cycle t leaves as the bubble on ``dac_data`` in cycle t + 15. A
RESET in cycle t holds the clk_fs domain in reset from cycle t + 3 to
t + 34, 32 cycles, and the divided domains over the clk_h and clk_q cycles
that start in that span (16 and 8 cycles). The output of cycle t + 3 is the
last that can be valid, and the slots of cycles t - 11 to t + 34 leave as
bubbles. WRITE, READ and COMMAND pass through the configuration FIFO (16
entries, clk_fs to clk_q) into a command stage of one entry, and are
executed in order, one each clk_q cycle, when the response FIFO has room for
a response packet. WRITE and COMMAND packets are sustained at one each 4
clk_fs cycles, and READ packets at one each 8 while ``rsp_ready`` is held
at 1, because each answer is two words and the response stream moves one
word each rsp_clk cycle. With the response stream stopped, the block holds
21 READ packets: 4 answered in the response FIFO, 1 in the command stage and
16 in the FIFO. A packet whose last word arrives when the FIFO is full is
dropped and STATUS.CFG_OVERFLOW is set. The second word of a WRITE is the
next tagged word, whatever its opcode field holds. A soft reset of clk_fs
drops the packets that are still in the FIFO or half received in its first
cycle (t + 3), among them a packet whose last word comes in the cycle after
the RESET word, and an entry that waits in the command stage for room in the
response FIFO. It sets STATUS.TRANSFER_DROPPED when it drops any. Tagged
words from the second cycle after the RESET word until the reset ends are
not taken.

Responses
---------

Every response is a packet of two words, a header and a data word:

============== ================================ ==============================
packet         header                           data
============== ================================ ==============================
READ response  ``{4'h3, 4'h0, address, 16'h0}``  the register's value
learn event    ``{4'h6, 4'h0, 8'h00, 16'h0}``    STATUS as the run ends, with
                                                 LEARN_BUSY 0
============== ================================ ==============================

A learn event is sent when a learning run ends, with success or with an
error. Responses leave in the order in which they are made. The response
FIFO holds 8 words. When it has fewer than 2 free words, the control unit
stops taking configuration entries (the configuration FIFO fills and then
drops), and a learn event waits. A soft reset of clk_q empties the response
FIFO. If it comes after the header of a packet has moved and before its
data word, the data word is lost, so a host that sees a header followed by
another header must discard the first.

Registers
---------

Registers are 32 bits, in the clk_q domain. Their values and the sticky
STATUS bits are reset by ``rst_n`` and by a soft reset of clk_q alone; soft
resets of clk_fs and clk_h change only what the table of requests that meet
gives. Unused bits read 0, and writes to them are ignored. A READ of an unmapped address returns 0, and a
WRITE to one is ignored. Registers 0x03 to 0x09 must not be written while
LEARN_BUSY is 1.

======= ================ ==== ============ =========================================================
address name             type reset        fields
======= ================ ==== ============ =========================================================
0x00    ID               RO   0x44500103   [31:16] 0x4450, [15:8] version 1, [7:0] TAPS
                              (TAPS = 3)
0x01    CONTROL          RW   0x00000001   [0] AUTO_COMMIT
0x02    STATUS           RO   0x00000000   see below
0x03    CAPTURE_LENGTH   RW   8192         [13:0] L
0x04    DELAY_MAX        RW   32           [5:0] upper end of the delay search, 2 to 63
0x05    MIN_SAMPLES      RW   24           [13:0] M before the 2N floor
0x06    ENERGY_MIN       RW   0x00010000   [31:0] energy floor, see :doc:`arithmetic`
0x07    PEAK_MIN         RW   0x00008000   [15:0] normalized peak floor, unsigned Q0.16
0x08    REGULARIZATION   RW   0x00000000   [31:0] lambda, see :doc:`arithmetic`
0x09    ALIGN_ITERATIONS RW   6            [3:0] fractional search iterations
0x0A    SAT_COUNT        RO   0            [31:0] saturated valid output samples
0x0B    DELAY_RESULT     RO   0            [21:16] D, [15:0] mu as unsigned Q0.16
0x0C    GAIN_RESULT      RO   0            [31:16] gain real, [15:0] gain imaginary
0x0D    CORR_CYCLES      RO   0            [23:0] clk_h cycles of the last correlation run
0x10+j  COEF[j]          RW   identity     [27:16] real, [11:0] imaginary, two's complement
                                           Q2.10; j from 0 to N - 1
======= ================ ==== ============ =========================================================

COEF[j] reads the shadow bank. Coefficient j multiplies basis function j,
with j = 3k + (p - 1)/2 for tap k and order p. The identity is COEF[0] =
``{4'h0, 12'd1024, 4'h0, 12'd0}`` and 0 elsewhere. A WRITE to DELAY_MAX
takes bits 5:0 alone and writes 2 in place of 0 or 1.

DELAY_RESULT and GAIN_RESULT take the aligner's results when it ends, with
or without an error, and keep them until it next ends, so GAIN_RESULT still
holds the aligner's gain after a solver error. CORR_CYCLES counts while a
correlation run goes on and keeps its count until the next run.

Values that depend on TAPS
~~~~~~~~~~~~~~~~~~~~~~~~~~

The product ``adair_dpd`` is built at TAPS = 3 and the derivative
``adair_dpd_taps4`` at TAPS = 4 (see the specification, Derivative at
TAPS = 4). Both are module ``adair_dpd`` with the same ports and the same
register map; these values differ, with N = 3 TAPS coefficients:

.. list-table::
   :header-rows: 1

   * - value
     - adair_dpd (TAPS = 3)
     - adair_dpd_taps4 (TAPS = 4)
   * - ID reset value
     - 0x44500103
     - 0x44500104
   * - COEF[j] addresses
     - 0x10 to 0x18 (N = 9)
     - 0x10 to 0x1B (N = 12)
   * - COEF addresses above the last, which read 0 and ignore writes
     - 0x19 to 0x1F
     - 0x1C to 0x1F
   * - 2N floor of M
     - 18
     - 24
   * - L_min = DELAY_MAX + 3 + (TAPS - 1) + M
     - DELAY_MAX + 5 + M
     - DELAY_MAX + 6 + M
   * - CORR_CYCLES per correlated sample
     - 18 clk_h cycles (54 products, 3 lanes)
     - 23 clk_h cycles (90 products, 4 lanes)
   * - unknowns solved for GAIN_RESULT and COEF
     - 9
     - 12

The STATUS bits, error codes, commands and every other register are the
same in both. MIN_SAMPLES resets to 24 in both, so M is 24 at reset in
both.

STATUS
~~~~~~

===== =================== ========================================================
bit   name                meaning
===== =================== ========================================================
0     LEARN_BUSY          a learning run is in progress
1     LEARN_DONE          sticky: the last learning run ended without error
2     LEARN_ERROR         sticky: the last learning run ended with an error
7:4   ERROR_CODE          the last run's error, table below
8     COMMIT_PENDING      a commit waits for a marker
9     OWNER_HOST          the host owns the shadow bank
10    OWNER_SOLVER        the solver owns the shadow bank
16    CFG_OVERFLOW        sticky: a packet was dropped at a full configuration FIFO
17    BAD_OPCODE          sticky: a header with an unknown opcode was received
18    COEF_REFUSED        sticky: a COEF write or a COMMIT was refused
19    TRANSFER_DROPPED    sticky: a soft reset of clk_fs, without one of clk_q, dropped
                          a configuration packet or a pending commit
20    SATURATED           sticky: an output sample was saturated
===== =================== ========================================================

CLEAR_STATUS clears the sticky bits and ERROR_CODE. LEARN clears
LEARN_DONE, LEARN_ERROR and ERROR_CODE.

==== ================ =======================================================
code name             cause
==== ================ =======================================================
0    NONE
1    CAPTURE_GAP      dac_valid or fb_valid was 0 during the capture
2    LOW_ENERGY       energy of either stream below ENERGY_MIN
3    LOW_PEAK         normalized correlation peak below PEAK_MIN
4    DELAY_AT_LIMIT   the integer delay is 1 or DELAY_MAX
5    ZERO_GAIN        the gain's denominator is zero
6                     not used (a short range is refused as BAD_LENGTH)
7    PIVOT            a Cholesky pivot is not positive
8    CLIP             a coefficient would clip to 12 bits
9    RESET_ABORT      a soft reset of a domain that the run depends on
10   ABORTED          an ABORT command
11   BANK_BUSY        the host owns the shadow bank, or a commit is pending
12   BAD_LENGTH       CAPTURE_LENGTH is odd, above 8192 or below L_min
==== ================ =======================================================

Requests that meet
------------------

======================================= ======================================================
case                                    outcome
======================================= ======================================================
COMMIT while a commit is pending        refused, COEF_REFUSED; the first commit stands
COEF write while a commit is pending    refused, COEF_REFUSED
COEF write while the solver owns        refused, COEF_REFUSED
the bank
solver result while the host owns       not written; the run ends with BANK_BUSY
the shadow bank, or a commit is
pending
host COEF write and solver take in      the solver takes the bank; the write is refused
one clk_q cycle
LEARN while learning                    ignored; the run in progress goes on
ABORT while learning                    the run ends with ABORTED; the shadow bank is
                                        left as it was if the solver has not written it
marker while no commit is pending       no swap; an armed capture starts after it
marker soon after COMMIT                swaps only when the commit is pending at the
                                        coefficient stage (see the specification,
                                        Coefficient swap); otherwise the next marker swaps
back-to-back tagged words               each is one packet word; the order is kept
full configuration FIFO                 the packet is dropped, CFG_OVERFLOW
full response FIFO                      configuration entries wait in their FIFO
soft reset of clk_fs                    active bank to identity, pending commit cancelled
                                        and TRANSFER_DROPPED, configuration FIFO emptied,
                                        learning ends with RESET_ABORT
soft reset of clk_h                     configuration and response paths unaffected;
                                        learning ends with RESET_ABORT
soft reset of clk_q                     registers, status, shadow bank and owner to reset
                                        values; configuration and response FIFOs emptied;
                                        pending commit cancelled; learning stops, with
                                        no learn event
READ during learning                    answered; results read as they stand
======================================= ======================================================
