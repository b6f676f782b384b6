Hand-off views
==============

Chip integration receives both levels of the block, the top ``bag_top`` and the port partition ``bag_port``,
as layout, abstract, timing views, netlists, parasitics and constraints. ``make handoff`` builds them into
``build/handoff`` from each level's final database (``final.odb`` with its DEF and GDS) and the parasitics
that each level's sign-off run extracted, so both sign-off runs must come first, and
``make handoff_check`` reads each of them back with the tool that would use it. The rules are in
``flow/handoff.mk``.

Contents
--------

Every file below stands in ``build/handoff/LEVEL/``. ``SHA256SUMS`` lists them all with their checksums, and
``memory_remap_table.rst`` is the memory remap record.

================================ ============================================================ ===========
File                             Source                                                       Corner
================================ ============================================================ ===========
``LEVEL.gds``                    the flow's ``final.gds``, the routed DEF merged with the     none
                                 cell layouts (and at the top with the partition's GDS)
``bag_port.lef``                 the partition's abstract, ``flow/bag_port/views.tcl``, with  none
                                 the cuts that the top can reach added by
                                 ``scripts/abstract_cuts.py``
``bag_top.lef``                  ``write_abstract_lef`` in ``flow/bag_top/views.tcl``          none
``bag_port_CORNER.lib``          ``flow/bag_port/views.tcl``, one session a corner            SS, TT, FF
``bag_top_CORNER.lib``           ``write_timing_model`` in ``flow/bag_top/views.tcl``, one    SS, TT, FF
                                 session a corner with the partition's view of that corner
``bag_top_CORNER_clocks.tsv``    the same session: reference register of each clock and its   SS, TT, FF
                                 early and late clock arrival
``LEVEL.v``                      ``flow/handoff/level.tcl``, without fill, decap and taps     none
``LEVEL.physical.v``             the same session, with every cell of the DEF                 none
``LEVEL.spef``                   sign-off's extraction of the level, ``parasitics/SS.spef``   one, see below
``LEVEL.func.sdc``,              ``write_sdc`` after the constraints were read on the routed  SS
``LEVEL.shift.sdc``              level with its SPEF, ``flow/handoff/level.tcl``
``source/LEVEL.MODE.sdc``        ``constraints/`` as written                                  any
================================ ============================================================ ===========

The timing views are written from the functional SDC without its ``set_driving_cell`` lines, since the view
would count the driver into every arc, and one corner a session, since with several corners loaded the fast
view gets the slow clock-to-output.

Parasitics
~~~~~~~~~~

The kit's extraction rules (``rcx_patterns.rules`` of the ASAP7 platform) hold a single corner, so each level has
one SPEF, and it serves SS, TT and FF alike. It is the one that the level's sign-off run extracted from those
rules, with the vias' resistances set, and its three corner files are identical. The flow's own
``final.spef`` splits each long wire more finely and spreads its coupling along it, and read the crossing wires
into the partitions up to 17 ps faster (run r16), so the views, the resolved constraints and the shipped SPEF all
use sign-off's.

Constraints
~~~~~~~~~~~

The SDC under ``source/`` sources ``/opt/signoff/sdc.tcl``, the sign-off command's helper, which takes each port
budget from the clock arrival at the registers of the routed level. To read them, that file must be installed at
that path, the level's netlist and SPEF must be loaded before the SDC, and ``::clock_tree_built`` must be set to 1.
The resolved copies ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` need none of this. They name a reference register
for every port delay and give the reset bounds as numbers, both taken at SS. A run at TT or FF that must match the
sign-off budgets exactly reads the source copy instead.

Using the top's timing view
---------------------------

The view's arcs count from its clock pins, while the top's budgets count from the clock arrival at its own
reference register (``bag_top_CORNER_clocks.tsv``). A chip-level run that holds the view to the top's budgets
must move them by that arrival, as ``scripts/handoff_check.tcl`` does: an input is launched at the register's
late arrival and captured at the pin's early one in setup, and the other way round in hold, and outputs are the
mirror image. At SS in run r34 the ``clk_core`` reference arrives at 558.6 ps early and 642.5 ps late, and
``clk_ring`` at 555.8 and 635.9 ps.

Note that:

- the clock pins must see a sharp edge (no slew), as when the view was written;
- the view's clock-to-output arcs are nominal, so the chip's own derate applies to them, while its input checks
  already hold the top's 5%;
- a view holds no clock path inside the top, so its outputs miss the credit for the part of the tree that they
  share with the reference register, and read pessimistic by it (16 ps on ``clk_core``, 65 ps on ``clk_ring``);
- the resets are bounded by ``set_max_delay -ignore_clock_latency``, which the view can't hold. Their arcs are
  plain setup checks, and the bounds in the SDC must be applied at the chip.

Read-back
---------

``scripts/handoff_check.py`` runs each session through the layout tool and reads the GDS with KLayout's Python
module. A view that can't be read, or a figure beyond its bound, fails the check.

==================================== ===============================================================================
Session                              What is read and checked
==================================== ===============================================================================
view, each level and corner          both LEF abstracts and the Liberty views of that corner, every signal pin of an
                                     abstract against its Liberty pin and back, the view linked in a wrapper with the
                                     level's ports and timed with its own functional SDC
netlist, each level                  ``LEVEL.v`` linked with the kit's and the partition's views, ``LEVEL.spef`` and
                                     ``LEVEL.func.sdc`` read, no physical cell left
physical, each level                 ``LEVEL.physical.v`` linked with ``LEVEL.shift.sdc``, as many instances as the
                                     DEF has components
GDS, each level                      one top cell named after the level, its bounding box equal to the DEF's die,
                                     every master of the DEF present as a cell
port timing of the top at SS         the view against the netlist session, and against sign-off
==================================== ===============================================================================

Results
~~~~~~~

These figures come from ``make handoff`` and ``make handoff_check`` in run r34 (release 1.7), ``make signoff``
from a clean checkout of ``ef81c76``, on the same layouts and sign-off runs as the rest of that run.

============ ==================================== ===========================================================
Level        Read back                            Result
============ ==================================== ===========================================================
both         LEF and Liberty, SS, TT, FF          1,166 pins (partition) and 9,082 (top), none unmatched
``bag_port`` netlist with SPEF and SDC            32,226 instances, setup +5.6 ps, hold +28.4 ps at SS
``bag_port`` physical netlist                     80,155 instances (47,929 fill, decap and taps), as in the DEF
``bag_top``  netlist with SPEF and SDC            36,577 instances, setup +4.8 ps, hold +25.0 ps at SS
``bag_top``  physical netlist                     286,382 instances (249,805 physical), as in the DEF
``bag_port`` GDS                                  top ``bag_port``, 138.672 x 126.36 um as the die, 116 cells,
                                                  ``fakeregfile_128x64`` an empty cell
``bag_top``  GDS                                  top ``bag_top``, 664.2 x 332.1 um as the die, 145 cells
============ ==================================== ===========================================================

Port timing
~~~~~~~~~~~

Each figure is the worst slack of a port group at SS in the functional mode, with the view's slack moved onto
the reference register. The view is compared with a session on the netlist it came from, on the same SPEF and
partition view (without the shared clock-path credit, which the view can't hold), and with sign-off's port
slack. The bound is 6 ps either way, except that against sign-off an output may be the more pessimistic by any
amount.

Against its own netlist the view holds every port group within 2.82 ps (``ig*_tdata`` hold, at
``ig3_tdata[64]``), and against sign-off every input group within 3.04 ps (the same port), while the outputs
are the more pessimistic by the shared clock-path credit (about 90 ps). The check passes. In run r28, with the
south row's ingress buffers placed freely, the largest difference was 7.01 ps at ``ig0_tdata[477]`` and the
check failed; in release 1.4 (run r25) it was 5.24 ps, and in run r24 6.06 ps, all on ``ig0_tdata``.

================= ====== ============ ========== ============
Ports             Check  Sign-off     View (ps)  Difference
                         (ps)                    (ps)
================= ====== ============ ========== ============
``ig*_tdata``     setup  34.3         35.2       -1.3
``ig*_tdata``     hold   61.7         63.0       3.0
``ig*_tkeep``     setup  4.9          5.2        1.0
``ig*_tuser``     setup  23.3         23.9       1.0
``ig*_tvalid``    setup  36.9         37.7       0.8
``scan_in``       setup  120.0        120.6      1.5
================= ====== ============ ========== ============

The difference column is the largest over the group's ports, not the difference of the two worst slacks. The
view presents an input's port net only as a load on the chip's driver, while the netlist session and sign-off
time it as a resistive wire, so where that net is long the driver's delay and slew differ. This is a limit of a
Liberty timing view. Placed freely, the south row's ingress buffers sat up to 70 um from their pins (run r28),
and those inputs set the largest differences; they now stand at their pins (specification, section Floorplan),
and the largest difference is 3.0 ps.

In run r16 the view and its netlist session read the flow's own extraction (``final.spef``), and the inputs
that enter a partition differed from sign-off by up to 34.2 ps. Both now read sign-off's extraction.

The check fails on a bad input. With ``bag_top_ss.lib`` cut off halfway in a copy of the hand-off, the top's
view session at SS stops on a syntax error in the Liberty file (``STA-0164``, a string has no end), and the check
exits with an error. The case is in
``scripts/selftest.py``.

Not covered
~~~~~~~~~~~

The partition's timing views are not compared with any netlist or sign-off figure here. Their abstract and
Liberty pins are matched, and they are read at every corner and linked. The shift mode and the TT and FF views of
the top are read and linked but not compared. The GDS is not checked for DRC or LVS, which sign-off does. The
top's abstract carries metal only, without the partition's cut obstructions, so it does not show the chip's
router the top's own via cuts near its pins.
