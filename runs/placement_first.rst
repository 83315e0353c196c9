First placement of the full RTL
===============================

These runs took the full RTL (16 cores per lane) from synthesis through detailed
placement. They give the first size count of the block and the first timing at
the slow corner with scan flops, clock gates, 5% OCV and uncertainty in. Clocks
are still ideal, and hold is not repaired before the clock tree, so the hold
figures only show where the tree and hold repair will have work.

Size
----

================================ =========== ===========
Figure                           Synthesis   Placement
================================ =========== ===========
Cells (no taps, no macros)       46,105      49,918
Registers                        13,306      13,292 scan flops
Standard-cell area, um2          7,096       8,869
Core, um                                     184.36 x 190.08
Utilization at the floorplan                 50.7%
Utilization after placement                  55% (macros in)
SLVT share of cells              4.1%        3.4%
================================ =========== ===========

The core width is set by the macro plan (184.36 um: four return-stack macros
with two pin channels, the 20 um corridor, the output buffer's two columns and
channel, and the east port strip), not by area. The height then takes the
larger of 52% utilization and 3% over the width, which gives 50.7%.

Scan chain order
----------------

In the first run the chains came out in order of x alone, because the stitch
script sorted its keys in the wrong order (Tcl's stable sort makes the last key
the first). Each link then crossed the die from north to south, and repair
buffered the long SI nets. With the serpentine order fixed, in 10 um bands:

================================= ============= ==============
Figure                            x order       serpentine
================================= ============= ==============
Buffers from repair_design        4,723         1,976
Buffers from repair_timing        4,281         762
Placed cells                      54,936        49,918
clk_core setup WNS, func (ps)     78.9          133.1
================================= ============= ==============

The RTL changed a little between the two runs (46,105 against 45,492 cells from
synthesis), so the comparison is not exact, but the buffers on the chains were
most of the difference. The 13,292 scan flops form 32 chains of 415 and 416,
with 165 clk_rx flops in chain 0, and each OCC's two programming flops lead
chain 0 (clk_rx) and chain 1 (clk_core).

Timing
------

Setup at SS and hold at FF after placement, by mode (ps):

======== ========== ======== ======= ========== ========== ========
Mode     clk_core   clk_rx   scan    clk_core   clk_rx     scan
         setup      setup    setup   hold       hold       hold
======== ========== ======== ======= ========== ========== ========
func     133.1      691.9    none    -7.8       -11.7      none
capture  133.1      691.9    none    -7.8       -11.7      none
shift    -3686.9    -2766.7  -2460.4 -7.8       -11.7      -11.7
======== ========== ======== ======= ========== ========== ========

func and capture meet setup with 133 ps to spare (11% of the period), against
the goal of no worse than -62 ps on clk_core and -80 ps on clk_rx. The latest
clk_core paths all lie in the lanes' parse stage and the formatter's packer:

==================================== ======================================= ====== =====
Start                                End                                     Levels Slack
==================================== ======================================= ====== =====
u_lane1.p_end_type[5]                u_lane1.e_last_bits[16]                 27     133.1
u_lane1.p_end_type[0]                u_lane1.e_first_bits[20]                24     140.3
u_formatter.packer[1].complete[0]    u_formatter.decode_errors[18]           28     141.4
u_lane1.u_valid                      u_formatter.packer[1].entry[*].slot[*]  26     about 150
==================================== ======================================= ====== =====

Of the 400 worst endpoints, 111 start at ``u_lane1.p_end_type``, 125 at the
lanes' ``u_valid`` and 29 at the packer's ``complete`` flags.

Shift mode cannot be judged yet. In shift, clk_core and clk_rx reach every
register, although the case analysis of shift (test_mode and scan_en high)
should leave only scan_clk there. The cause is ``ptd_clock_mux``: it is written
as ``select ? clk1 : clk0``, and synthesis builds it as OA222 with a consensus
term (clk1 | clk0) against glitches when test_mode moves. With test_mode held at
1 that term is redundant, but the timer still passes clk0 through it:

::

    OA222x2_ASAP7_75t_R  .A1(~test_mode) .A2(u_occ_core.test_clk) .B1(test_mode)
                         .B2(clk_core) .C1(u_occ_core.test_clk) .C2(clk_core)

Keeping the multiplexer's module untouched in synthesis does not help, because
the consensus form is chosen inside it.

On a scratch copy, ``ptd_clock_mux`` was written with kit cells, as
``ptd_clock_gate`` is (INVx2 on the select, AO22x2 for the two arms). The same
flow then gave, in shift, clk_core and clk_rx on the OCC window logic alone
(setup slack 955 and 1362 ps) and scan_clk everywhere else (setup 4419 ps, hold
-12 ps before the tree), while func and capture kept their margin. That RTL
change is the fix; it is not in the RTL yet.

Checks of the placed design
---------------------------

The equivalence check proved the netlist that placement wrote (scan flops,
chains, lockup latch and repair buffers in) equal to the RTL, with scan_en and
test_mode held low and the scan outputs taken off: EQUIVALENT, 18 macros
compared at their pins, in under a minute. The early sign-off run on the placed
DEF passed lock, placement (taps), sdc, constrained and exceptions in all three
modes (SIGNOFF PARTIAL, as an early run always is), in 13 minutes on 4 cores.
The floorplan check passed with no fault. Both were run on the x-ordered chains
and again on the serpentine ones.

Not run or not checked
----------------------

The clock tree, hold repair and routing were not run, so there is no overflow
beyond global placement's 0.099, no DRC count and no propagated-clock timing.
Hold figures are before the tree. The SRAM views have typical timing only, so
every figure on a macro path is an estimate.
