Shangqiu-BAG integration notes
==============================

Shangqiu-BAG is delivered as one hard block, ``bag_top``, of 664.2 x 332.1 um in ASAP7, the outline frozen at RTL freeze. It holds eight copies of
the port partition ``bag_port`` (``u_port0`` to ``u_port7``, each with sixteen ``fakeregfile_128x64`` macros) in
two rows of four around a central spine, with the schedule, slot timer, counters and ring station in the spine.
Each port takes one 512-bit AXI4-Stream word per cycle from the packet processor and sends framed bursts to the TX
PCS at 1.0625 GHz, with no backpressure on egress. One word per cycle is 544 Gb/s. A slot of ``G + Wn`` cycles
sends at most one burst of at most ``P`` payload words, so a port sustains at most ``P/(G + Wn)`` of that rate in
payload, 469 Gb/s at ``P`` = 25, ``G`` = 2 and ``Wn`` = 27. This holds for packets of ``P`` words offered in the
order in which the rotation drains their destinations. A region holds one burst, so with shorter packets the
head packet waits for its destination's slot while the other regions drain, and a port carries less: with
packet lengths of mean about six words (40% of them one word), the lowest port sent 131.9 Gb/s of payload at
``G`` = 6 and 159.7 Gb/s at ``G`` = 2 with the destinations in turn, and 87.4 Gb/s at ``G`` = 6 with random
destinations (a probe of the testbench's workload, run record r31). The time-sync block marks schedule entry 0
with ``ts_sync``, and a controller on the 100 MHz register ring configures the block. What the block does at its pins and
registers is given in the Shangqiu-BAG interface document, and how it is built in the Shangqiu-BAG
specification. This note covers what the chip around it must provide.

Figures below come from run r34 (release 1.7), ``make signoff`` from a clean checkout of commit ``ef81c76``,
where they name it. The partition of r34 is that of release 1.6 (run r32). The top is routed again on the
partition's abstract with its via cuts, and its placement and clock tree are those of release 1.6.

Clocks
------

============ =========== ============================ ==================================================
Clock        Period      Relation                     Drives
============ =========== ============================ ==================================================
``clk_core`` 941.18 ps   shared with the neighbours   data path, slot timer, both sides of every port
``clk_ring`` 10 ns       asynchronous to ``clk_core`` ring station, internal ring, ring side of crossings
============ =========== ============================ ==================================================

In scan shift both clocks run at 100 MHz. The block carries its own clock trees. ``clk_core`` reaches the
partitions through an H-tree along the spine and the top's registers through a tree that hangs on the H-tree's
middle, so every port register sits close to the mean arrival of the top's own registers.

Every port budget of the top counts from the mean clock arrival at the top's own registers, not from the clock
pin. The chip's tree must therefore deliver ``clk_core`` and ``clk_ring`` to the block's pins early by the
block's insertion delay, so that the registers of the packet processor, the TX PCS, the time-sync block and the
ring controller see their clock edge at that mean. A neighbour clocked ``d`` ps after the mean takes ``d`` ps
from every input budget of its interface and gives it to the output budgets, and one clocked early does the
reverse.

======================= ======== ======== ======== ============================================
Mean arrival            SS       TT       FF       Source
======================= ======== ======== ======== ============================================
``clk_core``, top       644.7 ps 495.1 ps 409.2 ps r34, sign-off clocks check
``clk_ring``, top       639.3 ps 487.6 ps 400.2 ps r34, same
``clk_core``, partition 246.7 ps 178.8 ps 142.6 ps r34, inside one partition from its own pin
======================= ======== ======== ======== ============================================

The top's insertion at FF is 0.63 of that at SS, so a chip tree with another ratio matches it at one corner only.
The difference at the other corners comes out of the port budgets in the same way as any other offset.

The top's registers that meet the ports lie within 16.1 ps of the mean at SS (r34, port skew, against 47 ps).
The partitions' port registers lie within 30 ps of the same mean, as the partition budgets need (see Port
budgets): flat timing in r34 puts them at -17.0 to +22.8 ps at SS and -11.6 to +16.6 ps at FF, the northern
row about 22 ps after the southern at SS on purpose. The latest northern registers are 7.2 ps inside the bound at
SS and 13.4 ps at FF.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous at the pins, one for each clock domain. Each is
synchronized inside the block and reaches every part of its domain in the same cycle. When a reset pin is first
sampled low at the edge that ends cycle ``x`` of its clock, the domain is in reset from cycle ``x+4``, and it
leaves reset four cycles after the pin is first sampled high.

