r09: scan, clock tree, routing and GDS of the top
==================================================

``make bag_top_gds`` with the partition views of r08, 8 threads, over about ten runs that each changed one
thing. The last of them is on commit a33cee1 with the partition of f8fab3a.

Clock tree. Left to itself, the tree builder took the partitions' clock pins as sinks with their views'
insertion (about 230 ps at SS) but balanced them coarsely: their port registers landed 80 to 150 ps before the
top's, and the top's own registers sat behind 21 levels at 650 to 690 ps. The partitions' pins now hang on a
hand-built H-tree along the spine and the register tree on the H-tree's middle. The first H-tree cut its wires
into 40 um pieces and took 14 buffers and 430 ps to a pin, so the top's registers had to wait about as long,
and 5% derate on both sides cost the ingress paths about 60 ps. With pieces of up to 85 um the pins see 7
buffers. Alignment on placement estimates then left the partitions 50 ps early on global routes, so the route
stage aligns them again. A delay buffer that drove both arms from one place added wire delay and pulled FF 65 ps
early while SS stayed put, so each arm now gets its own buffer beside its first cell.

::

    clock tree:   partition port registers against the top's mean: -13.0 ps at SS, 4.3 ps at FF, after 1 delay buffers
    global route: partition port registers against the top's mean: -21.9 ps at SS, -22.3 ps at FF, after 2 more delays

Routing. With 8.64 um port margins the detailed router stalled at 2,000 to 5,000 violations at the edge pins,
where up to 350 wires of one port cross a line of the margin on the way to the partition's wider pin row. Pins
on M5 and M7 in turn halved that but moved the trouble to the partitions' pin edges. With 18.36 um margins and
pins on M5 the count fell to about 750, all at the partitions' pin edges on M6. Those were the partition's own M6
wires near its edges, which the abstract shows and which shut in its pins; with the partition keeping M6 off its
edges (r08) the top routed with no violation.

Crossings. An egress crossing from the southern row, driven by the partition's own output cell through 200 um of
wire, took 660 ps; each now gets a buffer in the spine (2,088 buffers), and the southern row's egress met
its budget. The ingress crossings, driven by port buffers, stay whole.

=================================== ============ ============ ============
Figure                              Margins 8.64 Margins 18.36 Final
=================================== ============ ============ ============
Router violations                   2,000+       750          0
Setup at global route, SS           -173 ps      -94 ps       -44 ps
Partition offset at SS / FF (GR)    n/a          -72 / -71 ps -22 / -22 ps
=================================== ============ ============ ============

The sign-off command's first whole run of the top (``signoff run signoff/bag_top.toml``, 7 cores, 50 minutes):

::

    FAIL  slack        28 of 36 items passed
        fail setup/func/SS: -0.010343 ns (at least 0), ig2_tkeep[6] to u_port2/ig_tkeep[6]; 8 of 13704 endpoints miss
        fail output_setup/func/SS: -0.007685 ns (at least 0), u_port7/scan_out[4] to scan_out[51]; 1 of 4246 endpoints miss
        fail setup/shift/SS: -3.911 ns (at least 0), scan_en to u_counters4.early_close_event_q$_SDFF_PP0_/SE
        fail hold/shift/SS: -0.022802 ns (at least 0), scan_en to u_ring_reset_sync.stage1$_DFF_P_/SE
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 4 items passed
        fail rule/M4.S.2: 1538 of 'Min. horizontal spacing between M4 : 40nm' ... stock blocks have none
    FAIL  gatesim      12 of 24 items passed
    FAIL  levels       0 of 1 items passed
    figures: ir_drop_pct=0.5703 placed_cells=47384 utilisation_pct=66.9 router_violations=0

A second whole run at commit caf9810, with the shift-mode bound corrected and the bench's power-up fix, gives:

::

    OPEN  slack        31 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  drc          3 of 4 items passed
    OPEN  levels       0 of 1 items passed
    SIGNOFF OPEN bag_top (not signed off): 26 passed; open: drc, slack, levels

The block's own checks on these outputs: the top floorplan check, the SLVT share (0%), the scan shift through
all 53 chains (61,176 flops) and the IR drop over the levels (0.98% on VDD, 0.97% on VSS) pass. Flat timing
fails: setup -67.5 ps at SS, hold -90.3 ps, and the partitions' port registers lie from -25.4 to +41.6 ps of
the top's mean, because the H-tree's halves differ by 42 ps.

The shift-mode setup misses of the first run came from a crossing bound of 941 ps applied to ``scan_en``, which is timed against
both clocks; that bound is now one shift period. The ingress misses sit behind hold cells (a 77 ps HB cell on
``ig2_tkeep[6]``) that hold repair put in for FF, and the scan output of column 3 misses by 7.7 ps; both are left
for an ECO on the routed top. The M4.S.2 markers are those of the partitions' macros (r08). The gate-level
failures were the bench's power-up ring monitor, fixed since. The levels check waits for a passing partition
run. The top's IR drop counts only its own cells, since the partitions' power is added only once the partition's
own run passes.

.. image:: ../doc/images/bag_top_routed.png
   :width: 480

The routed top: the crossing wires on M7 over the partitions, the H-tree and spine logic between the rows.
