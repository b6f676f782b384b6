r07: clock tree, routing and GDS of the port partition
======================================================

``make bag_port_gds`` on the placement of r04, 8 threads, first on the floorplan of commit 3731cd4 and then on
the corrected floorplan of commit 3c8f48d.

Clock tree. The macros' clock pins are taken off before the tree is built and hung afterwards on their own
branch, one ``BUFx24`` per bank and one ``BUFx12f`` per macro, tapped on the clock port's net. The macros then see
the clock ahead of the registers that drive them, so only three macro inputs needed a hold cell:

::

    macro clock offset ff: least 49.0 ps, mean 54.1 ps, over 1248 macro inputs
    clk_core ss registers 6980: insertion 236.9 to 273.7 ps, mean 247.3 ps, skew 36.8 ps
    clk_core ff registers 6980: insertion 134.6 to 157.5 ps, mean 143.1 ps, skew 22.9 ps

Routing. On the first floorplan the detailed router left 753 to 877 violations, all at the west pin edges of the
R0 macros. Moving those macros in steps of a site showed the cause: where the nearest M5 track lay 6, 12 or 24 nm
inside the macro's edge, 300 to 900 violations remained, and at 18 nm the pins routed clean. The floorplan now
moves each R0 macro east by whole sites (at most 0.38 um) to put a track 18 nm inside its edge. The same run
showed every port pin half outside the die, which the sign-off routing check rejects, so pin centres moved
0.144 um inward. Placement had also left one flop's scan enable on the ``scan_en`` port net, which failed the
port-buffer rule and shift-mode hold, and now gets a buffer behind the port.

==================================== ====================== ======================
Figure                               First floorplan        Corrected floorplan
==================================== ====================== ======================
Placement WNS, ideal clocks          -33.3 ps               -26.0 ps
Global route overflow                0                      0
Router violations                    753 to 877             0
Routed setup / hold, own extraction  not reached            +1.2 / +8.2 ps
Utilization after routing            not reached            56.8%
==================================== ====================== ======================

The sign-off command then judged the routed partition (``signoff run signoff/bag_port.toml --only
slack,electrical,clocks,routing``, both modes, SS and FF with extracted parasitics):

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: wire_length_um=2.3482e+05 period_ns=0.94118 setup_slack_ns=0.004947 hold_slack_ns=0.008017

Hold repair added 3,177 cells, most of them on scan paths and the ingress data. Not run on this layout yet: drc,
lvs, grid, power, ir, antenna through sign-off, the equivalence of the final netlist, and the partition's views
from the routed block. The thin setup margin sits on the ``tkeep`` check behind ``ig_tuser``, as in r04.