============== ================================ =====================================================
Reset          Minimum length                   Effect alone
============== ================================ =====================================================
``rst_core_n`` 64 ``clk_core`` cycles (60.2 ns) all core state to reset, timer stopped, every
                                                ``tready`` low, egress outputs 0 from ``x+5``, ring
                                                accesses to the core domain answered with status 1
``rst_ring_n`` 8 ``clk_ring`` cycles (80 ns)    ring state to reset, a request in flight lost without
                                                a response, core registers kept
============== ================================ =====================================================

The lengths are derived in the specification, section Resets, and the bench drives both at exactly these
lengths, alone and together (run ``reset_min``).

The chip must keep three rules:

- At power-up both reset pins must be low together while both clocks run, so that the ring logic is in reset
  before the core logic leaves it. They may then be released in either order. Until its first reset the ring
  side's request to the core domain is unknown, and a running core domain could take it as an access.
- An ingress source is reset with the block. ``tready`` can stay high for up to four cycles after
  ``rst_core_n`` falls, and beats accepted then are lost with the reset. When ``rst_core_n`` is asserted, the
  source abandons the packet it is sending, and its first beat after the reset is the first beat of a packet.
  The same holds for a source that sees ``tready`` fall for the reset in the middle of a packet.
- Once both domains have been reset, either reset may be applied alone at any time. The other domain carries on.

Port budgets
------------

The top's budgets are the specification's targets. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every minimum
delay is 0.

========================== ========= ============= ============== ========== =================================
Interface                  Mode      Input (max)   Output (max)   Load       Neighbour
========================== ========= ============= ============== ========== =================================
Ingress ``ig<p>_*``        func      425 ps        425 ps         5 fF       packet processor
                                                   (``tready``)
Egress ``eg<p>_*``         func                    375 ps         5 fF       TX PCS
``ts_sync``                func      470 ps                       5 fF       time-sync block
Ring ``ring_*``            both      4 ns          4 ns           10 fF      ring controller
Scan, ``scan_en``, resets  func      282 ps        282 ps         10 fF      test controller
                                     (30%)         (30%)
Every other port           shift     3 ns (30%)    3 ns (30%)     10 fF
========================== ========= ============= ============== ========== =================================

Each ingress input ends on a register within 20 um of its partition pin, and each egress output starts at one. The
top adds a port buffer and an unbuffered crossing of up to 160 um of M7, about 95 ps, and allows the partition's
port registers 30 ps of offset from its mean. The partition budgets are the top's plus these 125 ps, derived in
the specification, section Port budgets:

========================== ===================== ================== =============================================
Partition ports            Input (max)           Output (max)       Reason
========================== ===================== ================== =============================================
``ig_*``                   570 ps                                   425 + 95 + 30, and 20 for the top's derate
``ig_tready``                                    550 ps             425 + 95 + 30
``eg_*``                                         500 ps             375 + 95 + 30
slot, reset, events        282.4 ps                                 driven by the top's own column registers
ring                       4 ns                  4 ns               as at the top
scan, core chains          600 ps                600 ps             282 + up to 290 of wire + 30
========================== ===================== ================== =============================================

The minimum of the partition's ingress, egress, slot, reset and event ports is -10 ps (20 ps of port buffer at FF
less the 30 ps of offset). The rows come from the partition's sign-off configuration, and the top's from its
locked limits.

``ts_sync`` is timed on ``clk_core`` like the data ports, so the time-sync block must run on the same clock.
Every cycle in which it is high counts as a pulse, and slot cycle 0 of schedule entry 0 falls two cycles after
the pulse. Egress has no backpressure, so the TX PCS must take a word in every cycle in which ``eg<p>_valid`` is
high.

Pins
----

Ingress pins are on the south edge and egress pins on the north edge, each port's group in port order from
west to east and each bus in bit order. Column ``c`` of the block holds port ``2c`` in the south row and port
``2c+1`` in the north row. Clocks, resets, ``ts_sync`` and the ring face the west end of the spine on the west
edge. Pins on the north and south edges are on M5, and pins on the west edge on M4. The top's own scan chains
and ``scan_en`` sit on the west edge too. The pins of the partitions' chains sit beside their column, on the
south or north edge for columns 1 to 3 and on the west edge for column 0, as the specification gives in section
Scan and clock gating. They moved there in the layout now being rebuilt. The position, layer and order of every
pin are listed in the generated tables "Pins of ``bag_top``" and "Pins of ``bag_port``", which the build writes
from each level's layout.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, with no power domains. Above the cell rails its grid runs on M7 to
M9: M7 straps 0.544 um wide every 5.33 um for each rail, M8 straps 1.5 um wide every 5 um, and on M9 a column
of three 2 um straps, 14 um wide, for each rail every 37.3 um. The M7 straps and the M9 columns are laid out
from the partition columns (28 M7 pairs and four M9 columns to a column step of 149.31 um), so that every
partition's centre lies midway between the two rails. The M9 straps are the supply pins. Each rail is fed from
a bump array of 37.3 um pitch, one bump over each of its M9 columns every 37.3 um, with the two rails' arrays
offset by half a pitch in both directions. The chip's bump map must match this pitch and phase. A bump's pad is taken as 16 um across, and the sign-off IR analysis feeds
every M9 strap under it at points 2 um apart. The build lists these sources from the top's power grid
(``make bumps``).

