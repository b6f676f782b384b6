r27: both levels on the frozen outline
======================================

Until run r25 both floorplans sized their outlines from synthesis: the partition's core from its cell and macro
area at 52%, and the top's die from the partition's abstract. The closing layouts were therefore 663.12 x 331.56
um and 138.51 x 126.09 um, inside the outline frozen at RTL freeze (664.2 x 332.1 um and 138.672 x 126.36 um)
but not on it, and every change of a partition budget had moved the abstract, its pins, the partition origins,
the bump list and both pin tables. This record covers the move to the frozen figures, the trials that it took:
working builds (r27a to r27d, r27g) and two runs of ``make signoff`` from a clean checkout (r27e and r27f). The
partition signs off on the frozen outline; the top does not route clean there yet, and no closing run was made.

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
partitions' edge for its pin landings, against 0.6 um (r27i), left 102. Both runs were stopped before their ECO stage, so the ECO stage's new clock
sizing has run only on r27c's top, which was stopped after the sizing had finished without error, and it has not
been through sign-off.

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

Not run
-------

On the frozen outline: the top's sign-off, flat timing and its clock window, the IR sum and the IR check with
the partitions' current spread, the block's scan shift check, the hand-off views and their check, and a release
run of the top.
