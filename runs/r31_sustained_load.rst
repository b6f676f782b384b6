r31: throughput at full load, and power at that load
====================================================

Until r31 the testbench's workload gave each destination ten words of tokens per rotation, so that no region
filled and ``tready`` never had to fall. A port was offered about 0.3 words a cycle, and the recorded run carried
1,092 Gb/s of payload for the whole block, about 137 Gb/s a port. Its figure ``port_gbps`` (beats over cycles
with ``tvalid`` high, and egress words over frame cycles) could only read 544 on such a run, and sign-off's
power and IR checks took their activity from the whole run, configuration and drain included, since no window
was set.

The workload run
----------------

The run now offers a beat in every cycle on every port: full-size packets (25 words, with 1 to 64 bytes in the
last) to the ten destinations in the order in which the rotation drains them. It runs twice from a core reset,
at the workload's own slot (``G`` = 6, ``Wn`` = 27, ``L`` = 10) and at the shortest legal slot (``G`` = 2), and
measures eight whole rotations from a header cycle, which hold exactly one frame of every slot. The core reset
between the two is there because the model takes a cleared enable bit only when the write completes, after slot
starts that the block no longer counts. ``port_gbps`` now counts the ingress cycles in which ``tvalid`` and the
model's ``tready`` are both high, so a full region no longer lowers it and a port that holds back a beat it has
room for does. The power and IR checks of both levels take their activity from the shortest-slot window
(``[power]`` in both configurations, 58,201 to 60,384 ns).

From ``make throughput`` at ``fa84fac`` (the simulator's run; the sign-off bench gave the same figures)::

    workload slot: payload limit P/(G + Wn) x 544 = 412.1 Gb/s per port
    workload slot port 4: payload sent 398.3 Gb/s, accepted 401.1 Gb/s, 1987 beats in 2640 cycles, 1987 of 1987 beats with room, 2133 words in 2133 frame cycles
    shortest slot: payload limit P/(G + Wn) x 544 = 469.0 Gb/s per port
    shortest slot port 4: payload sent 458.9 Gb/s, accepted 455.9 Gb/s, 1984 beats in 2320 cycles, 1984 of 1984 beats with room, 2160 words in 2160 frame cycles
    port_gbps=544.0 sustained_gbps=458.9 accepted_gbps=455.6 sustained_own_slot_gbps=398.3 accepted_own_slot_gbps=401.1

=========================== ============ ============ ============ =============
Slot                        Limit        Sent, lowest Accepted,    Per-cycle
                            ``P/(G+Wn)`` port         lowest port  rate
=========================== ============ ============ ============ =============
``G`` = 6, ``Wn`` = 27      412.1 Gb/s   398.3 Gb/s   401.1 Gb/s   544
``G`` = 2, ``Wn`` = 27      469.0 Gb/s   458.9 Gb/s   455.6 Gb/s   544
=========================== ============ ============ ============ =============

A port carries 97 to 98% of the limit at this load. The rest is mostly the partial last word of each packet,
2% on average. Each figure reads low on a slower schedule (the workload's own slot against the
shortest) and on a bad input: with an ingress buffer that takes a beat only when it is empty (the self-test's
case), the per-cycle rate read 272 and the payload 252 Gb/s at the shortest slot.

A probe on the way found the block's weak case. With packet lengths drawn as in the other runs (40% of one
word, mean about six) and the destinations still in turn, the lowest port sent 131.9 Gb/s at the workload's
slot and 159.7 Gb/s at the shortest, and with random destinations 87.4 Gb/s at the workload's slot. A region
holds 25 words, one full burst, so the port's head packet waits for its destination's slot while the other
regions drain and most slots leave with a short burst or none. The design is as specified, and the figure is
listed in the README.

Power and IR
------------

Trial r31a ran the power and IR checks on the layouts of release 1.5 (rebuilt from ``c2b5c5d``) with the new
activity. The partition drew 110.8 mW (99.5 mW in r30), 93.7 mW of it in the macros, and dropped 0.54% on VDD
against its 0.5% share::

    fail drop/VDD: 0.54186 % (at most 0.5), 3.79 mV at macro_clock_bank1_macro7_rclk (106.974, 91.53)

The drop lay in the rows of the macro block's channels. Each channel has one VDD strap pair on M5, and each
macro clock pin had its buffer at the pin, 3 um along the rails from it. In the worst row the rails carried
41 uA into the strap's via stack, 28 uA of them the clock buffer's, and the rail alone dropped 2.2 mV from the
strap (1.57 mV) to the buffer (3.79 mV), with the read data registers beside it now switching in every cycle.

The first fix moved each of the 32 buffers under its channel's VDD strap in the clock tree stage, by the rule
that already places the tree's first-level buffers (``0c96ac8``). Trial r31b, that stage on the same placement,
dropped 0.36% on VDD and 0.41% on VSS at 110.9 mW, and r31, ``make signoff`` from a clean checkout of
``0c96ac8``, signed the partition off (28 passed, setup +10.4 ps, hold +9.1 ps). Its top did not route::

    Violations left: 436 Short on M6, 10 Short on M5, 3 Short on M7, 2 Lef58EolKeepOut on M5, ...
    route: the router left 453 violations, listed in route_drc.rpt

