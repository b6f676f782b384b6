Shangqiu-BAG design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and who had only the requirements
and the plan. Each worked concrete cases through the plan, and only faults shown by a failing case were kept. A
second round of cases was raised later against the plan and checked against the design as built. The table
keeps each fault, its fix and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

===== ======== ==================================================== ================================================ ================================
ID    Severity Failing case                                         Fix                                              Covered by
===== ======== ==================================================== ================================================ ================================
R1    serious  27-word packet at 25-word regions never fits, port   Payload limited to half a region up to a region; bench ``errors``
               stops                                                longer packets are oversize errors, dropped
R2    serious  Second early seal while the first burst waits stops  Three sealed-burst descriptors per destination   bench ``full_regions``
               every destination with room left
R3    serious  Throughput figure reads low under head-of-line       The per-cycle figure counts ingress cycles in    bench ``workload``, ``FIGURE
               blocking                                             which tvalid and the model's tready are high,    port_gbps`` and ``FIGURE
                                                                    and egress cycles of a frame. The workload       sustained_gbps``; a self-test
                                                                    offers a beat in every cycle, so regions fill    case with a slower ingress
                                                                    and tready falls, and it prints each port's
                                                                    sustained payload beside ``P/(G + Wn)``
R4    serious  Beats accepted while the partition is in reset are   ``tready`` ANDed with the local reset; reset     bench ``reset_core``
               wiped                                                contract for sources
R5    serious  Short ring reset pulse never sampled                 Each minimum derived from its own clock          bench ``reset_min``
R6    serious  ``scan_en`` constant in every mode; gated registers  ``scan_en`` 0 in func, free in shift             early sign-off of both levels
               untimed in shift
R7    serious  Gated pointers keep power-up values through reset    Gate enables ORed with the local reset           bench ``reset_min``, four-state
                                                                                                                     simulation
R8    serious  Mid-slot ``ts_sync`` collides two frames on the      Realignment at the end of the current slot       bench ``ts_sync``
               egress
R9    serious  Four core chains cannot hold 6,100 to 7,000 flops    Five core and one ring chain per partition       floorplan check, scan shift
                                                                                                                     check
R10   serious  IR split of 1% and 2% fails                          0.5% partition, 2.5% top, bump array             sign-off ir, runs r10 and r11
R11   minor    ``tkeep`` against ``length`` breaks the CRC          Mismatch is a length error, bytes zeroed         bench ``errors``
               definition
R12   minor    Out-of-range schedule destination reads another      Rejected by the ring, idle in the framer         bench ``registers``
               region
R13   minor    Partition area too small for the cells               Partition re-derived from the first synthesis    runs r01, r05; floorplan check
R14   minor    Stage budget used a typical clock-to-output          About 740 ps a stage at SS                       placed timing, runs r02 to r05
R15   minor    Early macro clock too small at FF                    At least 40 ps early at FF                       sign-off hold at FF, r07
R16   minor    No taps in the 6 um macro channels                   Own tap step in every row segment                early sign-off tap rule, r02
R17   minor    Top larger than planned                              Sizes recorded at first synthesis                runs r01, r05
===== ======== ==================================================== ================================================ ================================

Second review
-------------

===== ======== ==================================================== ================================================ ================================
ID    Severity Failing case                                         Fix or reason                                    Covered by
===== ======== ==================================================== ================================================ ================================
S1    serious  A timer one cycle early against ``ts_sync`` realigns Phase count restarted by every ``ts_sync``; the  bench ``ts_sync``
               a whole slot late, for ever                          running count joins it after its own slot
S2    serious  Bad packets seal bursts and leave nothing, so a      A full queue holds back a packet that needs a    bench ``errors``
               fourth descriptor arrives at a full queue            seal, as a full region does
S3    serious  Core reset during a ring read returns cleared data   Ring side waits three ring cycles after the      bench ``reset_min``
               with good status                                     capture and checks the synchronized core reset
