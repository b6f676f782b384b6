r27: both levels on the frozen outline
======================================

Until run r25 both floorplans sized their outlines from synthesis: the partition's core from its cell and macro
area at 52%, and the top's die from the partition's abstract. The closing layouts were therefore 663.12 x 331.56
um and 138.51 x 126.09 um, inside the outline frozen at RTL freeze (664.2 x 332.1 um and 138.672 x 126.36 um)
but not on it, and every change of a partition budget had moved the abstract, its pins, the partition origins,
the bump list and both pin tables. This record covers the move to the frozen figures, the trials that it took:
working builds and trials (r27a to r27d, r27g to r27j, r29a, r30a) and five runs of ``make signoff`` from a
clean checkout (r27e, r27f, r28, r29 and r30). r30, a clean checkout of ``6777c3a``, is the closing run:
both levels give SIGNOFF PASS on the frozen outline and every own check passes.

Outline
-------

Both floorplans now write the frozen figures. The partition's core is 136.512 x 124.2 um (2,528 sites by 460
rows), three sites wider and one row taller than in r25, and its cells and macros fill 51.9% of it at the
floorplan. The macro block keeps the position at which it routed clean in r22 and r25, 0.09 um west of the
core's centre, so that its pin edges keep their place against the M5 tracks. At the top, the west margin (69.552
um), the columns and channels and the east margin (5.4 um) fill the core's width exactly, and the port margins,
rows and spine (40.5 um) its height. The partition origins move by 0.43 to 0.92 um east and the northern row by
0.27 um north against r25.

Trials
------

====== ================================================ ==============================================================
Run    Change                                           Result
====== ================================================ ==============================================================
r27a   frozen outlines; every ingress and egress        partition: sign-off setup +14.1 ps, hold +6.8 ps, ir fails
       buffer of the top held at its pin                (0.58% on VDD); top: detailed routing 126,749 violations
                                                        after the first pass and 50,417 after the fifth, stopped
r27b   only the south row's ingress and the north       top routed with no violation; sign-off setup +9.8 ps, hold
       row's egress buffers held at their pins          +3.0 ps; flat timing fails: setup -23.6 ps at ``eg3_data``,
                                                        port registers at -34.4 to +9.1 ps at SS
r27c   partition tree's first-level buffers moved       partition ir passes (0.43%), setup +1.9 ps; each
       28 um north, out of the macro block              partition's port registers spread over 26 ps; top: 97
                                                        shorts on M7 left by detailed routing
r27d   the same buffers moved 3 um along their row      partition ir 0.43% and 0.40%, setup +5.2 ps, hold +8.9 ps
       to the channel's VDD strap
r27e   ``make signoff`` from a clean checkout of        partition as r27d; top: detailed routing left 45 shorts on
       ``f63da78``: r27d's partition, the south row's   M7 at the southern partitions' pin edge after 13 rounds,
       ingress buffers held, the ECO stage's new        stopped before its ECO stage
       sizing
r27f   ``make signoff`` from a clean checkout of        partition SIGNOFF PASS (28 passed); top: 61 shorts on M7 at
       ``127bf26``: as r27e, every port buffer free     the same edge, stopped before its ECO stage
r27g   r27f's top from the route stage, with the        72 shorts on M7 and 1 on M6 at the same edge
       south row's ingress and the north row's egress
       wires held to M2 to M6
r27h   as r27g, the south row's ingress wires held to   96 violations left at the same edge (67 on M7), stopped;
       M2 to M5, 7 threads                              a trial only, its thread count differs from the flow's
r27i   r27f with the partition's M6 kept off 1.2 um     partition setup +11.4 ps (layout tool); top: 102 shorts
       along its south edge instead of 0.6 um           on M7 at the same edge in the last pass, stopped
r27j   r27f's top from the route stage, with M6 closed  top: no violation after detailed routing (seven rounds,
       to the top over the southern partitions' pin     7 minutes), global router overflow 0; a trial only, at
       edge, 7 threads                                  seven threads
====== ================================================ ==============================================================