The moved buffers had been legalized among placed cells, and every step after them took another course: 8,226
cells of the partition moved, its port timing changed by up to 30 ps (the ingress hold requirements at FF by
-13.9 to +15.0 ps), and the top's hold repair after routing stopped at its cap of 8,629 buffers (7,629 in
r30). The router's violations lay at the southern partitions' pin edge, where the ingress crossings reach their
pins; how far the extra buffers caused them was not traced. The partition's release run on r31's outputs passed (29 checks), but the layout
was given up.

The clock tree stage is therefore as in release 1.5, and a step of the partition's own after its ECO round
(``flow/bag_port/eco_supply.tcl``, ``7a8abd7``) moves the 32 buffers along their rows under the strap, with
every other cell locked, and routes only their nets again. Trial r32a, that step on release 1.5's routed
partition: no router violation, the same 32 places as r31b, and timing views within 0.33 ps of release 1.5's at
every port arc.

Closing run
-----------

r32 is ``make signoff`` from a clean checkout of ``7a8abd7``: 18 of 18 steps passed in 76 minutes, with the
test command (``.ci/run`` in a clean clone of the same commit, ten of ten steps in 18 minutes on 7 CPUs) and the
partition's release run beside it for part of that time. The partition is r30's up to its ECO round; its views
stand within 0.33 ps of r30's at every port arc, as in r32a. The top was built again on them and came out
different from r30: it routed with no violation and global router overflow 0, and its ECO stage's clock sizing
found a choice inside its 27 ps cap in both halves (worst edge 26.6 ps with the sign-off allowance). Sign-off::

    bag_port  slack setup/func/SS 0.005852 ns, hold/func/FF 0.008868 ns
    bag_port  drop/VDD: 0.361 % (at most 0.5), 2.53 mV at _34059_ (59.076, 69.39)
    bag_port  drop/VSS: 0.417 % (at most 0.5), 2.92 mV at _33994_ (56.106, 69.12)
    bag_port  SIGNOFF PASS bag_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bag_top   slack setup/func/SS 0.007801 ns, hold/func/FF 0.005934 ns
    bag_top   drop/VDD: 2.2626 % (at most 2.5), 15.8 mV at u_port2 (289.44, 80.804)
    bag_top   drop/VSS: 2.2723 % (at most 2.5), 15.9 mV at u_port7 (588.384, 247.28)
    bag_top   SIGNOFF PASS bag_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing passed in both modes at both corners (setup +9.9 ps, hold +6.0 ps), with the port registers at -16.3
to +23.7 ps from the top's mean at SS and -12.1 to +18.3 ps at FF, 6.3 ps inside the 30 ps bound. The IR sum
(2.62% on VDD, 2.69% on VSS), the IR check with the partitions' current spread (0.70% and 0.62% at the top, 1.06%
and 1.04% over the levels), the scan shift check (53 chains, 61,176 flops), the four-state check, both floorplan
checks, the SLVT share, the pin tables, the memory remap record, the withdrawn macro check, the hand-off views'
read-back (every input within 3.47 ps of sign-off and 2.62 ps of its own netlist) and the bad-input cases that
need the sign-off outputs passed.

=============================== =========================== ===========================
Figure                          r30 (release 1.5)           r32 (release 1.6)
=============================== =========================== ===========================
Activity for power              whole workload run, about   shortest-slot window, a
                                0.3 words a cycle a port    beat offered every cycle
Partition power                 99.5 mW (93.5 in macros)    110.8 mW (93.7 in macros)
Top's own power                 7.9 mW                      25.6 mW
Block power                     804 mW                      912 mW
Partition IR, VDD and VSS       0.43% and 0.40%             0.36% and 0.42%
Top IR, VDD and VSS             2.03% and 2.04%             2.26% and 2.27%
IR sum, VDD and VSS             2.46% and 2.44%             2.62% and 2.69%
Partition setup and hold        +5.2 ps, +8.9 ps            +5.9 ps, +8.9 ps
Top setup and hold              +13.1 ps, +5.3 ps           +7.8 ps, +5.9 ps
Flat timing setup and hold      +14.5 ps, +5.3 ps           +9.9 ps, +6.0 ps
Window at SS                    -21.1 to +18.3 ps           -16.3 to +23.7 ps
Window at FF                    +4.1 to +29.97 ps           -12.1 to +18.3 ps
Port skew, top, SS              33.2 ps                     16.9 ps
Placed cells, top               36,474                      36,567
Hold cells, top                 7,672                       8,034
Hand-off, largest input         3.10 ps                     3.47 ps
difference
=============================== =========================== ===========================

The partition's placed cells (32,210) and hold cells (5,736) are r30's. The window's wider margin came with the
top's new layout and was not aimed at by any change here; the top's setup margin is 5.3 ps smaller.

Release runs
------------

The sign-off command with ``--release`` on r32's outputs and against r32's recorded figures gave SIGNOFF PASS for
the partition (29 passed, 21 minutes) in the clean run's own checkout of ``7a8abd7`` with r32's partition figures
recorded, and for the top (30 passed, 42 minutes) at ``ead14a1``, which commits r32's figures for both levels and
nothing else::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS bag_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release run on r31's outputs had also passed (29 checks), before that layout was given up.

What was not run
----------------

The workload's sustained figures are for full-size packets in the order the rotation drains them; other traffic
was only probed as above. The power and IR figures rest on the macro's typical-only Liberty view and on activity
from a simulation without cell delays, as before.
