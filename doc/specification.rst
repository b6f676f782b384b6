Shangqiu-BAG specification
==========================

Shangqiu-BAG is the eight-port burst aggregator of the optical-circuit fabric line card. Each of its eight
ports takes one 512-bit AXI4-Stream word per cycle, sorts the packets into one circular region per
destination of a 256-word burst buffer, and sends the oldest sealed burst of a destination as a framed
sequence of words when the rotating schedule opens a slot for that destination. The line card carries four
of these blocks, for 32 ports of 400GbE. We build it in ASAP7 at 1.0625 GHz (941.18 ps, the 106.25 Gb/s
optical lane rate divided by 100), so each port moves one word per cycle, 512 bits x 1.0625 GHz = 544 Gb/s, in
each direction. A slot of ``G + Wn`` cycles sends at most one burst of at most ``P`` payload words, so a port
sustains at most ``P/(G + Wn)`` of that rate in payload, 469 Gb/s at ``P`` = 25, ``G`` = 2 and ``Wn`` = 27.

The pins, registers, frame formats and cycle-level behaviour are given in the Shangqiu-BAG interface
document. This document describes how the block is built to meet it.

Structure
---------

The block is built in two levels. ``bag_port`` is hardened once and placed eight times, as ``u_port0`` to
``u_port7``. ``bag_top`` holds the shared logic in a central spine and the eight partitions.

========================= ========================================================================================
Unit                      Function
========================= ========================================================================================
``bag_ingress``           two-beat input buffer with registered ``tready``, zeroes bytes whose ``tkeep`` is low,
                          and precomputes the word count and destination checks of a first beat
``bag_packer``            per-destination regions, admission, the seal decision, sealed-burst queues, write register
``bag_buffer``            256 x 512 burst buffer on 16 macros in two banks, and the 256 x 7 tag array in flops
``bag_framer``            slot drain: header, payload, padding and CRC, with the CRC pipeline (``bag_crc32``)
``bag_ring_node``         register access on the internal ring, crossing to the core domain
``bag_schedule``          64-entry rotating schedule, a valid bit and a destination per port and entry
``bag_slot_timer``        slot and guard counts, aligned by ``ts_sync``
``bag_slot_bcast``        one per column: registers that give both ports of a column the slot and the core reset
``bag_counters``          per-port pad-word and early-close counters
``bag_ring_master``       the block's ring station, the internal ring and the top's registers
========================= ========================================================================================

The wrappers ``bag_sram_2p128x64`` (macro), ``bag_clock_gate`` (``ICGx1_ASAP7_75t_L``), ``bag_sync`` (two-flop
synchronizer) and ``bag_reset_sync`` keep every kit cell out of the functional RTL.

Sizing parameter
~~~~~~~~~~~~~~~~

``NUM_DEST`` sets the destination queues per port. The plan was 8, with 6 to 10 accepted, and the first synthesis
set it to 10 (see Size). A region holds ``R = floor(256 / NUM_DEST)`` words, 25 at 10. The slot payload ``P`` accepts ``ceil(R/2)`` to ``R`` words, so any
two consecutive sealed bursts hold more than ``P`` words between them, and a region holds at most three sealed
bursts. The queue of sealed bursts is three deep for that reason. The queue can still fill when packets are
dropped after an early close (a bad packet seals a burst and then leaves no words behind), so a full queue holds
back a packet that would need a seal, in the same way as a full region.

Packer and the seal loop
------------------------

For every destination the packer keeps the open burst (first word, length, packet count), the three-entry queue
of sealed bursts and the count of used words. These are about 90 flops per destination. On the first beat of a
packet it decides in one cycle whether the packet fits and whether the open burst must be sealed first, and it
updates that destination's state. Back-to-back one-word packets to one destination must see each other's
update, so this read-modify-write is the block's one single-cycle loop. We keep it short by precomputing in the
input buffer the word count, a one-hot destination and the range checks, and by computing every destination's
next state in parallel from its own registers.

