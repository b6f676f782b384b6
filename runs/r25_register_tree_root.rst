r25: the register tree's root, the arms' repeaters and the closing run
======================================================================

Run r24 signed off both levels, but flat timing's clock window failed: the port registers of the southern
partitions lay up to 39.7 ps before the mean of the top's own registers, against 30 ps, and the top met setup
by only 2.4 ps. This record covers where the top's clock insertion went, the trials that followed (r25a to
r25e, working builds of the top with sign-off's slack check and, where named, flat timing), and the closing
``make signoff`` (r25).

Where the insertion went
------------------------

The top's register tree hangs on the middle of the partitions' clock branch, so that the two share the feed
from the clock port. In r24 the port budgets' reference register took its clock at 748 ps at SS in flat
timing, and the top's clock tree stage put the mean of the top's registers at 812.7 ps on placement. Sign-off's
setup path at ``ig1_tuser[6]`` shows where it went::

    0.2102 ^ partition_clock_top/Y (BUFx16f_ASAP7_75t_L)       the branch's middle, x = 289 um
    0.3410 ^ clkbuf_0_clk_core/Y (BUFx24_ASAP7_75t_L)          the tree's root, x = 1.2 um
    0.3984 ^ clkbuf_1_0_0_clk_core/Y (BUFx12_ASAP7_75t_L)      one load, x = 126 um
    0.4650 ^ clkbuf_2_0_0_clk_core/Y (BUFx24_ASAP7_75t_L)      first branch, x = 241 um

The tree builder put the root where the clock entered the tree, at the clock port on the west edge, and ran
single buffers from there to the tree's first branch near the middle. Once the root was hung on the middle,
its wire ran 288 um back west and the chain 240 um east again: 255 ps at SS before the first branch. Every
port path pays 5% derate on both clock paths with no common-path credit, so that detour cost setup and hold
at every port, and the partitions' arms needed eight delay buffers each to wait for it.

Trials
------

All trials build the top from the clock tree stage on (r25b to r25e from the floorplan, since the partition
changed), with the ECO stage's clock sizing and one ECO round, and take sign-off's slack check on the result.

===== ========================================== ========== ========== ============ ============ ============
Run   Change                                     Top's      Sign-off   Sign-off     Window, SS   Window, FF
                                                 mean, SS,  setup      hold
                                                 placed
===== ========================================== ========== ========== ============ ============ ============
r24   (reference)                                812.7 ps   +2.4 ps    +3.5 ps      -39.5 to     -39.7 to
                                                                                    +28.6 ps     +0.6 ps
r25a  root beside the middle buffer, the         646.1 ps   +28.9 ps   -3.4 ps      -35.1 to     -3.4 to
      chain's one-load buffers removed;                                (19 ends)    +37.5 ps     +38.7 ps
      partition at 590 ps
r25b  as r25a, partition at 570 ps               646.1 ps   +3.7 ps    -6.9 ps      not run      not run
                                                                       (75 ends)
r25c  root beside the middle buffer only;        641.8 ps   +4.0 ps    +2.9 ps      -32.6 to     -10.0 to
      partition at 570 ps                                                           +23.9 ps     +31.6 ps
r25d  as r25b, register tree of BUFx8 and        635.3 ps   not run    not run      not run      not run
      BUFx12f only
r25e  r25c with the arms' repeaters sized        641.8 ps   +10.4 ps   +5.6 ps      -26.2 to     -8.2 to
                                                                                    +22.1 ps     +29.8 ps
===== ========================================== ========== ========== ============ ============ ============

The window is flat timing's: the earliest and latest port register of any partition against the mean of the
top's own registers, on sign-off's parasitics, against 30 ps.

On placement, r25a took the partitions' port registers from 26 ps early at FF (r24) to 16 ps late: the
detour's delay was mostly wire, which changes little from FF to SS, while the register tree's cells and the
partitions' own trees change by a factor of about 1.65. With the detour gone, the partitions' branch (long
wires between BUFx16f repeaters, a factor of about 1.5) no longer matched the register tree at both corners.
The alignment aims at SS, so the partitions landed late at FF, and the southern partitions' ingress inputs
missed hold there (r25b: ``ig2_tkeep[7]``, -6.9 ps). At 590 ps (r25a) the top had 25 ps of setup more than at
570 ps, but the partition's six late registers widened its window by 20 ps, and the window missed at both
corners.

In r25c the tree builder, on the placement of the 570 ps partition, ran its chain only 90 um west of the
middle and back, and moving the root alone took the tree's mean as low as r25a's. Sign-off's slack passed
(setup +4.0 ps, hold +2.9 ps), and the window came to -32.6 ps at SS and +31.6 ps at FF: the eastern half
early at SS and the western half late at FF. The clock sizing on extracted wires could not set the halves apart, since each arm
now carried one delay cell, whose masters move a half by steps of about 12 ps; it gave both the same hold cell.

r25d gave the register tree only BUFx8 and BUFx12f, to make it scale like the branch. The partitions stood
4.1 ps early at SS and 27.0 ps late at FF on placement, no better than r25b, and the ECO stage ended with hold
at -10.3 ps at FF. It was dropped.