====== ======= ====================== =========================
Rail   Bumps   Columns x rows         First bump (um)
====== ======= ====================== =========================
VDD    153     17 x 9                 see the bump list
VSS    162     18 x 9                 see the bump list
====== ======= ====================== =========================

The 3% static drop of each rail is shared as 0.5% inside a partition and 2.5% at the top, because the two
levels' drops add. Percentages are of the 0.7 V supply.

========================= =============== ================ ========== =====================================
Drop                      VDD             VSS              Share      Run
========================= =============== ================ ========== =====================================
Partition                 0.36% (2.5 mV)  0.42% (2.9 mV)   0.5%       r34, sign-off ir check
Top, with the partitions  2.26% (15.8 mV) 2.27% (15.9 mV)  2.5%       r34, sign-off ir check
Top, partitions spread    0.70% (4.9 mV)  0.62% (4.4 mV)   2.5%       r34, ``make ir_spread``
Both levels               2.62%           2.69%            3%         r34, IR sum check
Both levels, spread       1.06%           1.04%            3%         r34, ``make ir_spread``
========================= =============== ================ ========== =====================================

The sign-off command draws each partition's current on a line of nodes through its centre. ``make ir_spread``
draws it where the partition's cells and macros are, on the partition straps above them (specification,
section Power and IR drop). r34 read the bump list committed at ``6777c3a``, written from the power grid of
the frozen-outline top, which r34 built again unchanged.

Power at the sustained workload, TT corner. The activity is that of the testbench's run ``workload`` over its
shortest-slot phase: a beat offered in every cycle on every port, full-size packets, ``G`` = 2 and ``Wn`` = 27,
so that each port accepts about 456 Gb/s and sends about 459 Gb/s of payload, close to the most that a port can
carry at that slot.

========================= ============ ============================================
Part                      Power        Run
========================= ============ ============================================
One partition             110.8 mW     r34, of which 93.7 mW in the 16 macros
Top's own cells           25.6 mW      r34
Block                     912 mW       r34, eight partitions and the top
========================= ============ ============================================

The power and IR figures are estimates. The macro's Liberty view is typical only and is the only source of its
power, and the activity comes from a simulation without cell delays.

Routing over the block
----------------------

The block's signals use M1 to M7 and its supply grid M7 to M9, so chip wiring must go around it. Inside the
block each partition routes on M1 to M6 and leaves a third of its M6 tracks to the top (a band of
1.8 um in every 5.4 um of height, from 2.7 um to 4.5 um of each step), where the top's crossing wires run on M6
and M7. The partition also keeps its own M6 off a 0.6 um strip along its south and north edges and its M5 off
one along its west edge, where the top reaches its pins. These matter only when the partition is placed again in
another top.

Scan
----

Every flop is on one of 53 chains, and each chain stays in one clock domain. Chain ``k`` of port ``p`` runs from
``scan_in[5+6p+k]`` to ``scan_out[5+6p+k]``, and chains 0 to 4 are the top's. The ASAP7 scan flop has an inverted
output, so some chains invert. Lengths and inversions are those of the scan shift check in r34
(``make scan_shift_block``, 61,176 flops, every chain passing):

==================== ====== ================================= ===================== ==========
Chains               Domain Length (flops)                    Inverting             Owner
==================== ====== ================================= ===================== ==========
0 to 3               core   1,053, 1,053, 1,055, 1,054        0, 1 and 2            top
4                    ring   105                               yes                   top
``5+6p`` to ``9+6p`` core   1,395, 1,396, 1,397, 1,396, 1,396 ``5+6p`` and ``7+6p`` port ``p``
``10+6p``            ring   127                               yes                   port ``p``
==================== ====== ================================= ===================== ==========

A full load takes 1,397 shift cycles, 14.0 us at 100 MHz. ``scan_en`` is the
shift enable of every scan flop and the test enable of every clock gate. In the functional mode it must be held at
0, and the functional constraints set it so. In the shift mode it is free and timed as an input against both
clocks, with 3 ns (30% of the shift period).

Registers and the ring
----------------------