Admitted packets are written word by word through the write register, one cycle after the packer takes the
beat. A packet is committed to the open burst only at its last beat, so a length error simply returns its
reserved words.

Burst buffer and memory change
------------------------------

The original plan used four two-port 256x128 macros per port. That shape is withdrawn, and each port now has
sixteen ``fakeregfile_128x64`` macros in two banks of eight. Word address bit 7 selects the bank and bits 6:0
the row, and macro ``k`` of a bank holds data bits ``64k+63`` to ``64k``. One write and one read reach the
buffer in each cycle, as before. Only the addressed bank is enabled. The read is still one cycle from address
to data: the bank steering is a 2:1 multiplexer after the macros, selected by a registered copy of address bit
7, in front of the read-data register. The write mask is tied to all ones. The mapping from the old macros to
the new ones is the memory remap record.

The macro's Liberty view is typical only, with a 218 ps access and 50 ps setup and hold. Sign-off derates it by
10%, and every timing figure that rests on it is an estimate.

Drain pipeline
--------------

Cycle 0 is the cycle in which the top's slot-start register is high.

===== =========================================================================================
Cycle Register holding the slot
===== =========================================================================================
0     slot-start register in ``bag_slot_timer``
1     column register in ``bag_slot_bcast``
2     partition input register; the framer takes the oldest sealed burst of the destination
3     read-address register
4     macro output, registered bank select
5     read-data register after the bank steering
6     first data delay stage, CRC stage 1
7     second data delay stage, CRC stage 2; header word in the egress register
8     first payload word in the egress register and on the pins; CRC stage 3 (accumulator)
===== =========================================================================================

The first payload word reaches the pins in cycle 8, one cycle inside the bound of 9. The CRC accumulator holds the
CRC over payload word ``k`` in cycle ``9+k``, so the CRC word follows the last payload or pad word with no gap.

The CRC of a 512-bit word is linear in the word and in the previous CRC. Stages 1 and 2 reduce the word's
contribution (about 250 inputs per output bit) in two levels of XOR trees, and stage 3 folds it into the
32-bit accumulator through the 32 x 32 matrix that advances a CRC by 512 bits. The matrices are computed by
constant functions in the RTL.

Slot timing
-----------

A slot lasts ``G + Wn`` cycles, guard first. Announce and start are broadcast on the same path, so a port sees
the announce ``G`` cycles before the start. The packer seals at the announce (cycle ``a0+2`` at the partition)
and the framer takes the burst at ``s+2 = a0+G+2``, so a guard of at least 1 cycle would do. We require 2 to
leave a cycle for the queue update. The window must hold the longest frame, ``R + 2`` words, so the next slot's
header never meets the previous CRC word.

The timer keeps its running count and a phase count that restarts at every ``ts_sync``. A disagreeing
``ts_sync`` only restarts the phase count, and the running count joins it at the end of its own slot. The phase
of the time-sync block therefore takes effect within one slot, and the disagreement does not grow from one
period to the next (take 8 entries of 100 cycles and a timer one cycle early: entry 0 runs to its end, the timer
waits one cycle and entry 1 starts in phase).

Clocks
------

``clk_core`` (941.18 ps) runs the data path and the slot logic. ``clk_ring`` (10 ns) runs the ring station, the
internal ring and the ring side of each register crossing. The two are asynchronous. Every crossing is a
two-flop synchronizer (``bag_sync``) with data qualified by it: a register access crosses by a four-phase
request and acknowledge, with the request's address and data held by the ring side and the read data held by
the core side. Each crossing is bounded in the constraints by ``set_max_delay -ignore_clock_latency`` together
with ``set_false_path -hold``.

The sixteen macros of a partition take ``clk_core`` from a branch tapped ahead of the register leaves, so that
they see the clock at least 40 ps before the registers that drive their inputs at the FF corner (70 to 90 ps at
SS). The macros' 50 ps hold on about 1,300 inputs is then met without a string of hold buffers on each, and the
read path gains the same time. The write path has hundreds of picoseconds to spare for it. An input still short
of hold gets a single delay cell.

