Runs
====

One row for each run that decided something. Timing is at the SS corner with the locked uncertainty and 5%
derates (10% on the macro), ideal clocks and placement parasitics, so it is an estimate until the clock tree and
routing exist. Overflow is the placer's final density overflow up to placement and the global router's overflow
after it, and DRC is the detailed router's count. The timing of r07 to r09 is sign-off's, on extracted
parasitics, and r09's is the functional mode with the partitions as views (its shift mode missed by 3.9 ns under
a wrong bound, since corrected). Area is the standard-cell area reported at the stage.

===== ======== ============= ============== ========= ========== =========== =========== ====== ============
Run   Commit   Level         Stage reached  WNS (ps)  TNS (ps)   Hold (ps)   Overflow    DRC    Area (um2)
===== ======== ============= ============== ========= ========== =========== =========== ====== ============
r01   b2cd17a  bag_port      synthesis      -38 est.  n/a        n/a         n/a         n/a    3,665
r02   b2cd17a  bag_port      placement      +31.0     0          not timed   0.0995      n/a    4,527
r03   f0b7b2c  bag_top       placement      -105.6    -4,265.7   +34.5       0.095       n/a    stand-in
r04   3731cd4  bag_port      placement      -33.3     -66.7      not timed   0.0998      n/a    4,674
r05   3731cd4  bag_top       placement      -33.0     -112.5     +40.4       0.0953      n/a    see r05
r06   9a8c794  bag_top       function       n/a       n/a        n/a         n/a         n/a    n/a
r07   3c8f48d  bag_port      GDS            +4.9      0          +8.0        0           0      56.8% util.
r08   f8fab3a  bag_port      sign-off       +29.0     0          +6.5        0           0      4,902 (56.2%)
r09   a33cee1  bag_top       sign-off       -10.3     -70.0      +1.0        0           0      5,716 (66.9%)
r10   61d9d7a  bag_port      sign-off       +24.1     0          +6.8        not read    0      4,919 (56.4%)
r10   61d9d7a  bag_top       slack only     -26.5     -670.7     met         not read    0      67%
r11   3696ee3  bag_top       global route   -49.6     -7,809.6   -18.2       not read    n/a    n/a
r12   2fe3ff9  bag_port      sign-off       +14.1     0          +6.7        not read    0      4,920 (56.4%)
r12   2fe3ff9  bag_top       global route   -119.5    -22,567.6  -1.6        not read    n/a    n/a
r13   f26f365  bag_top       slack only     -43.3     -2,863.0   met         not read    0      67%
r14   f26f365  bag_top       global route   -69.0     -957.4     -9.7        not read    n/a    n/a
r15   f26f365  bag_top       slack only     -12.1     -17.0      met         not read    0      66.6%
r16   f26f365  bag_port      sign-off       +14.1     0          +6.7        not read    0      4,920 (56.4%)
r16   f26f365  bag_top       sign-off       -14.2     -21.5      +10.7       not read    0      4,853 (66.6%)
r17   n/a      bag_top       ir only        n/a       n/a        n/a         n/a         n/a    n/a
r18   7fb6707  bag_top       slack only     -8.0      -15.6      +3.0        not read    0      n/a
r19   n/a      bag_top       power grid     n/a       n/a        n/a         n/a         n/a    n/a
r19b  n/a      bag_top       slack only     -12.6     -45.3      not read    not read    0      n/a
r20   n/a      bag_top       route          -28.9     n/a        n/a         not read    0      n/a
r21   04167f4  bag_port      sign-off       +14.1     0          +6.7        not read    0      4,920 (56.4%)
r21   04167f4  bag_top       sign-off       -8.0      -15.6      +3.0        not read    0      4,728 (66.5%)
r22a  17c9bed  bag_top       slack only     +6.1      0          +3.0        not read    0      n/a
r22b  d0ee7be  bag_top       slack only     +6.1      0          +3.0        not read    0      n/a
r22   250a006  bag_port      sign-off       +14.1     0          +6.7        not read    0      4,920 (56.4%)
r22   250a006  bag_top       sign-off       +6.1      0          +3.0        not read    0      4,711 (66.5%)
r23a  e0ce92a  bag_top       slack only     -4.4      -6.9       +4.0        not read    0      n/a
r23b  n/a      bag_top       route          n/a       n/a        n/a         1           46,183 n/a
r23c  n/a      bag_top       slack only     -16.7     -88.6      -0.005      not read    0      n/a
r23d  n/a      bag_port      slack only     +4.8      0          +9.2        not read    0      n/a
r23d  n/a      bag_top       slack only     +3.0      0          -0.5        not read    0      n/a
r23e  n/a      bag_top       slack only     +2.4      0          +3.5        not read    0      n/a
r23f  n/a      bag_port      slack only     +10.3     0          +8.5        not read    0      n/a
r23f  n/a      bag_top       slack only     -10.2     -19.9      +6.0        not read    0      n/a
r24   2210dd8  bag_port      sign-off       +4.8      0          +9.2        not read    0      4,943 (56.6%)
r24   2210dd8  bag_top       sign-off       +2.4      0          +3.5        not read    0      4,999 (66.6%)
r25a  n/a      bag_top       slack only     +28.9     0          -3.4        not read    0      n/a
r25b  n/a      bag_top       slack only     +3.7      0          -6.9        not read    0      n/a
r25c  n/a      bag_top       slack only     +4.0      0          +2.9        not read    0      n/a
r25d  n/a      bag_top       route          +16.4     0          -10.3       not read    0      n/a
r25e  n/a      bag_top       slack only     +10.4     0          +5.6        not read    0      n/a
r25   6710713  bag_port      sign-off       +14.1     0          +6.7        0           0      4,920 (56.4%)
r25   6710713  bag_top       sign-off       +10.4     0          +5.6        0           0      4,663 (66.5%)
r26   0c439ed  both          mutant proofs  n/a       n/a        n/a         n/a         n/a    n/a
r27a  n/a      bag_port      sign-off       +14.1     0          +6.8        0           0      4,961 (56.5%)
r27a  n/a      bag_top       route          n/a       n/a        n/a         0           50,417 n/a
r27b  n/a      bag_top       slack only     +9.8      0          +3.0        0           0      n/a
r27c  n/a      bag_port      slack only     +1.9      0          +9.1        0           0      n/a
r27c  n/a      bag_top       route          n/a       n/a        n/a         0           97     n/a
r27d  n/a      bag_port      slack only     +5.2      0          +8.9        0           0      n/a
r27e  f63da78  bag_top       route          n/a       n/a        n/a         0           45     n/a
r27f  127bf26  bag_port      sign-off       +5.2      0          +8.9        0           0      5,015 (56.8%)
r27f  127bf26  bag_top       route          n/a       n/a        n/a         0           61     n/a
r27g  n/a      bag_top       route          n/a       n/a        n/a         0           73     n/a
r27h  n/a      bag_top       route          n/a       n/a        n/a         0           96     n/a
r27i  n/a      bag_top       route          n/a       n/a        n/a         0           102    n/a
r27j  n/a      bag_top       route          n/a       n/a        n/a         0           0      n/a
r28   da73e85  bag_port      sign-off       +5.2      0          +8.9        0           0      5,015 (56.8%)
r28   da73e85  bag_top       sign-off       -0.04     -0.04      +7.6        0           0      4,728 (66.5%)
r29a  n/a      bag_top       ECO            +6.7      0          +8.3        n/a         0      n/a
r29   1216cc2  bag_port      sign-off       +5.2      0          +8.9        0           0      5,015 (56.8%)
r30   6777c3a  bag_port      sign-off       +5.2      0          +8.9        0           0      5,015 (56.8%)
r30   6777c3a  bag_top       sign-off       +13.1     0          +5.3        0           0      4,714 (66.5%)
r30a  n/a      bag_top       ECO            +14.6     0          +8.3        n/a         0      n/a
r31a  n/a      bag_port      power and ir   n/a       n/a        n/a         n/a         n/a    n/a
r31b  n/a      bag_port      ECO            +3.2      0          +9.7        n/a         0      n/a
r31   0c96ac8  bag_port      sign-off       +10.4     0          +9.1        0           0      5,004 (56.7%)
r31   0c96ac8  bag_top       route          n/a       n/a        n/a         0           453    n/a
r32a  n/a      bag_port      ECO            -0.3      0          +9.4        n/a         0      n/a
r32   7a8abd7  bag_port      sign-off       +5.9      0          +8.9        0           0      5,015 (56.8%)
r32   7a8abd7  bag_top       sign-off       +7.8      0          +5.9        0           0      4,683 (66.5%)
r33a  n/a      bag_top       ECO            +6.6      0          +8.2        0           0      n/a
r33b  n/a      bag_top       ECO            +4.8      0          +8.1        0           0      n/a
r33   f4e652b  bag_port      sign-off       +5.9      0          +8.9        0           0      5,015 (56.8%)
r33   f4e652b  bag_top       sign-off       +4.9      0          +6.1        0           0      4,683 (66.5%)
r34   ef81c76  bag_port      sign-off       +5.9      0          +8.9        0           0      5,015 (56.8%)
r34   ef81c76  bag_top       sign-off       +4.9      0          +6.1        0           0      4,683 (66.5%)
===== ======== ============= ============== ========= ========== =========== =========== ====== ============