r27a held every port buffer of the top at its pin. The crossing ports (the northern row's ingress and the
southern row's egress) then carried their jog from the pin's x to the partition pin's x in the crossing wire
itself, which is held to M6 and M7, and the router took those jogs on M6 in the spine: 14,400 of the 16,800
violations in its report of the last pass lay between y = 140 and 190 um, and the run was stopped. r27b held
only the ports whose partition sits next to their edge, and routed clean.

r27b's flat timing missed setup by up to 23.6 ps at nine outputs of the northern partitions, such as
``eg3_data[239]``. With the north row's egress buffers at the north edge, the partition's own output cell (here
a hold buffer, ``HB1xp67``, at 92 ps) drove the jog to the buffer, and repair put seven buffers on it. The top's
sign-off passed, since it times the partition by its view, which sees only the load at the pin. r27e then held
only the south row's ingress buffers at their pins, whose port wires had set the hand-off check's largest
difference in r25.

On the frozen outline the tree builder put the partition's first-level clock buffers (a ``BUFx16f`` and a
``BUFx6f``) at their sinks' centre, in the channel between macros 2 and 3 of bank 1. Such a row takes its supply
from one M5 strap pair, and sign-off read 1.2 mV at the strap and 4.05 mV at the ``BUFx16f``, 3.3 um along the
rail, which is 0.58% against the partition's 0.5%. Moved 28 um north, out of the macro block (r27c), the buffers
fed the northern half of the tree first: the egress port registers came 20 ps before the ingress ones, and each
partition's port registers spread over 26 ps at SS, against 10 ps before. Moved south, the routed partition
missed setup by 14.5 ps in the layout tool's timing. r27d moves them only along their row, until they stand
under the channel's VDD strap; the drop's worst point is back at the macros' clock buffers, as in r25, and the
port registers keep their spread.

Clock window
------------

In r25 sign-off's parasitics put the window's late edge 4.3 ps later at SS and 2.4 ps later at FF than the
layout tool's, and its early edge 0.6 and 1.2 ps earlier. The ECO stage's sizing was first given that
disagreement. On r27b sign-off read both edges about 2 ps earlier than the layout tool instead (SS -34.4 against
-32.1 ps, FF +27.3 against +28.9 ps), and the early edge at SS fell outside the window. The sizing now widens
each edge by the larger of the two disagreements (4.5 and 2.5 ps for the late edges at SS and FF, 2.5 ps for the
early ones), models the shift of each partition rather than of its half, and also sizes the southern pins'
repeaters together, which moves the southern row about twice as far at SS as at FF.

Routing at the southern partitions' pin edge
--------------------------------------------

Both runs of ``make signoff`` stopped at the top's detailed routing. With r27d's partition the router left 45
(r27e) and 61 (r27f) shorts on M7, all but a few between y = 19.19 and 19.69 um, which is the southern row's pin
edge (y = 19.44 um), in every column and most in column 3. Each joins a southern partition's ingress wire and a
northern partition's crossing, for example ``net1396`` (``u_port2/ig_tdata[283]``) and ``net1885``
(``u_port3/ig_tdata[187]``), and the router's summary gives "more nets than tracks" at each place::

    Violations left: 61 Short on M7.
      4 at ( 587.58 19.25 ) - ( 588.96 19.56 ): more nets than tracks
      3 at ( 593.41 19.19 ) - ( 594.53 19.56 ): more nets than tracks
    [WARNING DRT-9910] 61 violations are left after 5 rounds; this call does not close the route.

r27c's top, built on the partition with its first-level clock buffers moved north, had already left 97 such
shorts after detailed routing and 222 violations after its routed repair, which was not read until after r27e
had started. The global router reported no overflow in any of these runs. r27b, whose partition was r27a's, routed clean with the
same floorplan, and so did release 1.4 on the derived outline; r27d's partition differs from r27a's in its
abstract's obstructions near that edge (its M5 strip over the pins reaches 0.94 um into the partition against
0.66 um, and its M6 comes within 0.70 um of the edge against 0.77 um). That may leave the top fewer ways to
reach the pins from M6, but it has not been shown. Holding the southern row's own ingress wires to M2 to M6
(r27g) did not clear the edge: the global router kept them off M7, but the detailed router still took each
of them from one M6 track to the next by a short M7 jog at the edge (``net1376`` rises on M7 from y = 19.28 to
19.536 um), where the crossings run. Holding them to M2 to M5 (r27h) left 96 violations there, and giving the top 1.2 um of M6 inside the southern
partitions' edge for its pin landings, against 0.6 um (r27i), left 102. Both runs were stopped before their ECO
stage.