The branch has two levels: one buffer for each bank, tapped on the clock port's own net, and one buffer for each
macro clock pin (``wclk`` and ``rclk`` apart), placed beside the pin and moved along its row under the channel's
VDD strap after the ECO round (section Power and IR drop). The rows of a 6 um macro channel take their supply through
a single pair of M5 straps, and the clock buffers of the two macros that face a channel once drew 130 uA
through one via stack there (1.3% of static drop, run r08). So every clock buffer in a channel sits on its own
pair of rails, four rows from the next, and bank 1's buffer sits just north of the macro block. Bank 0's pins
face bank 1 across a gap without rows, so its buffer sits in a channel 16 rows below them.

The register tree's own first-level buffers land at their sinks' centre, which lies in a channel of the macro
block, and one of them is a ``BUFx16f``. Left 3.3 um along the rail from the channel's strap, it dropped 0.58%
on VDD (run r27a). Each buffer of ``clk_core``'s own tree above the leaves that lands in the block therefore
moves along its row to stand under the channel's VDD strap. Moving them out of the block instead makes the tree
feed one half first, and put the egress port registers 20 ps before the ingress ones (run r27c).

At the top, the partitions' ``clk_core`` pins are fed by an H-tree built by hand along the spine. A chain of
three repeaters brings the clock port's net to the middle of the spine. From there one arm runs to each half,
the buffer midway between two columns drives one buffer on the spine in the channel west of each column, and
that buffer drives the column's two pins, 83 um north and south, through a repeater each. Every pin sees the
same cells and lengths, and wires are cut into pieces of up to 85 um. The top's register tree, built by the
tree builder, hangs on the H-tree's middle through a buffer of its own, so that both share the feed from the
port and its derates cancel on paths between the two. Without that buffer the register tree's root wire ran
230 um back west along the west arm and loaded it alone, and columns 0 and 1 saw the clock 38 ps after
columns 2 and 3 (run r09); with it the eight pins lie within 2 ps of each other (run r10). The tree builder
puts the tree's root at the clock port, and the root is moved beside that buffer: left at the port, its wire
ran 288 um back west and the tree's single buffers back east to its first branch, 255 ps at SS under 5% derate
on every port path (run r25). The arms or the
register tree's root are then delayed one buffer at a time until a partition's port registers (its pin plus
the insertion that its view states) land, on average, 20 to 3 ps before the mean arrival of the top's
registers at SS. The northern row's pin repeaters each take one more buffer, which puts that row about 23 ps
after the southern: the northern partitions' ingress crosses the southern row and needs setup time at SS,
while the southern partitions' short ingress wires need hold time at FF, and the HB cells that give it cost
setup about 1.7 times over at SS (runs r12 to r15). The alignment is done on placement estimates after the
tree is built and again on global routes, in steps of one buffer (about 25 ps).

