r23 and r24: one grid for every partition, and the northern ingress budget
==========================================================================

Run r22 left the top open on its static IR drop alone: 2.65% on VDD and 2.63% on VSS against 2.5%, in the
sign-off command's model, which draws each partition's 142 mA on a line of nodes through its centre. The
same partition read from 8.5 to 18.6 mV by column, and the row stood as a fault of the command. This record
covers another attempt at it, the timing that the new grid moved, and the closing run r24.

Where the figure came from
--------------------------

In r22's current file the partition's current runs along its own M6 straps from the centre line to the
nearest M7 strap of the rail, and from there through M8 to the nearest M9 column. Both distances differ
from column to column, because the M7 straps (5.4 um for each rail) and the M9 columns (40 um) have no
common step with the partition columns (149.31 um)::

    M6,438.0750,134.8040,M6,438.4800,134.8040,7.573e-03     column 2, M7 strap 0.4 um away
    M6,587.3850,129.4040,M6,589.6800,129.4040,4.063e-03     column 3, M7 straps 2.3 and 3.1 um away

========= ============= ============= ================ ================
Column    M7 strap,     M9 column,    Drop, VDD        Drop, VSS
          VDD / VSS     VDD / VSS
========= ============= ============= ================ ================
0         2.0 / 0.7 um  11.6 / 8.4 um 17.4 mV          10.3 mV
1         1.5 / 1.2 um  17.7 / 2.3 um 18.6 mV          11.9 mV
2         0.4 / 2.3 um  7.0 / 13.0 um 8.5 mV           18.4 mV
3         2.3 / 0.4 um  3.7 / 16.3 um 14.7 mV          13.9 mV
========= ============= ============= ================ ================

A fit over these eight figures gives about 3 mV, plus 4.2 mV for each micron to the M7 strap, plus 0.5 mV
for each micron to the M9 column. The partition's own M6 between its centre and the top's M7 is the largest
term. A partition centred between a VSS and a VDD strap on M7 and between a VSS and a VDD column on M9 is
about 1.35 um and 9.3 um from each, which the fit puts at about 14 mV (2.0%). All eight partitions are the
same block, and they should meet the same grid.

The grid
--------

The top's grid script now finds the partitions and takes both pitches from their column step: 28 M7 pairs a
step (5.332 um for each rail, in place of 5.4) and four M9 columns a step (37.326 um, in place of 40). The
offsets put every partition's centre midway between a VSS and a VDD strap, and the script stops if any
centre is more than 0.1 um off. The bump list follows the M9 columns at their own pitch in both directions.
The top's drc on the new grid passed (456 windows, run r23a).

What the new grid moved
-----------------------

The denser M7 moved the top's placement, and its register tree came out two levels deeper: the reference
register of the port budgets took its clock at 764.8 ps in place of 703.3 ps. The partitions' clock branch
followed by 52 ps, not quite all of it, and sign-off missed setup at the northern partitions' tkeep inputs
(r23a)::

    fail setup/func/SS: -0.004415 ns (at least 0), ig1_tkeep[21] to u_port1/ig_tkeep[21];
    3 of 13704 endpoints miss, by 0.006867 ns in all

These inputs end on the partition's deepest input paths, and their crossings are the ones that sign-off
reads slower than the layout tool (run r18). The ECO stage read the top at +16.9 ps with its 15 ps margin.
Three fixes were tried:

- r23b gave the 336 crossings into the northern partitions' tkeep, tuser, tvalid and tlast pins M7's next
  legal width, 0.16 um. The detailed router left 46,183 violations (16,347 shorts and 5,957 spacing on
  M7, 6,740 cut spacing on V6), so it was dropped, as the wider spacing of r20 was.
- r23c gave the partition's ingress pins the 166 ps of slew that the crossing delivers
  (``set_input_transition``). The partition's view changed little at that slew (113.9 to 111.8 ps of setup
  at ``ig_tkeep[21]``), tuser's got worse, and the top missed by 16.7 ps on 25 endpoints. Dropped.
- r23d gave those four pin groups a partition budget of 590 ps in place of 570, so that the partition
  closes its deepest input paths 20 ps earlier. The partition met it (sign-off slack +4.8 ps, hold +9.2 ps),
  and the top met setup by 3.0 ps, but a short path of the top's own then missed hold at FF by 0.5 ps
  (``u_counters5.early_close_event_q`` to ``early_closes[2]``), which the ECO stage had read at +4.1 ps.

r23d's budget was taken. In r23e the ECO stage's hold margin became a setting of each level, 8 ps at the
top and 4 ps in the partition as before, and a scene under either margin now starts a repair round. The ECO
stage then added 1,211 cells and read hold at +8.0 ps at FF, and sign-off met setup by 2.4 ps and hold by
3.5 ps. r23e is the design of the closing run r24.