r25e keeps r25c's layout up to routing and lets the clock sizing also choose among BUFx16f, BUFx12f and BUFx10
for each arm's two repeaters, and among HB3xp67 and HB4xp67 as well for its last two delay cells. It took
HB2xp67 and two BUFx12f on the western arm (21.4 ps at SS, 8.6 ps at FF) and HB2xp67 and one BUFx10 on the
eastern (30.5 ps and 13.2 ps). Its own prediction of the worst edge was 26.4 ps; sign-off's parasitics put the
windows about 4 ps later at both corners than the layout tool's, the opposite of r22 and r24, since the
partitions' branch now carries the longest clock wires. Flat timing passed in all four sessions: setup +12.7
ps, hold +4.5 ps, window -26.2 to +22.1 ps at SS and -8.2 to +29.8 ps at FF. The FF edge has 0.2 ps to spare.

Taken
-----

r25e's scripts are the closing run's: the root beside the middle buffer (``flow/bag_top/cts.tcl``), the
repeater sizing (``flow/bag_top/eco_clock.tcl``), and the partition's tkeep, tuser, tvalid and tlast inputs
back at 570 ps, where the partition is that of run r22 to the bit (the same DEF and timing views). The
partition is then 138.51 um wide, as in r22, so the bump list and both pin tables were written again from
r25e's layouts.

Closing run (r25)
-----------------

r25 is ``make signoff`` from a clean checkout of ``6710713``. It took 132 minutes while the test command ran
beside it for the first 22. Its partition is r22's to the bit, and its top is r25e's to the bit (the same
final DEF), so every figure of r25e's slack check and flat timing recurs.

============================ ========================================================================
Step                         Result
============================ ========================================================================
Partition sign-off           SIGNOFF PASS (28 passed), setup +14.1 ps, hold +6.7 ps, IR 0.41% VDD and
                             0.40% VSS, 30,887 placed cells, 99.4 mW
Top sign-off                 SIGNOFF PASS (29 passed), setup +10.4 ps, hold +5.6 ps, IR 2.03% VDD and
                             VSS, 37,514 placed cells, 802.3 mW; drc, lvs and levels pass
Flat timing                  pass in all four sessions: setup +12.7 ps, hold +4.5 ps (func FF); port
                             registers at -26.2 to +22.1 ps of the top's mean at SS and -8.2 to +29.8
                             ps at FF, against 30 ps
IR sum over the levels       pass: 2.43% VDD, 2.43% VSS against 3%
IR with the partitions       pass: 0.69% VDD, 0.68% VSS; 1.10% and 1.08% with the partition
spread (``ir_spread``)
Hand-off read-back           pass: every view read back; the top's view within 5.24 ps of sign-off
                             (hold at ``ig0_tdata[422]``) and within 5.20 ps of its own netlist
Pin tables, memory remap     pass (the tables committed at ``6710713`` from r25e's layout)
Scan shift (53 chains),      pass
four-state, floorplans,
SLVT, withdrawn macro
Bad-input cases after        pass
sign-off
============================ ========================================================================

The sign-off reports' own lines::

    slack  setup/func/SS: 0.010386 ns (at least 0), ig7_tkeep[6] to u_port7/ig_tkeep[6]
    slack  hold/func/FF: 0.005643 ns (at least 0), ig2_tkeep[43] to u_port2/ig_tkeep[43]
    ir     drop/VDD: 2.0263 % (at most 2.5), 14.2 mV at u_port2 (288.765, 80.804)
    ir     drop/VSS: 2.0331 % (at most 2.5), 14.2 mV at u_port7 (587.385, 247.01)
    clocks port_skew/func/SS/clk_core: 0.016652 ns (at most 0.047059), u_bcast0.slot_dest[2]$_SDFF_PP0_/CLK at 0.6081, mean 0.6247
    SIGNOFF PASS bag_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against r24, the top has 1,745 fewer placed cells (37,514 against 39,259): 8,867 hold cells in place of
10,630, and 2 delay cells from the alignment on placement in place of 28, since the ports' clock paths are
about 170 ps shorter on each side at SS and carry that much less derate.

The hand-off check's largest difference is still on the upper bits of ``ig0_tdata``, as in r24 (6.06 ps).
Those inputs' port nets run up to 90 um from the die edge to their port buffers (19 fF), which the view
can only present as a load on the chip's driver, while sign-off times them as a resistive wire; the
difference is 5.2 ps against the check's 6 ps bound, with 0.8 ps to spare.

Release runs
------------

The sign-off command was run with ``--release`` on r25's outputs (the build of the clean checkout), once for
each level, against r25's recorded figures in ``runs/signoff.csv``:

======== ======== ================================================== =======
Level    Commit   Result                                             Time
======== ======== ================================================== =======
bag_top  f9cb9e7  SIGNOFF FAIL on ``record`` alone: the recorded     91 min
                  figures were still r24's (cell area 4,998.5 um2
                  against 4,663.4 um2); every other check passed
bag_top  c159da4  SIGNOFF PASS, 30 passed                            93 min
bag_port d30c9ab  SIGNOFF PASS, 29 passed                            44 min
======== ======== ================================================== =======

No sign-off input changed between ``c159da4`` and ``d30c9ab`` (the commits between them add the mutant proofs
and their records). The report lines::

    PASS  drc          3 of 3 items passed, 5303 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bag_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