Routing moves the halves apart and the views misstate where the port registers lie. The routed western half
carries 10 to 25% more wire capacitance than the eastern at every stage, so the eastern partitions came out
13 ps earlier, and the view's clock tree path reads about 40 ps more insertion than the partition's netlist
gives. In run r21 the southern row so landed up to 48.9 ps before the top's mean at SS. The ECO stage
therefore measures each partition's port registers in flat sessions of the routed top at SS and FF, sizes the
last two delay cells on each half's arm (BUFx2 to HB4xp67), the arm's two repeaters and the half's two southern
pin repeaters (BUFx10 to BUFx16f) so that the half's window is centred on the top's mean at both corners, and
routes their nets again. The repeaters give the steps of a few ps that one delay cell's masters cannot (run
r25). The partitions' branch is mostly wire and the register tree mostly cells, so the two scale differently
from FF to SS. On the routed top of run r25, aligned at SS, the partitions' port registers stood about 30 ps
later against the top's mean at FF than at SS before the sizing, which therefore weighs both corners. A weaker
southern pin repeater delays the southern row about twice as much at SS as at FF, so it lifts the window's
early edge at SS, the southern row's, and leaves its late edge at FF, the northern row's. Sign-off's
parasitics and the layout tool's disagree on these clock paths by up to 4.3 ps on the late edge and 2.3 ps on
the early edge (runs r25 and r27b), so the sizing judges each edge widened by that much.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous at the pins. No ASAP7 scan flop has an asynchronous reset, so
every flop uses a synchronous one. Each reset passes a two-flop synchronizer in its own domain (stages 1 and 2),
a register that feeds the partitions (stage 3, in each column's ``bag_slot_bcast`` for the core reset) and a
register in each partition and in the top (stage 4). Stage 4 is the domain's local reset, so every part of a
domain enters and leaves reset in the same cycle.

Every clock gate's enable is ORed with its domain's local reset, so gated registers also see the reset. ``tready``
is the AND of its register and the inverted local reset, and a ring access to a domain in reset ends with an
error status. Each side of a crossing learns of the other side's reset through a synchronizer.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset pulse must be sampled by its own clock, pass its synchronizer and pipeline, and last long enough for
every handshake with the other domain to settle before the domain leaves reset.

``rst_core_n``:

- the pulse must span at least two ``clk_core`` edges to be sampled and held by stage 1, 2 cycles;
- the ring side must see the core in reset before the core leaves it, so that it abandons a request in flight:
  the core's local reset follows the pin by 4 core cycles, the ring side samples it through its synchronizer in
  at most 3 ring cycles (30 ns, one cycle of phase and two stages), and drops its request 1 ring cycle later;
- the core's request synchronizer then needs 3 core cycles to see the request low, so that the core does not
  take the abandoned request as a new one when it leaves reset.

That is 4 x 0.94 + 40 + 3 x 0.94 = 46.6 ns, and we add a margin for clock phase to state 64 core cycles
(60.2 ns, about six ring cycles).

``rst_ring_n``:

- the pulse must span two ``clk_ring`` edges, 2 ring cycles;
- the core must see the request low and drop its acknowledge, and the ring side's acknowledge synchronizer
  must flush before the ring leaves reset: 4 ring cycles of pipeline, 3 core cycles (3 ns) for the core and
  2 ring cycles of synchronizer.

That is about 7 ring cycles, and we state 8 (80 ns).

Scan and clock gating
---------------------

Every flop is on a scan chain. Chains stay within one clock domain, hold at most about 1,500 flops, and never end
on a synchronizer's first stage. Each partition has five core chains and one ring chain and the top four core
chains and one ring chain, 53 in all. Chain ``k`` of port ``p`` is ``scan_in[5+6p+k]`` to ``scan_out[5+6p+k]``
(``k`` from 0 to 4 for the core chains and 5 for the ring chain), and chains 0 to 3 and 4 are the top's core and
ring chains. Flops are replaced by their scan twins (``SDFHx*``, which have an inverted output, so chains
invert) and stitched by location after the first placement.

The scan pins are timed against ``clk_core`` in the functional mode too (30% of the period at the top's pins),
so every chain begins and ends by its scan pins. The core flops of a level are cut into bands by height, one
chain each, and a chain runs east through the lower half of its band and back west through the upper half, in
upright strips 5.4 um wide. A partition's scan pins sit together at the middle of its west edge. At the top,
the pins of the partitions' chains sit beside their column: for columns 1 to 3 on the south edge (south
partition) and the north edge (north partition), in a 10 um band that starts over the channel west of the
column, where the port groups leave room, and for column 0 on the west edge, level with its partitions' scan
pins. The top's own chains and ``scan_en`` sit on the west edge, south of the clock, reset, slot and ring pins.
With every scan pin on the west edge, the wires from column 3 ran 500 um and ``scan_out[51]`` missed its
budget by 7.7 ps (run r09). The partition's core scan ports keep a budget of 600 ps (the top's 282 ps, up to
290 ps of buffered wire and the 30 ps clock offset), which now leaves the top about 200 ps to spare.

