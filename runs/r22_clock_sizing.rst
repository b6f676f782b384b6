r22: the partition clock on extracted wires, the mutants' tests and the closing run
==================================================================================

Run r21 left the top open on setup (-8.0 ps on five northern ingress inputs) and flat timing failing on the
window of the partitions' port registers (-48.9 to +7.1 ps at SS against 30 ps). This record covers the
cause of both, the sizing step that mends them on the routed top, the bench changes for the surviving
mutants, and the closing ``make signoff`` (r22).

Where the window went
---------------------

Flat timing on r21's sign-off parasitics put the port registers of each partition, against the mean of the
top's own registers, at (mean, earliest, latest, ps at SS)::

    u_port0 -26.7 -35.6 -19.3    u_port1  -0.3  -9.2  +7.1
    u_port4 -40.0 -48.9 -32.6    u_port5 -13.5 -22.4  -6.1

Three things add up here. The northern row stands 26 ps after the southern on purpose (one delay buffer ahead
of each northern pin, for the northern ingress setup and the southern ingress hold). The eastern half stands
13.5 ps before the western. On the clock tree stage the eight pins lay within 1.5 ps, and the routed wires of
the western half carry 10 to 25% more capacitance for the same length (``partition_clock_south0_net`` 6.78
fF, ``partition_clock_south2_net`` 5.32 fF in sign-off's SPEF), which adds 1 to 3 ps at each of the branch's
eight stages. And the whole branch landed about 20 ps before the aim of the alignment on global routes. That
alignment reads a partition's register arrival as its clock pin's arrival plus the clock tree path of the
partition's timing view, and on r21's routed top this reads about 40 ps later than the flat session gives for
the same registers. The alignment steps are whole buffers of about 25 ps, so it could not have corrected
either error finely.

Sizing on extracted wires
-------------------------

The top's ECO stage now starts with a step of its own (``flow/bag_top/eco_clock.tcl``). It writes the routed
top's netlist and parasitics, runs the flat timing session on them with the partitions' netlists at SS and
at FF, and reads each half's window, from its earliest to its latest port register. It then tries every
choice of master (BUFx2, BUFx3, BUFx4, BUFx6f, HB1xp67, HB2xp67) for the last three delay cells on each half's
arm, predicts how far each choice moves the window at both corners from the half's clock pins in its own
session, and takes the choice with the smallest worst edge, each changed cell costing 0.5 ps. The sized cells
keep their place, their nets are routed again, and the flat sessions measure the windows once more. The ECO
round then repairs what the change costs. A first version aimed at SS alone, and sign-off's parasitics put
the FF window at -29.5 ps; the version taken weighs both corners.

On r21's routed top the step sized one cell on each arm (``clock_delay_arm0_0`` and ``clock_align_arm1_0``,
BUFx4 to HB2xp67), which moved the western half 8.4 ps at SS and 3.4 ps at FF and the eastern half 23.7 and
11.3 ps. Its own report, on the layout tool's parasitics, before and after::

    u_port0  -21.7 (-30.7 to -14.8)   -13.7 (-22.7 to -6.8)
    u_port4  -33.8 (-42.8 to -26.9)    -9.8 (-18.7 to -2.9)
    u_port5   -7.4 (-16.3 to -0.5)     16.7 (7.7 to 23.6)

The layout tool's parasitics read the windows about 5 ps later than sign-off's.

Sign-off's figures before and after, r21 against r22 (both ``make signoff`` from a clean checkout):

=================================== ======================= =======================
Figure                              r21                     r22
=================================== ======================= =======================
Top setup, func SS                  -8.0 ps (5 endpoints)   +6.1 ps
Top hold, func FF                   +3.0 ps                 +3.0 ps
Flat setup, func SS                 -7.2 ps                 +6.2 ps
Flat hold, FF                       +3.0 ps                 +3.0 ps
Port registers to the top's mean,   -48.9 to +7.1 ps        -27.6 to +18.0 ps
SS
Same, FF                            -38.3 to +3.5 ps        -26.7 to +6.8 ps
Top placed cells                    37,253                  37,105
=================================== ======================= =======================

