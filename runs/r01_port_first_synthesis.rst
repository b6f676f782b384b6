r01: first synthesis of the port partition, and NUM_DEST
=========================================================

The first synthesis of ``bag_port`` (``make bag_port_synth``, RTL of commit 045c574 with the packer's
assertions fixed in b2cd17a) counts the partition at 21,313 cells with ``NUM_DEST`` = 8, of which 7,003 are
registers, against the planned 24,000. The architecture expected ``NUM_DEST`` to move a partition by about 150
cells per destination. We synthesized the same RTL at the two ends of the accepted range, with only the
package constant changed, to measure it.

========== ======== ========= ============ ===========================
NUM_DEST   Cells    Registers Area (um2)   Synthesis estimate of WNS
========== ======== ========= ============ ===========================
6          20,469   6,805     7,959        -29 ps
8          21,313   7,003     8,068        -38 ps
10         22,549   7,107     8,208        -29 ps
========== ======== ========= ============ ===========================

Each destination adds about 420 cells between 6 and 8 and about 620 between 8 and 10, three to four times the
plan's figure, because the per-destination next-state logic of the seal loop and its queue selection grow with the
destination count as well as the state. The cells include about 3,900 inverters behind the scan-twin flops, whose
only output is inverted, and about 1,200 cells (5%) that synthesis spends to keep every step provable for the
equivalence check.

Decision: ``NUM_DEST`` = 10 comes nearest the plan, so the package sets it to 10 (regions of 25 words, slot
payload 13 to 25 words). The count is still 1,450 cells under the planned 24,000, so the planned size in the
documents is corrected to 22,500 cells per partition at synthesis. Nothing is padded.

The synthesis estimate's worst path is the reset register to ``ig_tready``, an output budget path that layout
buffering resolves (r02). The cells with the scan swap, port buffers and repair are counted at placement.
