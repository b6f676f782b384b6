r18 to r21: the top's grid, the crossing spacing and the hand-off views
=======================================================================

Run r16 left the top open on its IR drop (8.83% on VDD and 14.16% on VSS against 2.5%) and on setup (-14.2 ps
on three northern ingress inputs), and the top's timing view 34 ps away from sign-off. This record covers the
runs on those three items. r18 is the top with the new grid, r19 the trials of the grid on its own, r20 a
trial of wider spacing on the crossing wires, and r21 the closing ``make signoff``.

Where the top's drop came from
------------------------------

Sign-off's ir check reads M7 to M9 at 0.4 ohm a square, the same as M7's minimum-width wire in the platform's
wire RC. The partition's own power run gives 99.4 mW, 93.5 mW of it in the sixteen macros, and the top's check
takes that figure for each ``u_port`` instance. The voltage file shows one pin row for each partition, at its
centre (``u_port0,VDD,M1,139.4550,80.8040``), and the current file shows the partition's M6 straps carrying
current only between that line and the nearest M7 crossings::

    M6,138.7800,75.4040,M6,139.4550,75.4040,6.836e-03
    M6,138.7800,80.8040,M6,139.4550,80.8040,2.805e-03

So the check draws each partition's 142 mA at one node of each of its 23 straps a rail, all on the vertical
line through its centre, and the whole current enters the top's grid through the one or two M7 straps beside
that line. The partition itself draws it across its macro block (about 90 x 67 um) and its cells, through
its own M5 and M6 straps.

Grid trials (r19)
-----------------

The trials ran the pdn stage alone on the placed partitions, with the partitions' current and no top cells,
and solved the grid as the sign-off check does. Each took four minutes.

===== ===================================================== ================ ==================== ======================
Trial Grid (each rail)                                      Bump sources     Sign-off's model     Spread (see below)
===== ===================================================== ================ ==================== ======================
p0    M7 0.544 um / 10.8 um, M8 1.6 / 20, M9 1.6 / 40       one point        8.83% / 13.12%       5.03% / 5.11% (routed)
p1    M7 as p0, M8 2.0 / 10, M9 2 x 2.0 / 40                16 um pad        4.37% / 4.43%        1.10% (uniform)
p2    M7 as p0, M8 1.5 / 5, M9 2 x 2.0 / 40                 16 um pad        3.93% / 4.04%        1.43% / 1.37%
p3    M7 0.544 / 5.4, M8 2.0 / 10, M9 2 x 2.0 / 40          16 um pad        3.59% / 3.42%
p4    M7 0.544 / 5.4, M8 1.5 / 5, M9 2 x 2.0 / 40           16 um pad        2.92% / 2.89%
p5    M7 0.544 / 5.4, M8 1.5 / 5, M9 3 x 2.0 / 40           16 um pad        2.65% / 2.63%
===== ===================================================== ================ ==================== ======================

pdngen caps M8 and M9 at 2 um a strap (PDN-0107), and it drops wide straps closer than the deck allows, so
five straps asked for in each M9 column became three, 4 um apart. With the partitions drawn at their centres,
every step that spread the current from that line (denser M7, then denser M8, then wider M9 columns) paid off,
and p5 is the grid taken. In the last column, the same grids are solved with each partition's current on its
own straps: first spread evenly (p1), then where its cells and macros draw it (p2, and the r16 layout as
p0). Either way the top drops a quarter to a third of what the sign-off model reads.

The own check ``scripts/ir_spread.py`` does the latter. It takes each partition instance's power from the
partition's own power run, places it on the partition's M6 straps above the instance (a macro's over every
tap inside its outline), on taps every 2.7 um, and solves the top's grid with the top's own cells, the same
bumps, and layer resistances from the platform's wire RC. It holds the top to 2.5% and the sum with the
partition's own drop to 3%. Its two sessions agreed with a second run of the same script in another timer
within 0.04%. With one bump a rail it fails at 442%.

Crossing spacing (r20, not taken)
---------------------------------

