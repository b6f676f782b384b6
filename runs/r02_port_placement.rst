r02: first placement of the port partition
==========================================

``make bag_port_place`` on commit b2cd17a (``NUM_DEST`` = 8), 8 threads. The floorplan sized the core for 52%
of cells and macros (135.4 x 123.1 um), placed the sixteen macros as two banks of four face-to-face pairs, and
left bands of M6 free for the top (1.8 um in every 5.4 um, 32% of the tracks). Scan swapped all 7,003 flops and
stitched five core chains of 1,375 or 1,376 flops and one ring chain of 127.

The first try on an earlier RTL missed by 125 to 155 ps on the ``tkeep`` check that the input buffer
precomputes from ``ig_tuser`` against an input budget of 550 ps. The RTL was shortened there and the placement
script gained a setup repair step after the electrical repair. The run then met the clock:

::

    worst slack max 31.0
    tns max 0.0
    [INFO DPL-0009] Utilization: 54.3%

The worst register path is the seal loop, +60.8 ps over 20 cells (``u_packer.open_words`` to a queue entry).
The ring-to-core crossing bound holds with +63.8 ps. The macro read to the read-data register has +566 ps.

The floorplan check passed, and so did the early sign-off run (lock, taps on 24,509 of 24,509 cells, sdc,
constrained, exceptions, both modes). The equivalence proof of the placed, stitched netlist against the RTL ended
EQUIVALENT (exit 0) in 6 s.

Not checked here: hold, the clock tree and the early macro clock branch, routing.