Clock gates are ``ICGx1_ASAP7_75t_L`` behind ``bag_clock_gate``, with the test enable on ``scan_en``. In the
functional mode the constraints hold ``scan_en`` at 0. In the shift mode it is left free and timed as an input,
because a gate whose test enable is held at 1 passes no edge in the timer. The clock tree, routing and ECO stages of
both levels time the shift mode as scenes of their own beside the functional ones, so that hold on
``scan_en`` and along the chains is repaired in both modes.

Register map
------------

The ring reaches nine units: the eight port partitions (unit 0 to 7), each with its slot payload, minimum frame
payload, three error counters and port number, and the top (unit 8), with the slot timer's settings and status,
the sync mismatch counter, the pad-word and early-close counters of each port, and the 512 schedule words. The
addresses and fields are in the Shangqiu-BAG interface document, section Registers.

Size
----

The first synthesis counted the partition at 21,313 cells with eight destinations, and we measured about 420 to
620 cells for each destination (run r01). Ten destinations come nearest the planned 24,000 and were chosen. The
plan's figures are corrected to what synthesis gives:

=========================== ============== ==================================================================
Item                        Cells          Notes
=========================== ============== ==================================================================
Partition, synthesis        22,453         7,107 registers, 16 macros; r08
Partition, routed           30,655         with port buffers, about 3,100 hold cells and the clock tree; r08
Top's own, synthesis        15,099         4,320 registers; r09
Top's own, routed           47,384         9,080 port buffers, 2,088 egress crossing buffers, about 3,200
                                           hold cells, the clock trees and repair; r09
Block                       about 292,000  routed, against the planned 208,000
=========================== ============== ==================================================================

About 3,900 cells of each partition are inverters, because the only scan flop of the kit (``SDFHx*``) has an
inverted output and synthesis keeps every register in its own polarity. Another 5% goes to keeping every
synthesis step provable for the equivalence check. The top's spine pipeline (r03) added about 900 registers.

Floorplan
---------

The outline was frozen at RTL freeze: 664.2 x 332.1 um (2:1) for the die and 138.672 x 126.36 um for a
partition. Both floorplans are built on exactly these figures, and nothing in them follows the synthesized area
(until run r25 both derived their outlines from it, and the closing layouts were 663.12 x 331.56 um and 138.51 x
126.09 um). Each level's core lies 1.08 um inside its die.

The top's figures follow from the outline once. Across the core of 662.04 um, the west margin takes 69.552 um,
the four partition columns 138.672 um each with 10.8 um channels between them, and the east margin 5.4 um. Up
the core of 329.94 um, the south and north port margins take 18.36 um each, the two partition rows 126.36 um
each and the spine between them 40.5 um. The eight partitions sit in two rows of four, all in orientation R0.
Column ``c`` holds port ``2c`` in the south row and ``2c+1`` in the north row, so the ingress pin groups (south
edge) and egress pin groups (north edge) run in port order from west to east. A column steps 149.472 um, and
the lower left corners of the partitions are:

======== ============= ============= =========================================================
Column   South row     North row     Lower left corner x
======== ============= ============= =========================================================
0        ``u_port0``   ``u_port1``   70.632 um
1        ``u_port2``   ``u_port3``   220.104 um
2        ``u_port4``   ``u_port5``   369.576 um
3        ``u_port6``   ``u_port7``   519.048 um
======== ============= ============= =========================================================