Sign-off reads the northern ingress crossing slower than the layout tool because its extraction lumps each
long segment: ``net4699`` (into ``u_port7/ig_tkeep[22]``) has the same 2,246 ohm and 35 fF in both, but
sign-off puts it in 7 pieces with 15.4 fF of coupling at the far end of a 1,604 ohm piece, the layout tool in
49. The wire took 52.7 ps in sign-off and 36.0 ps in the layout tool. Two thirds of the wire's capacitance is
coupling to the next crossing, so a routing rule with one free track between crossings was tried. On M6 and
M7 the detailed router had not finished its first pass after ten minutes (the wires come down through M6
onto pins 0.19 um apart). On M7 alone it routed clean, but global routing pushed other nets onto M5 and M6
(usage 3.5% to 9.1% and 4.9% to 12.7%), setup at global route fell from -28.4 to -302.9 ps, detailed routing
took 20 minutes instead of 80 s, and the routed top read -28.9 ps after its repair. It was dropped.

The denser M7 of the new grid moved the top's clock and its alignment, and the routed top read -8.0 ps in
sign-off, on 5 endpoints (15.6 ps in all), against -14.2 ps in r16; the layout tool's own extraction read
-6.1 ps. The same grid with M7 kept at 10.8 um (r19b) read -12.6 ps on 9 endpoints and was not taken.

========================== ================ ================ ================
Top, sign-off slack        r16              r18              r19b
========================== ================ ================ ================
Setup, func SS             -14.2 ps (3)     -8.0 ps (5)      -12.6 ps (9)
Setup TNS                  -21.5 ps         -15.6 ps         -45.3 ps
Hold                       +10.7 ps         +3.0 ps          not read
========================== ================ ================ ================

Hand-off views
--------------

The top's Liberty view and the resolved constraints were written on the layout tool's own extraction, which
reads the crossings faster, so the view timed the partitions' ingress inputs up to 34.2 ps more optimistic
than sign-off (r16). They are now written on the SPEF of each level's sign-off run, which the hand-off also
ships. Rebuilt on r16's layout, the view lay within 6.9 ps of sign-off (hold at ``ig0_tdata[309]``) and within
5.0 ps of its own netlist session.

Closing run (r21)
-----------------

r21 is ``make signoff`` from a clean checkout of ``04167f4``. It rebuilt both levels, the top to the same
figures as r18, and took 130 minutes while other jobs shared the machine.

============================ ========================================================================
Step                         Result
============================ ========================================================================
Partition sign-off           SIGNOFF PASS (28 passed), setup +14.1 ps, hold +6.7 ps, IR 0.41%
Top sign-off                 SIGNOFF OPEN (27 passed; open: slack, ir), setup -8.0 ps on 5 endpoints,
                             hold +3.0 ps, IR 2.65% VDD and 2.63% VSS in the command's model; drc,
                             lvs and levels pass
Flat timing                  fail: setup -7.2 ps at func SS, hold met (+3.0 ps at FF); port registers
                             -48.9 to +7.1 ps against the top's mean at SS
IR with the partitions       pass: 0.78% VDD, 0.80% VSS; 1.19% and 1.20% with the partition
spread (``ir_spread``)
IR sum over the levels       stopped without a figure: it took the open ir check as one that could not
                             run; after that was mended (``7e9990c``), it read r21's reports as 3.06%
                             and 3.03% against 3%, and fails
Pin tables                   fail: the committed top table had the earlier grid's M9 straps;
                             regenerated from r21 (``98f9a8f``), then pass
Hand-off views and read-back pass; the top's view within 5.4 ps of sign-off and 4.1 ps of its netlist
Scan shift (53 chains),      pass
four-state, floorplans,
SLVT, withdrawn macro,
memory remap
Bad-input cases after        pass (3 of 3), the new one feeding ``ir_spread`` one bump a rail (442%)
sign-off
============================ ========================================================================

The sign-off report's own lines for the top::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.007955 ns (at least 0), ig5_tkeep[60] to u_port5/ig_tkeep[60];
            5 of 13704 endpoints miss, by 0.01558 ns in all
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.6513 % (at most 2.5), 18.6 mV at u_port2 (288.765, 80.804)
            fail drop/VSS: 2.6286 % (at most 2.5), 18.4 mV at u_port5 (438.075, 247.01)
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN bag_top (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna,
    rebuilt, faults, record

Not run: ``signoff run --release``, since the top is not signed off, and a second clean run after the two
mended own checks, which changed no design file.