The cause was found in r27g's routed wires around one group of shorts (x = 277.9 to 279.3 um). Every southern
ingress wire there rose on M5 to y = 19.28 um, 0.16 um short of the edge, and reached its pin by an M6, M7 and M6
dogleg, because the M6 tracks below and inside the edge carried the northern row's ingress wires, turning east or
west by up to 8 um on their way from their port buffers to M7 (``net1807`` on M6 from x = 270.4 to 278.4 um at y
= 19.02 um, ``net1942`` from 272.9 to 278.5 um at y = 19.73 um, inside the partition's strip). The router's
exact solver then had more wires than tracks in each 14-pitch window at the edge, and its own mending step
(``finish_route`` on r27g's routed top) left all 69 violations. M6 is now closed to the top over the southern
partitions' pin edge, from 1.5 um below it to the 0.6 um strip inside it, across each partition's width. In
r27j the crossings turned further south and each southern ingress wire reached its pin from below on M3 and M4
(``net1350`` rises on M3 to y = 19.5 um and steps onto its pin by an M4 stub), and detailed routing ended with
no violation.

Partition sign-off on the frozen outline (r27f)
-----------------------------------------------

r27f's partition is r27d's to the bit (the same final DEF). The picture is its routed layout, written by ``make
bag_port_image`` from r27f's build: the macro block in the middle, ingress pins on the south edge and egress on
the north.

.. image:: ../doc/images/bag_port_routed.png
   :width: 400

The sign-off report's own lines::

    slack setup/func/SS 0.005203 ns (at least 0), ig_tkeep[1] to u_ingress.gen_entry[1].good_keep$_DFF_P_/D
    slack hold/func/FF 0.008868 ns (at least 0), u_buffer.gen_tag[154].tag[1]$_DFF_P_/QN to u_buffer.gen_tag[158].tag[0]$_DFF_P_/SI
    drop/VDD: 0.43043 % (at most 0.5), 3.01 mV at macro_clock_bank0_macro3_rclk (59.022, 56.97)
    SIGNOFF PASS bag_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ======================== ========================
Figure                          r25 (release 1.4)        r27f (frozen outline)
=============================== ======================== ========================
Die                             138.51 x 126.09 um       138.672 x 126.36 um
Core                            136.35 x 123.93 um       136.512 x 124.2 um
Utilization at the floorplan    52.0%                    51.9%
Cell area                       4,920 um2                5,015 um2
Placed utilization              56.4%                    56.8%
Setup, SS                       +14.1 ps                 +5.2 ps
Hold, FF                        +6.7 ps                  +8.9 ps
IR drop, VDD and VSS            0.41% and 0.40%          0.43% and 0.40%
Power                           99.4 mW                  99.5 mW
Global router overflow          0                        0
=============================== ======================== ========================

The setup margin is the ingress checks behind ``ig_tkeep`` at their 570 ps budget. With the same logic and only
the first-level clock buffers moved, sign-off gave +14.1, +1.9 and +5.2 ps for them in r27a, r27c and r27d, and
the layout tool -14.5 ps for the southern variant of r27c. The recorded figures in ``runs/signoff.csv`` are
r27f's for the partition; the top's are still r25's. The sign-off command with ``--release`` on r27f's outputs
and against those figures, at ``60a8702``, gave SIGNOFF PASS for the partition (29 passed, 27 minutes)::

    PASS  drc          3 of 3 items passed, 1037 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bag_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Closing runs
------------

r28 is ``make signoff`` from a clean checkout of ``da73e85``, the first with the M6 keep-out: 15 of 18 steps
passed in 145 minutes. Its partition is r27f's to the bit (the same final DEF and LEF) and gave SIGNOFF PASS
again with the same figures; ``signoff run --release`` on those outputs at ``da73e85`` gave SIGNOFF PASS with 29
checks passed. The top routed with no violation (global router overflow 0), and its ECO stage's clock sizing
moved every partition's port registers into the window. Three steps failed:

- the top's sign-off, on ``slack`` alone: setup at SS missed by 0.04 ps at one endpoint, ``ig5_tkeep[12]`` into
  ``u_port5``; hold +7.6 ps, IR 2.03% on VDD and 2.04% on VSS, drc, lvs, routing and clocks passed (28 passed);
- flat timing: the same ingress at -0.8 ps; hold +7.7 ps; the window -21.8 to +11.2 ps at SS and -2.4 to +24.3
  ps at FF, inside the 30 ps bound;
- the hand-off check: the top's view stood 7.01 ps from sign-off (setup) and 6.15 ps from its own netlist (hold)
  at ``ig0_tdata[477]``, against a bound of 6 ps, with 17 ports of ``ig0_tdata`` over it. That port's buffer sat
  70 um east of its pin (``input419`` at x = 165.9 um, the pin at 96.4 um).

The IR sum (2.46% on VDD, 2.44% on VSS), the IR check with the partitions' current spread, the scan shift check,
the four-state check, both floorplan checks, the SLVT share, the pin tables, the memory remap record and the
bad-input cases that need the sign-off outputs passed.

The setup miss came from the clock sizing. It took the choice with the smallest worst window edge, and for the
western half that moved the northern partitions' port registers 12.6 to 13.5 ps earlier at SS in the flat
session, so the northern ingress, which crosses a southern partition on an unbuffered M7 wire, lost that much;
the ECO round then ended at -0.4 ps in the layout tool's timing. The sizing now reads setup at SS and hold at FF
of every partition's port paths once, moves them by each choice's shift of the partition's clock pin (the arm's
cells lie on no path among the top's own registers), and charges twice each ps by which the worst of them falls
short of the ECO round's margins, while no edge may pass 27 ps where some choice keeps inside it. Run on r28's
routed top (trial r29a), it gave the northern partitions 5.8 to 6.7 ps less at SS in the western half and 3.6
to 3.7 ps more in the eastern half, and the ECO round ended at +6.7 ps setup and +8.3 ps hold, with the flat
session's window at -25.0 to +15.6 ps at SS and -6.3 to +26.8 ps at FF.

The south row's ingress buffers are held at their pins again, which r27e had tried before the keep-out. r29,
``make signoff`` from a clean checkout of ``1216cc2`` (the new sizing alone), was stopped after its partition's
sign-off, since it would have failed the hand-off check as r28 did.

r30 is ``make signoff`` from a clean checkout of ``6777c3a``: 18 of 18 steps passed in 160 minutes, with the
partition's release run and trial r30a beside it for most of that time. The partition is r27f's to the bit
again. The top routed with no violation and global router overflow 0; its ECO stage's sizing left every port
path within 0.2 ps of the round's margins and the round ended at +14.6 ps setup and +8.3 ps hold in the layout
tool's timing. Sign-off gave SIGNOFF PASS at both levels, the top with 29 checks passed::

    slack setup/func/SS 0.013071 ns, hold/func/FF 0.005275 ns
    drop/VDD: 2.0303 % (at most 2.5), 14.2 mV at u_port2 (289.44, 80.804)
    drop/VSS: 2.0389 % (at most 2.5), 14.3 mV at u_port7 (588.384, 247.28)
    SIGNOFF PASS bag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing on sign-off's parasitics passed in both modes at both corners (setup +14.5 ps, hold +5.3 ps). The
port registers stand at -21.1 to +18.3 ps from the top's mean at SS and +4.1 to +29.97 ps at FF: the latest is
``u_port1/u_ingress.packet_length_low[4]`` at 406.58 ps against the mean of 376.61 ps. The check compares the
figure that the session prints to 0.1 ps (30.0), which would also pass a value up to 30.05 ps; the value here
was read from the session's register list. The window is therefore met with 0.03 ps to spare at FF, not with the
few ps that were aimed at. Before the sizing the held buffers had left every partition 8 to 9 ps later against
the top's mean than in r28 (FF up to +41.2 ps), and the best choice that the sizing's cells allow put each
half's worst edge at 33.2 and 31.2 ps with the sign-off allowance, over its 27 ps cap. Trial r30a, the same
stage on r30's routed top with only the setup of the port paths weighed, chose the same cells, so the hold term
did not decide it; a wider window needs another lever on the two rows' corners, such as sizing the northern
pins' repeaters apart from the southern.

The hand-off check passed: the top's view stands within 3.10 ps of sign-off at every input group
(``ig3_tdata[186]``, hold) and within 2.72 ps of its own netlist, against 7.01 ps in r28 and 5.24 ps in r25. The
IR sum (2.46% on VDD, 2.44% on VSS), the IR check with the partitions' current spread (0.69% and 0.61% at the
top, 1.12% and 1.02% over the levels), the scan shift check (53 chains, 61,176 flops), the four-state check,
both floorplan checks, the SLVT share, the pin tables, the memory remap record, the withdrawn macro check and
the bad-input cases that need the sign-off outputs passed.

=============================== =========================== ===========================
Figure                          r25 (release 1.4)           r30 (release 1.5)
=============================== =========================== ===========================
Top die and core                663.12 x 331.56 um,         664.2 x 332.1 um,
                                core 660.96 x 329.4 um      core 662.04 x 329.94 um
Partition die and core          138.51 x 126.09 um,         138.672 x 126.36 um,
                                core 136.35 x 123.93 um     core 136.512 x 124.2 um
Partition origins               0.43 to 0.92 um west and    x = 70.632 + 149.472c um,
                                (north row) 0.27 um south   y = 19.44 and 186.3 um
                                of r30's
Utilization, partition          52.0% at the floorplan,     51.9% at the floorplan,
                                56.4% placed                56.8% placed
Utilization, top                66.5%                       66.5%
Placed cells, partition         30,887                      32,210
Placed cells, top               37,514                      36,474
Hold cells, partition           4,501                       5,736
Hold cells, top                 8,867                       7,672
Partition setup and hold        +14.1 ps, +6.7 ps           +5.2 ps, +8.9 ps
Top setup and hold              +10.4 ps, +5.6 ps           +13.1 ps, +5.3 ps
Flat timing setup and hold      +12.7 ps, +4.5 ps           +14.5 ps, +5.3 ps
Window at SS                    -26.2 to +22.1 ps           -21.1 to +18.3 ps
Window at FF                    -8.2 to +29.8 ps            +4.1 to +29.97 ps
IR, partition (VDD, VSS)        0.41%, 0.40%                0.43%, 0.40%
IR, top (VDD, VSS)              2.03%, 2.03%                2.03%, 2.04%
IR over the levels              2.43%, 2.43%                2.46%, 2.44%
IR, partitions spread           1.10%, 1.08%                1.12%, 1.02%
Hand-off check, largest         5.24 ps                     3.10 ps
difference (inputs)
=============================== =========================== ===========================

The placed cells are the sign-off run's ``placed_cells`` figure; the hold cells are the instances of the final
DEF that the repairs named ``hold``. The partition's figures are r27f's, which r28 and r30
rebuilt to the bit.

Release runs
------------

``signoff run --release`` on r30's outputs (the build of the clean checkout), against r30's recorded figures:

======== ======== ================================================== =======
Level    Commit   Result                                             Time
======== ======== ================================================== =======
bag_port 6777c3a  SIGNOFF PASS, 29 passed                            49 min
bag_top  fd94082  SIGNOFF PASS, 30 passed                            72 min
======== ======== ================================================== =======

``6777c3a`` is the clean run's own checkout, whose recorded figures for the partition are those of r30 (they did
not change); ``fd94082`` adds r30's figures for the top and changes nothing else.

The report lines of the top's release run::

    PASS  drc          3 of 3 items passed, 3394 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