The first version, aimed at SS alone, gave -27.6 to +16.5 ps at SS and -29.5 to +6.8 ps at FF on a working
build (sign-off's slack check and flat timing only). The margins left are 2.4 ps at SS and 3.3 ps at FF.

Mutants
-------

r21's mutant check left four survivors of the partition's draw and eight of the top's (both draws unchanged,
since the RTL is frozen). The bench now catches six of them, all in the runs it had: ``full_regions`` puts two
one-word packets in the second queued burst, so that a queue entry shifted from the wrong place shows in the
header (the packer's ``entry_words`` and ``entry_packets`` shift mutants); it sends one-word packets up to the
payload right after each destination's slot, so that an open burst counts past sixteen packets (bit 4 of the
packer's packet count); and it fills every region to its last word from an oldest word spread over the
region, with an oversize packet dropped behind the fill (tag loads of the burst buffer on a wrong address or
without a write). ``registers`` reads the reset value of every eighth schedule entry of port 0. Coverage is
unchanged, and the bench's simulated time grew by 2%.

The six that survive can change no output of the block:

========= ====================================================== ===============================================
Draw      Mutant                                                 Why no output shows it
========= ====================================================== ===============================================
partition ``bag_packer.sv:69``, ``address == d R + R - 1``       Drawn inside destination 1's ``tail_next``,
          stuck at 0                                             where it compares with 99, the last word of
                                                                 region 3. Destination 1's tail stays in 25 to 49
                                                                 from reset on, so the compare is never true.
partition ``bag_ring_node.sv:101``, ``ring_reset`` stuck at 0    The request fields are used only after a fresh
          in ``capture | ring_reset``                            capture of a whole frame; a ring reset clears the
                                                                 state and the request flag, and a core reset of
                                                                 the specified minimum length outlasts the three
                                                                 ring cycles in which the ring side drops it
top       ``bag_sram_2p128x64.sv:13``, read enable stuck at 1    The macro's output only changes on a read, and
          on an unselected bank macro                            bank 1's data is taken only in the cycle after a
                                                                 read of that bank; data read during reset is
                                                                 masked by the framer's word valid
top       ``bag_ingress.sv:116``, ``words_left[7]`` stuck at 0   Bit 7 needs a length of 130 words or more, which
                                                                 is always oversize (the payload is at most 25
                                                                 words) and discarded on its first beat
top       ``bag_counters.sv:82``, clock gate enable stuck at 1   With the enable low the register loads its own
                                                                 value; the gate saves power only
top       ``bag_ring_node.sv:274``, ``send_index == 0``          ``out_first`` acts only with ring input valid,
          inverted (port 1)                                      and the internal ring carries no frame while port
                                                                 1 answers; at the partition, where the ring
                                                                 input is free, it would show, but it was not
                                                                 drawn there
========= ====================================================== ===============================================

These are arguments from the RTL, not proofs. The first, third, fourth and fifth follow from the logic alone;
the second holds for core resets of at least the specified minimum.

Closing run (r22)
-----------------

r22 is ``make signoff`` from a clean checkout of ``250a006``. It rebuilt both levels to the same layouts as
the working build, and took 135 minutes while the continuous-integration run of ``489f604`` shared the
machine.

============================ ========================================================================
Step                         Result
============================ ========================================================================
Partition sign-off           SIGNOFF PASS (28 passed), setup +14.1 ps, hold +6.7 ps, IR 0.41%
Top sign-off                 SIGNOFF OPEN (28 passed; open: ir), setup +6.1 ps, hold +3.0 ps, IR 2.65%
                             VDD and 2.63% VSS in the command's model; drc, lvs and levels pass
Flat timing                  pass in both modes at SS and FF; setup +6.2 ps, hold +3.0 ps; port
                             registers -27.6 to +18.0 ps at SS and -26.7 to +6.8 ps at FF
IR with the partitions       pass: 0.78% VDD, 0.80% VSS; 1.19% and 1.20% with the partition
spread (``ir_spread``)
IR sum over the levels       fail: 3.06% and 3.03% against 3%, from the command's top figures
Pin tables, memory remap     pass
Hand-off views and read-back pass; the top's view within 5.4 ps of sign-off and 4.1 ps of its netlist
Scan shift (53 chains),      pass
four-state, floorplans,
SLVT, withdrawn macro
Bad-input cases after        pass (3 of 3)
sign-off
============================ ========================================================================

The sign-off report's own lines for the partition::

    PASS  slack        36 of 36 items passed, 158 s
    PASS  lvs          7 of 7 items passed, 211 s
    PASS  drc          3 of 3 items passed, 579 s
    PASS  mutants      2 of 2 items passed, 1025 s
    PASS  ir           2 of 2 items passed, 1243 s
    figures: ... power_mw=99.402 period_ns=0.94118 setup_slack_ns=0.014077 hold_slack_ns=0.006661
    SIGNOFF PASS bag_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and for the top::

    PASS  slack        36 of 36 items passed, 288 s
    PASS  clocks       16 of 16 items passed, 5012 s
    OPEN  ir           0 of 2 items passed, 2587 s
            fail drop/VDD: 2.6513 % (at most 2.5), 18.6 mV at u_port2 (288.765, 80.804)
            fail drop/VSS: 2.6286 % (at most 2.5), 18.4 mV at u_port5 (438.075, 247.01)
    PASS  mutants      2 of 2 items passed, 2379 s
    PASS  drc          3 of 3 items passed, 4008 s
    figures: ... power_mw=802.66 period_ns=0.94118 setup_slack_ns=0.006118 hold_slack_ns=0.003029
    SIGNOFF OPEN bag_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt,
    faults, record

The top's ir rows were tried again in r22 and read as in r21. The command's voltage file gives the same
partition 8.5 mV in column 2, whose centre line lies 7 um from a VDD bump column, and 18.6 mV in column 1, 18
um from one (10.3 to 18.4 mV on VSS), so the figure follows where the line of nodes falls against the bumps,
not the grid over the partition. Not run: ``signoff run --release``, since the top is not signed off.