The partition of r23d and r23e met its 590 ps by delaying six ingress registers by one buffer each (the
flow's useful-skew step, which had delayed two in r22), about 20 ps at SS. They count among its port
registers, so the window of port registers against the top's mean grew by about 20 ps, and the ECO stage's
sizing of the clock arms could bring its worst edge no closer than 34.2 ps, against 30 ps. r23f, a trial
made while the closing run went on, gave the 590 ps to tkeep alone. The partition then delayed no register
and the window's worst edge came to 26.2 ps, but the top missed setup at the tuser pins by 10.2 ps on 6
endpoints.

=========================== ========= ============ ============= =========== ========= ============
Top, sign-off               r22       r23a         r23c          r23d        r23e      r23f
=========================== ========= ============ ============= =========== ========= ============
Setup, func SS              +6.1 ps   -4.4 ps (3)  -16.7 ps (25) +3.0 ps     +2.4 ps   -10.2 ps (6)
Hold, FF                    +3.0 ps   +4.0 ps      -0.005 ps (1) -0.5 ps (1) +3.5 ps   +6.0 ps
ECO stage's setup, SS       +4.7 ps   +16.9 ps     +6.2 ps       +16.3 ps    +16.3 ps  +15.6 ps
ECO stage's hold, FF        +4.9 ps   +5.0 ps      +5.9 ps       +4.1 ps     +8.0 ps   +8.0 ps
Window's worst edge (ECO)   23.2 ps   26.6 ps      27.5 ps       not kept    34.2 ps   26.2 ps
=========================== ========= ============ ============= =========== ========= ============

The window's worst edge is the ECO stage's own flat session after its sizing, at SS or FF, whichever is
further from the top's mean.

Not used
--------

r23a also ran the ir check alone (``--only``), in a build folder whose partition sign-off was a partial run.
It read 1.8 mV at worst and no drop at the partitions' pins, so the partitions' current was not in it. That
figure is not a reading of the new grid, and it is quoted nowhere else.

Closing run (r24)
-----------------

r24 is ``make signoff`` from a clean checkout of ``2210dd8``. It took 146 minutes while trials and the test
command shared the machine.

============================ ========================================================================
Step                         Result
============================ ========================================================================
Partition sign-off           SIGNOFF PASS (28 passed), setup +4.8 ps, hold +9.2 ps, IR 0.43%
Top sign-off                 SIGNOFF PASS (29 passed), setup +2.4 ps, hold +3.5 ps, IR 2.02% VDD and
                             2.03% VSS, every partition at 13.8 to 14.2 mV; drc, lvs and levels pass
IR sum over the levels       pass: 2.46% VDD, 2.45% VSS against 3%
IR with the partitions       pass: 1.13% VDD, 0.70% VSS; 1.56% and 1.11% with the partition (rerun on
spread (``ir_spread``)       r24's outputs with the bump list written from r24's layout)
Flat timing                  fail: setup +3.4 ps and hold +2.6 ps met, but port registers at -39.5 to
                             +28.6 ps of the top's mean at SS and -39.7 to +0.6 ps at FF, against 30 ps
Hand-off read-back           fail: the top's view within 6.06 ps of sign-off (hold at
                             ``ig0_tdata[439]``) against 6 ps; within 4.96 ps of its own netlist
Pin tables                   fail: the committed tables had r23a's partition outline, 0.38 um wider;
                             regenerated from r24 (``ba8c3cf``), then pass
Scan shift (53 chains),      pass
four-state, floorplans,
SLVT, withdrawn macro,
memory remap
Bad-input cases after        pass
sign-off
============================ ========================================================================

The sign-off reports' own lines for the top::

    slack  setup/func/SS: 0.002385 ns (at least 0), ig1_tuser[6] to u_port1/ig_tuser[6]
    ir     drop/VDD: 2.0231 % (at most 2.5), 14.2 mV at u_port2 (289.035, 80.804)
    ir     drop/VSS: 2.0341 % (at most 2.5), 14.2 mV at u_port7 (587.439, 247.01)
    SIGNOFF PASS bag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off ir check read the bump list of ``2210dd8``, written from r23a's grid. The partition outline
moved with its synthesis, so those points lay up to 0.45 um off the centres of the same 2 um M9 straps, and
54 points of the last VSS row were missing. The list committed after r24 is written from its layout. The ir
check alone, run again on r24's outputs with that list, read 2.02% on VDD and 2.04% on VSS (14.15 and 14.27 mV)
and passed.

The IR rows that stood as a fault of the command are off the pending list: the command's figure followed
where the partitions' centres fell against the grid, and with the grid laid out from the partition columns
it passes. The top's own IR spread on VDD rose from 0.78% to 1.13%, still under half the top's share.

Not run: ``signoff run --release``, since two own checks fail, and a second clean run at the committed bump
list and pin tables, which change no layout.