r10 to r17 have one record, "r10 to r17: closing both levels". r16 is ``make signoff`` from a clean checkout,
and r17 a trial of a denser top grid whose scripts were not committed. Their timing is sign-off's for sign-off and slack-only rows and
the layout tool's at global route otherwise. r13 to r15 ran on working copies between ``2fe3ff9`` and
``f26f365``, which holds r15's scripts, and r10's top row is its third run (r10c in the record).

r18 to r21 have one record, "r18 to r21: the top's grid, the crossing spacing and the hand-off views". r18
is the top with the grid of ``de26b7a``, built again unchanged at ``7fb6707``; r19 the trials of the grid on
its own, r19b the same grid with M7 as before, and r20 a trial of wider crossing spacing, none of them
committed. r20's figure is the layout tool's own after its routed repair. r21 is ``make signoff`` from a clean
checkout.

r22a, r22b and r22 have one record, "r22: the partition clock on extracted wires, the mutants' tests and the
closing run". r22a and r22b are working builds of the top with the first and the taken version of the clock arm
sizing, each with sign-off's slack check and flat timing; r22 is ``make signoff`` from a clean checkout.

r23a to r23f and r24 have one record, "r23 and r24: one grid for every partition, and the northern ingress
budget". r23a is the top on the aligned grid; r23b to r23f are working builds of the trials in it, whose
scripts were committed only where taken (r23d and r23e, at ``2210dd8``); r24 is ``make signoff`` from a clean
checkout.