S4    serious  After a core reset in mid-packet, the rest of the    Reset contract: the source is reset with the     bench ``reset_core``
               packet is read as a new packet                       block and starts with a first beat
S5    serious  Port budgets omit the clock insertion delay          Budgets count from the mean arrival at the port  partition port budgets; flat
                                                                    registers; insertion limit derived               timing (F7)
===== ======== ==================================================== ================================================ ================================

Review of the first full pass
-----------------------------

The routed levels of runs r08 and r09 were read against the requirements once both had been through a whole
sign-off run. Each case below names the figure that showed it, and its fix names the run that covers it.

===== ======== ==================================================== ================================================ ================================
ID    Severity Failing case                                         Fix                                              Covered by
===== ======== ==================================================== ================================================ ================================
F1    serious  drc fails M4.S.2 inside every SRAM macro: the GDS    The macro is streamed as a cell with no shapes,  drc and lvs of both levels,
               drew the macro from its abstract, whose 24 nm pins   which sign-off takes as a black box from its     runs r10 and r11
               stand 24 nm from its own supply bars                 abstract's pins
F2    serious  IR figures count the macro's Liberty power, which    The analysis counts 93.5 mW for a partition's    partition power and ir, r10;
               no document compared with the specification's        sixteen macros against the specification's 56    top ir with the partitions'
               3.5 mW per macro                                     mW, so it is the more pessimistic; stated in     current, r11
                                                                    the specification, section Power and IR drop
F3    serious  The H-tree's halves differed by 42 ps, so port       The top's register tree hangs on the H-tree's    top clock tree report, r10 and
               registers of columns 0 and 1 landed up to 41.6 ps    middle through a buffer of its own; the eight    r11; flat timing, r22
               after the top's mean                                 pins now lie within 2 ps; the ECO stage sizes
                                                                    each half's arm on the routed top
F4    serious  ``scan_out[51]`` missed its functional budget by     Each column's partition scan pins sit beside     top floorplan check; top
               7.7 ps, 500 um from its partition                    the column (south and north edges, column 0      sign-off slack, r11
                                                                    west); pin plan in the specification
F5    serious  Shift-mode hold missed by 22.8 ps on a scan enable,  Clock tree, routing and ECO stages of both       sign-off hold in the shift
               since the flow repaired hold in the functional mode  levels time the shift mode as scenes of their    mode at both levels, r10 and
               only                                                 own                                              r11
F6    serious  Flat timing took a partition register as the         The partitions' clock inputs are disabled while  flat timing, its bad-input
               reference of ``clk_ring`` and reported false hold    the constraints are read, and a reference off    case, and the closing run
               misses of 90 ps                                      the top's mean fails the check
F7    minor    The partition's clock insertion (237 to 274 ps at    The insertion enters no budget; its cost, the    flat timing at SS and FF in
               SS) exceeded the 200 ps that the budgets assumed     depth of the top's tree under 5% derate, is      both modes
                                                                    derived in the specification, section Port
                                                                    budgets
F8    serious  The northern partitions' ingress inputs missed       Every crossing wire gets one buffer in the       top sign-off slack, r11
               setup by up to 26 ps: each 190 um crossing was       spine and is held whole through placement
               driven whole from the south edge with 130 ps of slew
===== ======== ==================================================== ================================================ ================================

The closing run (r16, ``make signoff`` from a clean checkout) covers each row. F1, F4, F5 and F6 are closed:
drc and lvs pass at both levels, ``scan_out[51]`` and the shift mode meet their budgets, and flat timing takes
the top's own reference. F2 found a real miss: with the partitions' current in it, the top drops 8.83% on VDD
and 14.16% on VSS against 2.5%, which stays open. F3 holds on placement, but after routing flat timing puts
the east half 12 ps earlier than the west. F7 and F8 stay open: flat timing meets hold and misses setup by
10.8 ps, and the partitions' port registers, the southern row aligned early for its ingress hold, land up to
52.8 ps before the top's mean against 30 ps; sign-off misses setup by 14.2 ps on three northern ingress inputs.

