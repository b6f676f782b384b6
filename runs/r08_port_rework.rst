r08: the partition reworked for IR drop, scan budgets, pin access and its worst path
=======================================================================================

The first whole sign-off run of the routed partition of r07 (``signoff run signoff/bag_port.toml``, 7 cores)
failed four checks: ir, drc, gatesim and record. This run record covers the first three and the layout
changes that followed, made one at a time with ``make bag_port_gds bag_port_views`` (8 threads).

IR drop. Both rails dropped more than the partition's share of 0.5%:

::

    fail drop/VDD: 0.991 % (at most 0.5), 6.94 mV at macro_clock_bank1_macro3 (58.806, 94.23)
    fail drop/VSS: 1.2963 % (at most 0.5), 9.07 mV at macro_clock_bank0_macro4 (79.866, 59.94)

Only 65 pins of 80,630 were over the limit, all in the rows of the 6 um macro channels. Those rows meet one pair
of M5 straps, so each rail takes its current through one via stack, and the early macro clock buffers of the
two macros that face a channel (about 46 uA each) and a bank buffer sat in one row and drew 130 uA through it.
A denser M5 grid (2.7 um pitch, with and without the macro halo on the pin sides) put straps within 1.2 um of the
macro pin edges, and the router then left about 640 violations at the pins of macro 0. We kept the grid and
spread the buffers instead: one buffer for each macro clock pin, each on its own pair of rails four rows from
the next, and one buffer for each half bank, north of the macro block for bank 1 and 16 rows below the pins in
a channel for bank 0. With one bank-0 buffer there the drop was still 0.54% on VDD; with two it passed:

::

    PASS  ir           2 of 2 items passed
    figures: ir_drop_pct=0.4169 ir_drop_mv=2.918

Worst path. The ``tkeep`` check behind ``ig_tuser`` missed by 15.6 ps after one of these placements, and the top
(r09) missed its ingress budget on the same check by 60 to 150 ps. The RTL now compares the length bits with the
end of tkeep's run of ones in one 6-bit compare, in place of a 64-bit compare with a mask decoded from the
length. The two forms were proved equal for every tkeep and length (a SAT proof of the old against the new
expression, which failed as it should on a miter with one output inverted). The new netlist at first left
about 640 router violations at the pin edge of macro 0: the router reached some macro pins by a via from M5,
whose M4 landing then reached 24 nm from the macro's own M4 supply bar. M5 is now closed over a 0.2 um strip
along every macro pin edge, so pins are reached along their M4 tracks, and the route is clean.

Scan. The chains now begin and end at the scan pins (section Scan and clock gating of the specification), and
the core scan ports have a budget of 600 ps, so that the top can reach column 3 in the functional mode.

Pin access from the top. The abstract covers the partition's pin edges with M5, so the top reaches a pin by a
via from M6. A partition wire on M6 shut in three egress pins in every copy (the top's router stopped with
DRT-0073), so the partition keeps M6 off 0.6 um along its south and north edges and M5 off 0.6 um along its west
edge.

================================= ============ =============================== ===============
Figure                            r07          r08, old tkeep check            r08, final
================================= ============ =============================== ===============
Router violations                 0            0                               0
Setup / hold, own extraction      +4.9 / +8.0  +16.5 / +7.9                    +27.9 / +6.6
Macro clock lead at FF, least     46.6 ps      55.3 ps                         59.6 ps
Hold cells                        3,177        3,206                           3,101
IR drop, worst rail               1.30%        0.42%                           not run yet
``ig_tuser`` setup at the pin     110 ps       110 ps                          60 ps
================================= ============ =============================== ===============

Still failing: drc, with 218 markers of M4.S.2, all inside the macros. The kit's abstract of
``fakeregfile_128x64`` places its 24 nm signal pins 24 nm from its own M4 supply bars, and the rule wants 40 nm.
The kit has no layout of the macro, and the GDS carries the abstract's pins as a stand-in so that LVS can trace to
them. Gate-level simulation failed every run from a random start, with a ring frame after reset that the RTL does
not send; that is being traced. The record check needs a recorded run.

.. image:: ../doc/images/bag_port_routed.png
   :width: 400

The routed partition: the macro block in the middle, ingress logic south of it and the framer north.