The south row stands at y = 19.44 um and the north row at y = 186.3 um. Every corner lies on the top's
placement grid, so the partitions' rows continue the top's. A port's pins take half of its column's edge but
reach across the whole partition, so up to about 350 wires cross one line of a port margin; at 8.64 um the
router could not clear them. The south row's ingress buffers stand in the bottom rows, at their pins, so that
each drives the jog to its partition pin: placed freely they sat up to 70 um from their pins, and that port
wire, which the top's timing view gives only as a load, put the view 7.0 ps from sign-off (run r28). The other
port buffers are placed freely within their margin: held at their pins, all the buffers moved the crossings'
jogs onto M6 in the spine (run r27a), and the north row's egress buffers left the partitions' output cells to
drive their jogs (run r27b). M6 is closed to the top along the south row's pin edge, from 1.5 um below it to
0.6 um inside the partition, so that the northern row's ingress wires turn south of that band and each
southern ingress wire reaches its pin from below; without it detailed routing left 45 to 102 shorts on M7
there (runs r27c, r27e to r27i). The west margin holds the slot timer, schedule and ring master with the spine west
of column 0's middle, by the slot-timing and ring pins. Each column's slot broadcast and counters sit in the
spine at that column. The top's supply bumps form an array of 37.368 um pitch for each rail, four to a column
step, over the M9 straps.

A partition's core is 136.512 x 124.2 um (2,528 sites by 460 rows). Its cells at scan size (4,301 um2) and its
macros (4,494 um2) fill 51.9% of it at the floorplan, against the planned 52%. The sixteen macros (8.36 x 33.6
um, pins on one long edge on M4) form a block of two rows, bank 0 south and bank 1 north, each row four
face-to-face pairs whose pins share a 6 um channel. The block stands 21.006 um from the core's west edge, where
its macros have routed clean since run r22, which is 0.09 um west of the core's centre. Ingress pins are on the
south edge and egress pins on the north edge, each in bit order, and the clock, reset, slot, ring, event and scan
pins sit together at the middle of the west edge.

Partitions route on M1 to M6. A third of the M6 tracks over a partition (bands of 1.8 um in every 5.4 um) stay
free for the top's crossing wires, which run on M6 and M7. The partition also keeps its own M6 off 0.6 um along
its south and north edges and its M5 off 0.6 um along its west edge, where the top reaches its pins.

The partition's abstract carries its metal as the layout tool writes it, and also each of its via cuts that
the top can reach, as an obstruction on that cut layer. Without them the top's router kept metal spacing to the
partition but not cut spacing, and set a V4 24 nm from the partition's own at the end of an ingress pin (run
r33a). A cut is left out where the abstract's obstruction covers the metal around it on either of its layers.

Power and IR drop
-----------------

The static IR drop limit of 3% per rail is shared between the levels, since their drops add: 0.5% inside a
partition and 2.5% at the top. The top takes its supply from a bump array of 37.3 um pitch for each rail,
with a source on the M9 straps under each bump. A partition brings its supply on 23 M6 straps for each rail,
which the top's M7 straps cross and drop onto.

The macro power is the specification's 3.5 mW per macro at one access per cycle, or 56 mW for a partition's
sixteen. The macro's Liberty view gives 1.345 pJ on every edge of each of its two clock pins, whether or not
it is accessed, and the power analysis counts 93.7 mW for the sixteen at the workload's activity (run r34).
The analysis is therefore the more pessimistic one, and no macro power is set in its place. At the workload's
full load (a beat offered in every cycle at the shortest legal slot) the partition draws 110.8 mW in all and
drops 0.36% on VDD and 0.42% on VSS (run r34). A row in a channel of the macro block takes its supply from the
channel's one VDD strap pair on M5, so each macro clock pin's buffer is moved under that strap after the
partition's ECO round, with only its own nets routed again. At the pin, 3 um along the rails from it, the buffer
and the read data registers beside it dropped 0.54% (run r31a). Moved in the clock tree stage instead, the
buffers changed the partition's port timing by up to 30 ps and the top did not route (run r31).

