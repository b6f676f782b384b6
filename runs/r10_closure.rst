r10 to r17: closing both levels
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
r15   alignment window 20 to 3 ps before the mean                   -120.9 ps           -12.1 ps, 2 ends
r16   r15's scripts, ``make signoff`` from a clean checkout         -120.9 ps           -14.2 ps, 3 ends
===== ============================================================= =================== ===================

In r11 the first placement left the crossings free until their spine buffer went in, and each took two buffers
from the timing-driven placement and four from repair_design in the south margin (100 ps); held whole from the
start, the placed top went from +42.4 to +112.6 ps. In r12, centring the partitions on the top's mean put the
southern row later at FF, and hold repair gave its ingress inputs HB cells of up to 189 ps at SS. In r13 the
spine buffer's input wire took 106 ps in sign-off against 68 ps in the layout tool's own extraction (layout
-4.7 ps, sign-off -43.3 ps). In r14 the northern ``ig_tready`` outputs, driven whole across the southern row,
missed by 37 ps once the northern row was later, and the alignment put the southern row back near the mean.
In r15 the routed repair took the top from -89.1 ps after detailed routing to +7.5 ps in its own extraction,
mostly by resizing the HB cells that hold repair had put on the southern ingress inputs, and the ECO stage
then read +2.2 ps and made no change (its round, aimed at 15 ps, gained too little and was taken back). Sign-off
read -12.1 ps on 2 endpoints in a slack-only run and -14.2 ps on 3 in the whole runs, all on the northern
partitions' ``ig_tkeep`` and ``ig_tuser`` inputs, where its extraction reads the 190 um crossing about 14 ps
slower than the layout tool's.

Closing run
-----------

r16 is ``make signoff`` from a clean checkout of ``f26f365``. It rebuilt both levels to the same figures as
r12 and r15, to the picosecond, and ran every check.

============================ ========================================================================
Step                         Result
============================ ========================================================================
Partition sign-off           SIGNOFF PASS, setup +14.1 ps, hold +6.7 ps, IR 0.41%
Top sign-off                 SIGNOFF FAIL: ir (8.83% VDD, 14.16% VSS) was not yet listed; slack open
                             at -14.2 ps; drc, lvs, levels and 27 other checks pass
Flat timing                  setup -10.8 ps at func SS, hold met at SS and FF in both modes; fails
                             on the port-register window (-52.8 to +4.4 ps at SS)
Scan shift, 53 chains        pass, 61,176 flops
Four-state, floorplans, SLVT pass
IR sum over the levels       fail, 9.24% VDD and 14.56% VSS
Pin tables                   fail: the committed tables were from r09; regenerated from r16 since
Memory remap, withdrawn      pass
macro
Hand-off views               built; read back clean, but the top's view differs from sign-off by up to
                             34.2 ps on the partitions' ingress inputs (bound 6 ps)
Bad-input cases after        pass (each check failed on its bad input)
sign-off
============================ ========================================================================

The top's ir check now counts the partitions' current (99.4 mW each), since the partition's own run passed on
the same GDS. The top's own cells drop up to 5% and each partition's centre, where the analysis draws its
current at one node of one M6 strap, up to 14%. In r17, denser M8 and M9 straps (each rail every 10 um on M8
and every 20 um on M9, in place of 20 and 40) brought VSS to 6.87% and left VDD at 8.73%, with the top's own
cells at 3.4% and 4.3%. That was not enough to meet 2.5%, and it was not taken. Flat timing puts the routed
partitions 20 ps earlier than the alignment on global routes aimed, and the H-tree's east half 12 ps earlier
than its west half, so the southern row, which the alignment leaves early on purpose, falls outside the 30 ps
window.