In run r21 (``make signoff`` from a clean checkout after the top's grid was strengthened) F2 stands as
follows. The sign-off command draws each partition's current on a line of nodes through its centre, and
there the top reads 2.65% on VDD and 2.63% on VSS. Drawn where the partition's cells and macros draw it, the
same grid drops 0.78% and 0.80%, and 1.19% and 1.20% with the partition's own drop (``make ir_spread``). The
top's IR rows are listed as a fault of the command, and that check stands in for them. F8's three northern
misses became five of 8.0 ps. F7 stays open: flat timing meets hold, misses setup by 7.2 ps, and puts the
southern row's port registers up to 48.9 ps before the top's mean.

In run r22 (``make signoff`` from a clean checkout) F3, F7 and F8 are closed. After routing, the western half
of the H-tree carried more wire capacitance than the eastern, and the partitions' views read about 40 ps more
clock insertion than their netlists, so the alignment on global routes missed by up to 20 ps. The top's ECO
stage now sizes the delay cells on each half's arm against flat sessions of the routed top at SS and FF. Flat
timing then passes in both modes at both corners, with the port registers at -27.6 to +18.0 ps of the top's
mean at SS and -26.7 to +6.8 ps at FF, which also closes S5. Sign-off meets setup by 6.1 ps, the northern
ingress inputs included. F2 stands as in r21.

In run r24 (``make signoff`` from a clean checkout) F2 is closed. The sign-off command's figure followed where
each partition's centre fell against the top's M7 straps and bumps, which differed by column. The top's grid
now takes both pitches from the partition columns and puts every partition's centre midway between the rails,
and the top drops 2.02% on VDD and 2.03% on VSS in sign-off, 2.46% and 2.45% with the partition. Both levels
give SIGNOFF PASS. The partition's tighter budget for its deepest ingress inputs (590 ps), which the top's
setup needed on the new grid, made the partition clock six ingress registers one buffer late, and flat timing
now puts the southern partitions' port registers up to 39.7 ps before the top's mean, against 30 ps. That
reopens the window part of F3 and F7. Flat setup and hold still pass.

In run r25 (``make signoff`` from a clean checkout) F3 and F7 are closed again, and every row with them. The
top's register tree had its root at the clock port, 288 um from the middle of the H-tree that feeds it, so
its clock ran back west and east again for 255 ps at SS before the tree's first branch, and every port path
paid derate on it on both sides. The root now stands beside the H-tree's middle buffer, and the top's
registers take the clock about 170 ps earlier. The top then meets the partition's 570 ps budget at every
ingress input, so the partition no longer clocks any ingress register late. The ECO stage's clock sizing also
sizes each arm's two repeaters, which sets the two halves apart by the few ps that one delay cell cannot.
Both levels give SIGNOFF PASS (top setup +10.4 ps, hold +5.6 ps), flat timing passes in both modes at both
corners with the port registers at -26.2 to +22.1 ps of the top's mean at SS and -8.2 to +29.8 ps at FF, and
every own check passes. The FF edge has 0.2 ps to spare.

Review of the closing layouts against the frozen outline
--------------------------------------------------------

Release 1.4 (run r25) was read against the specification's Floorplan section and against its own margins (G1 to
G3); G4 to G6 were found in the runs on the frozen outline (run record r27), G7 in the runs at the workload's
full load (run record r31), and G8 in a DRC run of the top on windows that sign-off had not drawn (run record
r33).