The block draws 912 mW at the workload's full load, 887 mW of it in the eight partitions, and all of it
through the top's grid (run r34). Sign-off reads M7 to M9 at 0.4 ohm a square, so above the partitions the grid is as dense as
routing and the deck allow: M7 straps every 5.33 um for each rail, M8 straps 1.5 um wide every 5 um, and a
column of three 2 um M9 straps under each column of bumps. Each bump feeds the straps under its 16 um pad. On
the earlier grid (M7 every 10.8 um, M8 every 20 um, one M9 strap) the top dropped 8.83% on VDD and 14.16% on
VSS (run r16).

All eight partitions meet the grid in the same place. The M7 straps come 28 pairs to a column step (149.472
um), and the M9 columns and their bumps four to a step, so that every partition's centre lies
midway between a VSS and a VDD strap and between a VSS and a VDD bump column. With the 5.4 um and 40 um of the earlier grid the
straps and bumps fell differently on each column, and the same partition read 8.5 to 18.6 mV (run r22).

The sign-off command's ir check draws each partition's current at one node of each of its M6 straps, on the
line through the partition's centre, and the current runs on the partition's own M6 to the top's nearest M7
strap of its rail. On the aligned grid every partition reads about the same, and the top drops 2.26% on VDD
and 2.27% on VSS (run r34). With the partition's own drop the two levels add up to 2.62% on VDD and 2.69% on
VSS. The project's own check ``make ir_spread`` puts each partition cell's and macro's power on the partition
straps above it instead and solves the same grid with the same bumps. It reads 0.70% on VDD and 0.62% on VSS,
and 1.06% and 1.04% with the partition's own drop (run r34).

Timing budget
-------------

At SS the period of 941 ps loses 28 ps of uncertainty, 60 to 87 ps of scan-flop clock-to-output, 25 ps of
setup, about 40 ps of derate and about 30 ps of skew, which leaves about 740 ps of logic and wire per stage.
The SRAM read uses 218 ps (240 ps derated) plus the steering, so it has over 500 ps to spare.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the top's own registers. The top delivers each partition's
clock pin early by the partition's insertion delay, so that the partition's port registers land within 30 ps
of that mean. The insertion itself enters no budget, since both levels count from their registers' mean
arrival. It is 275 ps at SS and 160 ps at FF (run r10, against the 200 ps first assumed), and it sets how
deep the top's register tree must be to wait for the partitions: about 625 ps at SS (run r25; 750 ps while the
tree's root stood at the clock port, run r24). With 5% of derate on each side and no common-path credit for a
port delay, that depth costs a port path about 60 ps of setup at SS and 40 ps of hold at FF, which the top's
own budgets must hold. The top's port buffer and the unbuffered crossing of up to 160 um of M7 take about 95
ps. The partition budgets are therefore the top's plus 95 ps of wire and 30 ps of clock offset. Ingress inputs
give the top 20 ps more, since its crossings into the northern row still missed by up to 50 ps at global route
under that derate (run r11). In runs r23 and r24 the partition's deepest input paths (``ig_tkeep``,
``ig_tuser``, ``ig_tvalid`` and ``ig_tlast``) had 590 ps, which the partition met only by clocking six ingress
registers one buffer late, outside the clock window of its port registers; with the shallower register tree
they have 570 ps again (run r25):

=============================== ================== ================== ========================================
Partition ports                 Input delay (max)  Output delay (max)  Minimum
=============================== ================== ================== ========================================
``ig_*``                        570 ps             550 ps (tready)    -10 ps (20 ps of buffer at FF less 30)
``eg_*``                                           500 ps             -10 ps
slot, reset, events             282 ps                                -10 ps
ring                            4 ns               4 ns               0
scan, core chains 0 to 4        600 ps             600 ps             0
scan, ring chain 5              3 ns               3 ns               0
=============================== ================== ================== ========================================

At FF with a minimum input delay of 0 at the top, a near-row ingress input holds only while the partition's
port registers are at most about 24 ps later than the top's mean, so the top's tree must not deliver the
partitions late.