The block is one station on the chip's register ring. Frames are eight bytes on eight consecutive ``clk_ring``
cycles. A request with a hop count of 0 is executed by the block, and any other frame is passed on with the hop
count lowered by one, two cycles after it arrived. The station reaches nine units over its internal ring: the
eight partitions (units 0 to 7) and the top (unit 8). The addresses and fields are in the interface document,
section Registers, and the frame format in its section Ring. For example, a write of 16 to ``guard_cycles``
(while the timer is stopped) in a block that is the first station after the controller is the request
``00 88 03 00 10 00 00 00``, and in a block two stations further on it starts with a hop count of 2 (``02``).

The controller must keep at most one request in flight and send the next only after the response. An access
takes at most 64 ring cycles from the request's last byte to the response's first. The longest seen by the
bench is 44 ring cycles (r12 runs).

Hand-off views
--------------

``make handoff`` gathers the views of both levels from their final databases into ``build/handoff``:

============================== =========================================================================
View                           Contents
============================== =========================================================================
GDS                            merged layout of ``bag_top``, and of ``bag_port`` alone
LEF                            abstracts of both levels
Liberty                        timing views of both levels at SS, TT and FF, one session per corner
Netlists                       final netlists of both levels, with and without physical cells (fill,
                               taps, decap)
SPEF                           parasitics of both levels from the kit's one set of extraction rules
SDC                            both levels in the functional and shift modes, as written and as resolved
                               in a timing session of the routed level
Memory remap table             the old macros' bits against the new macros' instances
============================== =========================================================================

Each ``fakeregfile_128x64`` in the GDS is an empty cell of that name, to be filled with the memory's layout
when the chip is streamed out.

The kit gives one set of extraction rules, which serves the slow and the fast corner alike, so a level's SPEF is
the same at every corner. The SDC files as written source the sign-off command's SDC helper for the mean clock
arrival that the budgets count from, and the resolved copies need nothing else. The hand-off record says how each
file is made and how it was read back.

Limits and open items
---------------------

Both levels give SIGNOFF PASS in r34 and every one of the block's own checks passes; the pending list is
empty. The items below are margins to keep and limits of the kit, the macro model or the flow.

- The top meets setup by 4.9 ps and hold by 6.1 ps in sign-off, and flat timing across the levels by 6.3 ps
  and 6.1 ps. The chip's clock must reach the block's pins as the insertion table above assumes, or these
  margins go first. The partitions' latest port registers stand 22.8 ps after the top's mean at SS, 7.2 ps
  inside the 30 ps that the partition budgets allow.
- The top's timing view reads every input within 3.04 ps of sign-off (``ig3_tdata[64]``, hold; hand-off
  check's bound 6 ps). The south row's ingress buffers stand at their pins, so the port nets that the view
  presents only as a load on the chip's driver are short.
- The kit has no layout of ``fakeregfile_128x64``. The GDS of both levels places each macro as a cell with no
  shapes, which sign-off takes as a black box drawn from the abstract's pins, so the chip's own stream-out must
  put the memory's real layout into that cell. drc and lvs pass at both levels on that basis.
- The macro has a typical-only Liberty view (218 ps access, 50 ps setup and hold), derated by 10% in sign-off.
  Every timing, power and IR figure that touches a macro is an estimate.
- The kit has no LVS deck and no antenna rules. LVS traced the GDS's metal to the cells' pins and the macros
  were not checked inside, and no antenna check was run. DRC ran on sampled windows, a fifth of the top's.
  The spacing of via cuts on V1 to V7 was measured over the whole die of both levels by the block's own check,
  and metal spacing was not measured outside those windows.
- The top's LEF abstract carries metal only. It does not show the top's via cuts at the ends of its pins, so
  the chip's router can set a cut closer to one of them than the kit allows (33 nm on V4 and V5), and only a
  DRC of the chip's GDS with the block merged in will find it.
- The equivalence of the partition's netlist rests on 20,000 random cycles for 128 of its 24,191 compare points
  (the CRC's partial sums), and was checked only with ``scan_en`` at 0.
- The block has 294,249 placed cells over the levels (36,569 at the top, 32,210 in each partition, run r34)
  against the planned 208,000; release 1.0 gave 193,796 for 38,855 and 30,887, a sum that was wrong. The
  top's count includes the port buffers, the spine buffers of the crossings and 8,040 hold cells, many of them
  in the shift mode's chains; each partition has 5,736.
- The block is built on the outline frozen at RTL freeze (664.2 x 332.1 um, partitions 138.672 x 126.36 um),
  and the generated pin tables and the bump list give its pins and bumps. Release 1.4's layouts were 663.12 x
  331.56 um and 138.51 x 126.09 um, with the partitions 0.43 to 0.92 um further west and the northern row 0.27
  um further south; a chip planned on release 1.4's files should take the frozen outline and these tables.