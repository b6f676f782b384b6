r33: via cuts of the top beside the partition's
================================================

A run of sign-off's drc on the top of ``d6a0157`` with ``--seed 16`` found two V4 cuts 24 nm apart, against
the 33 nm of rule V4.S.1-2-3, at (196.980, 19.716) um. The command's deck runs on a fifth of the top's 10 um
windows (456 of 2,278), drawn by the seed, and it misses some gaps at short edges, so release 1.6 had passed
with the pair in its GDS. We built the layouts of ``d6a0157`` again (r33a) and measured every via cut pair over
the whole die of both levels with a new own check, ``make via_spacing``::

    V4: 745704 cuts, 275178 neighbouring pairs measured, 1 facing closer than 33 nm, 0 corners closer than 33 nm, 0 touching or overlapping, 0 not rectangular
      V4 facing gap 24.0 nm at (196.980, 19.716) um

That pair was the only one on V1 to V7 at the top, and the partition had none.

Cause
-----

The pair is at the pin ``ig_tlast`` of ``u_port0``, 0.276 um inside the partition's south edge. The partition
reaches the pin, an M5 shape from its edge to 0.288 um, with a V4 at its end (partition coordinates 126.348,
0.300). The top's ingress wire came up on M4 inside the partition's edge and dropped onto the same pin with a
V4 at y = 0.252 um, 24 nm below it::

    partition  - ig_tlast ...  NEW M4 ( 126348 300 ) VIA45
    top        - net577 ...    NEW M4 ( 196980 19692 ) VIA45

The partition's abstract is the layout tool's, and it carries metal only. Its M4 obstruction begins at the
partition's own M4 wire at 0.288 um, so the top's router kept M4 spacing (24 nm) to that wire but could not see
the cut above it. Every place where the abstract leaves metal open beside a partition cut allows the same
fault, on any cut layer whose spacing is larger than its metals'.

Fix
---

The partition's views stage now writes the layout tool's abstract as ``bag_port_metal.lef``, and
``scripts/abstract_cuts.py`` writes ``bag_port.lef`` from it with every cut of the routed partition (from its
GDS) that the top can reach as an obstruction on its cut layer. A cut is left out where the abstract's
obstruction covers its surroundings, 60 nm beyond its edges, on either of its two metal layers, since the top
can then put no metal and so no cut within the cut spacing. Of 1.67 million partition cuts, 7,990 are added (V1
2,541, V2 115, V3 2,532, V4 2,176, V5 626). The top's router keeps its cut spacing to them. The partition's own
layout and timing views are unchanged.

Trial r33b built the top again from its floorplan with the new abstract, on the same partition. Placement and
clock tree came out identical to r33a, and the route differs near the obstructions: the top's wire now reaches
``ig_tlast`` with its V4 at y = 0.156 um, 120 nm from the partition's. ``make via_spacing`` found no pair under
the rules on either level, and sign-off's drc with ``--seed 16`` passed on its 456 windows.

Runs r33 and r34
----------------

r33 is ``make signoff`` from a clean checkout of ``f4e652b``. Both levels gave SIGNOFF PASS (the partition 28
checks, its figures those of r32, the top 29), and 17 of the 18 other steps passed, ``make via_spacing`` among
them. The abstract with the cuts had been made in the top's make call, after the top's floorplan stage had
taken its content stamp, so the next call (the scan shift check) built the top again from its floorplan. That
build's final DEF had the same SHA-256 as the one signed off, but the GDS was then streamed again for the
hand-off, and a stream carries the date it was written, so the hand-off check refused it::

    FAIL view against sign-off: the sign-off run timed another bag_top/final.gds than .../handoff/bag_top/bag_top.gds

``ef81c76`` makes the abstract with the partition's timing views, in the partition's own call. r34 is ``make
signoff`` from a clean checkout of it, and every step passed. Its top's final DEF has the same SHA-256 as r33's, and from its
sign-off and own checks::

    PASS  drc          3 of 3 items passed, 1700 s
            note: the deck ran on 456 of the die's 2278 windows; --seed draws others
    SIGNOFF PASS bag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    via spacing of build/bag_top/final.gds, top cell bag_top, whole die
    V4: 751966 cuts, 275852 neighbouring pairs measured, 0 facing closer than 33 nm, 0 corners closer than 33 nm, 0 touching or overlapping, 0 not rectangular
    via spacing: pass

Both release runs (``signoff run --release``) on r34's outputs, in its checkout with its figures recorded, gave
SIGNOFF PASS: the partition with 29 checks passed and the top with 30.

=============================== ====================== ====================== ======================
Figure                          r33a (``d6a0157``)     r33b                   r34 (``ef81c76``)
=============================== ====================== ====================== ======================
V4 pairs under 33 nm, top       1 (24.0 nm)            0                      0
Via pairs under the rules,      1                      0                      0
V1 to V7, both levels
Sign-off drc, top               fails at ``--seed 16`` pass at ``--seed 16``  pass, 0 markers judged
                                (reported)                                    on 456 of 2,278 windows
Top setup after the ECO round   +6.6 ps                +4.8 ps                +4.8 ps
(layout tool)
Top sign-off setup, hold        +7.8, +5.9 ps (r32)    not run                +4.9, +6.1 ps
Flat timing setup, hold         +9.9, +6.0 ps (r32)    not run                +6.3, +6.1 ps
Port registers to the top's     -16.3 to +23.7 ps      not run                -17.0 to +22.8 ps
mean, SS                        (r32)
=============================== ====================== ====================== ======================

The top's sign-off setup margin on the new route is 2.9 ps below r32's, and its hold repair added six more
cells (8,040). IR drop, power and every partition figure are those of r32.

Not checked
-----------

``make via_spacing`` measures V4 to V7 at their full rules. For V1 to V3 it measures only the bounds that
hold whatever the end caps and tracks (18 nm facing, 23 nm corner to corner), not the 27 nm and 30 nm of the
rules that depend on them. It measures no metal spacing, so metal line ends that the deck may miss at short
edges are measured by no check here. The top's own abstract in the hand-off carries metal only, as the
partition's did, so a chip-level router can set a cut beside one of the top's near its pins. The r33a figure
for sign-off's drc is the one reported against ``d6a0157``; the command's drc was not run on r33a here.