===== ======== ==================================================== ================================================ ================================
ID    Severity Failing case                                         Fix                                              Covered by
===== ======== ==================================================== ================================================ ================================
G1    serious  The layouts were not on the outline frozen at RTL    Both floorplans are written on the frozen        floorplan checks of both
               freeze: 663.12 x 331.56 um and 138.51 x 126.09 um,   figures, the partition origins and margins       levels, each seen to fail on a
               since both floorplans sized them from synthesis,     derived once in the specification; the checks    die one site narrower; r27f
               and each budget change moved the abstract, its       hold die, core and origins exactly
               pins, the partition origins, the bumps and the pin
               tables
G2    serious  The port registers met the 30 ps window at FF with   The ECO stage judges each window edge widened    r34 flat timing: met, -17.0 to
               0.2 ps to spare, while the layout tool's parasitics  by the larger disagreement seen, models each     +22.8 ps at SS and -11.6 to
               and sign-off's disagreed by 4 to 9 ps on those       partition's own shift, and also sizes the        +16.6 ps at FF, 7.2 ps to
               clock paths                                          southern pins' repeaters                         spare (0.03 ps in r30)
G3    minor    The hand-off check's largest difference, 5.24 ps     The south row's ingress buffers stand at their   r34 hand-off check, largest
               against 6 ps, came from port wires of up to 90 um    pins, which routes once G5 is fixed; placed      difference 3.04 ps
               ahead of the south row's ingress buffers, which a    freely they sat 70 um away and the check failed
               chip-level run with the view cannot see              at 7.01 ps (r28)
G4    serious  On the frozen outline the partition dropped 0.58%    The tree's first-level buffers move along their  partition sign-off ir, r27f
               on VDD against 0.5%: the tree builder put its        row to the channel's VDD strap; moved out of
               first-level BUFx16f in a macro channel, 3.3 um       the block instead, they put the ingress port
               along the rail from the channel's one strap          registers 20 ps after the egress ones (r27c)
G5    serious  On the frozen outline the top's detailed routing     M6 is closed to the top from 1.5 um below the    r27j, r28, r30, r32, r34: no router
               leaves 45 to 102 violations, most of them shorts     south row's pin edge to 0.6 um inside it, so     violation, global router
               on M7, at the southern partitions' pin edge (r27c,   the northern ingress wires turn south of it and  overflow 0
               r27e to r27i), where the global router saw no        each southern ingress wire reaches its pin from
               overflow                                             below
G6    serious  The ECO stage's clock sizing took the smallest       The sizing reads setup at SS and hold at FF of   r34 sign-off slack
               window edge and moved the northern partitions 12.6   each partition's port paths, moves them with     (+4.9 ps) and flat timing
               to 13.5 ps earlier at SS, and the northern ingress,  each choice and charges each ps short of the     (+6.3 ps)
               which crosses a southern partition unbuffered,       ECO round's margins twice; no edge may pass 27
               missed setup at sign-off by 0.04 ps (r28)            ps where some choice stays inside
G7    serious  At the workload's full load the partition dropped    After the ECO round each of these buffers moves  r34 partition sign-off ir: 0.36%
               0.54% on VDD against 0.5% (r31a): each macro clock   along its row under the strap, and only its nets on VDD, 0.42% on VSS
               pin's buffer stood 3 um along the rails from its     are routed again; moved in the clock tree stage,
               channel's one VDD strap, beside read data registers  they changed the port timing by up to 30 ps and
               that now switch in every cycle                       the top did not route (r31)
G8    serious  The top's router set a V4 cut 24 nm from one of the  The partition's abstract carries each of its     r34 via spacing check: no pair
               partition's, against 33 nm, at the end of            cuts that the top can reach as an obstruction    under the rules on V1 to V7 at
               ``u_port0``'s ``ig_tlast`` pin: the abstract         on its cut layer; the own check measures every   either level, and seen to fail
               carried metal only, and sign-off's drc, on a fifth   via pair over the whole die of both levels       on cuts 24 nm apart; r34
               of the top's windows, passed release 1.6                                                              sign-off drc
===== ======== ==================================================== ================================================ ================================
