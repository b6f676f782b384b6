r10 to r15: closing both levels
===============================

Runs r08 and r09 left the partition open on drc alone and the top open on drc, slack and levels, with flat
timing failing. This record covers the layout runs that followed, class by class. Timing is sign-off's where a
row says so, and the layout tool's own otherwise (global route, or the routed level on its own extraction).

drc inside the SRAM macros
--------------------------

All 218 M4.S.2 markers of the partition (1,538 at the top) lay inside ``fakeregfile_128x64``. The GDS drew the
macro from its abstract, so the deck judged the abstract's 24 nm pins standing 24 nm from its own M4 supply
bars. The macro is now streamed as a cell with no shapes. On the routed r08 partition, drc passed 3 of 3 and
lvs 7 of 7, the macro taken as a black box from its pins, and both passed in every later run of both levels.

Shift-mode hold and the ECO stage
---------------------------------

The flow repaired hold in the functional mode only, and ``scan_en`` reached a ring synchronizer's scan enable
22.8 ps early at SS in the shift mode (r09). The clock tree, routing and ECO stages of both levels now time
the shift mode as scenes of their own. A new stage, ``8_eco``, times each routed level on extracted wires in
both modes at SS and FF, runs a repair round where a scene misses, and writes ``eco_report.txt``. Its first
version handed its first extraction to no timer, so its "before" column was timed on bare wires (r10); the
figures below are from the corrected stage. No shift-mode hold miss remained at either level from r10 on.

Partition
---------

The partition was rebuilt with the shift-mode scenes (r10), and again with its ingress inputs at 570 ps in
place of 550, which gives the top 20 ps (r12). Both whole runs gave SIGNOFF PASS.

============================ ============== ============== ==============
Partition, sign-off          r08            r10            r12
============================ ============== ============== ==============
Verdict                      OPEN (drc)     PASS           PASS
Setup, SS                    +29.0 ps       +24.1 ps       +14.1 ps
Hold, FF                     +6.5 ps        +6.8 ps        +6.7 ps
IR drop                      0.43%          0.43%          0.41%
Placed cells                 30,655         30,954         30,887
============================ ============== ============== ==============

Top clock balance
-----------------

The H-tree's west half delivered its pins 38 ps after the east half at SS. The top's register tree hung on
the middle net, and its root stood 230 um west by the clock port, so the root's wire ran along the west arm
and loaded it alone (clock buffer ``clock_delay_arm0`` saw its input 26 ps after ``clock_delay_arm1``, run
r09's tree). The register tree now takes its own buffer at the middle (r10): the eight pins lie within 2 ps
of each other at SS and FF. Hanging the register tree on the clock port instead (r10b) made the partitions
scale differently from the top between corners, 22 ps early at SS and 38 ps late at FF, and was dropped at
the clock tree stage.

Top ingress
-----------

With the tree balanced, r10's top missed setup by 26.5 ps on 88 endpoints in sign-off, all ingress inputs of
the northern partitions, whose crossings the port buffer drove whole with 130 ps of slew at the pins. Every
port path pays the 5% derate on about 750 ps of clock on both sides, with no common-path credit for a port
delay, and the southern partitions' short ingress wires need HB cells for hold at FF that cost setup about
1.7 times over at SS. The runs that followed:

===== ============================================================= =================== ===================
Run   Change                                                        Global route setup  Sign-off setup
===== ============================================================= =================== ===================
r10   balanced H-tree, shift-mode hold, ECO stage                   -36.5 ps            -26.5 ps, 88 ends
r11   a buffer in the spine on each northern ingress crossing;      -49.6 ps            not run
      crossings held whole through global placement; hold
      repaired on global routes only
r12   partition ingress budget 570 ps; alignment within 12 ps of    -119.5 ps           not run
      the mean
r13   northern partitions one buffer (23 ps) later than southern    -36.9 ps            -43.3 ps, 230 ends
r14   northern ingress crossings whole again, ``ig_tready`` of the  -69.0 ps            not run
      northern row buffered in the spine
r15   alignment window 20 to 3 ps before the mean                   see below           see below
===== ============================================================= =================== ===================

In r11 the first placement left the crossings free until their spine buffer went in, and each took two buffers
from the timing-driven placement and four from repair_design in the south margin (100 ps); held whole from the
start, the placed top went from +42.4 to +112.6 ps. In r12, centring the partitions on the top's mean put the
southern row later at FF, and hold repair gave its ingress inputs HB cells of up to 189 ps at SS. In r13 the
spine buffer's input wire took 106 ps in sign-off against 68 ps in the layout tool's own extraction (layout
-4.7 ps, sign-off -43.3 ps). In r14 the northern ``ig_tready`` outputs, driven whole across the southern row,
missed by 37 ps once the northern row was later, and the alignment put the southern row back near the mean.