r25a to r25e and r25 have one record, "r25: the register tree's root, the arms' repeaters and the closing
run". r25a to r25e are working builds of the top, r25d's figure the layout tool's own after its ECO round;
r25e's scripts were committed at ``6710713``, and r25 is ``make signoff`` from a clean checkout of it.

r26 is ``make mutant_proofs``, the proofs for two of the mutants that survive the sign-off mutant check; its
record is "r26: proofs for two surviving mutants".

r27a to r27i have one record, "r27: both levels on the frozen outline". r27a to r27d and r27g to r27i are
working builds of trial edits on commits between ``7b4b476`` and ``a03e690``, each with the sign-off checks
named in its row, and r27c's and r27d's rows are the partition's slack, power and ir checks alone. r27e and r27f
are ``make signoff`` from a clean checkout of the commit shown; the tops of r27a, r27c and r27e to r27i were
stopped in or after detailed routing with the count of router violations shown. r27j is r27f's top routed again
from its clock-tree database with the M6 keep-out, at seven threads. r28, r29 and r30 are ``make signoff`` from a
clean checkout of the commit shown; r29 was stopped after its partition's sign-off, and r30 is release 1.5.
r29a is the ECO stage of ``1216cc2`` run on r28's routed top, and r30a that stage with only the port paths'
setup weighed, run on r30's routed top; their figures are the layout tool's own after the ECO round (r30a's
the same as r30's, since it chose the same cells). From r25 on, the Overflow column
is the global router's final overflow, read from the route stage's log.

r31a, r31b, r31, r32a and r32 have one record, "r31: throughput at full load, and power at that load". r31a is
the sign-off command's power and ir checks with the full-load activity on the layouts of ``c2b5c5d`` (release
1.5's, built again); r31b and r32a are the partition built again on release 1.5's placement from its clock tree
stage with ``0c96ac8`` and from its ECO stage with ``7a8abd7``, with the layout tool's figures after the ECO
round. r31 and r32 are ``make signoff`` from a clean
checkout of the commit shown; r31's top stopped at its route stage with the router's violations shown, and r32 is
release 1.6.

r33a, r33b, r33 and r34 have one record, "r33: via cuts of the top beside the partition's". r33a is the
layouts of ``d6a0157`` built again, and r33b the top built again from its floorplan on the partition's abstract
with its cuts, the contents of ``f4e652b``; their figures are the layout tool's own after the ECO round. r33 and
r34 are ``make signoff`` from a clean checkout of the commit shown; r33's hand-off check failed on a GDS streamed
again after sign-off, and r34 is release 1.7.

r01 and r02 are at ``NUM_DEST`` = 8, r04 and r05 at 10, and r05's record covers both. r03 used stand-in views of the partition; r05 used the
views written from r04's placed partition.
