r12: slot latency on the RTL and the final netlists
===================================================

The specification bounds the time from slot start at the top to the first payload word at a port's output to 9
core cycles (the locked goal ``bench_max_slot_latency``). The drain pipeline of the specification, section Drain
pipeline, gives 8. Cycle 0 is the cycle in which the top's slot-start register is high, and each later cycle
adds one register:

===== ============================================================== =========================================
Cycle Register holding the slot or its first word                    RTL
===== ============================================================== =========================================
0     slot-start register of the timer                               ``bag_slot_timer.slot_start``
1     column register in the spine                                   ``bag_slot_bcast.slot_start``
2     partition input register, oldest sealed burst taken            ``bag_port.start``, packer ``pop``
3     read-address register                                          ``bag_framer.read_address``
4     macro output and registered bank select                        ``bag_framer.macro_valid``
5     read-data register after the bank steering                     ``bag_framer.word_valid``
6     first data delay stage, CRC stage 1                            ``bag_framer.delay1_data``
7     second data delay stage, CRC stage 2, header word on the pins  ``bag_framer.delay2_data``, ``eg_sob``
8     first payload word in the egress register and on the pins      ``bag_framer.eg_data``
===== ============================================================== =========================================

The first payload word is therefore on the pins in cycle 8, one cycle inside the bound, as the interface states
(section Drain timing: header in ``s+7``, payload word ``k`` in ``s+8+k``).

The bench measures the same count on every frame of every port. It derives each slot start from the ``ts_sync``
pulses it drives and the timer registers it wrote, by the interface's rules (section Slot timing), not from the
design, and prints ``FIGURE slot_latency`` as the largest count from that start to the cycle in which the frame's
first payload word is on the pins. A timer that started a slot late, or a drain that took a cycle more, would
show here as well as in the cycle-by-cycle comparison with the reference model.

Runs
----

All on commit ``6573125`` (the RTL, bench and model are unchanged since ``caf9810``), pinned to two cores:

::

    signoff run signoff/bag_top.toml --only lock,design,bench --out build/h_integ/rtl_bench
    signoff run signoff/bag_port.toml --only lock,design,bench --out build/h_integ/rtl_bench_port
    signoff run signoff/bag_port.toml --only gatesim --out build/h_integ/gatesim_port
    signoff run signoff/bag_top.toml --only gatesim --out build/h_integ/gatesim_top

The gate-level runs read the synthesized and final netlists in ``build/bag_port`` and ``build/bag_top``, which
the sign-off command exported when its run started (15:45 on 2026-12-23):

============ ============================ ======================= ===================================
Level        Final DEF                    Made, run, sources      SHA-256 of the DEF read
============ ============================ ======================= ===================================
``bag_port`` ``build/bag_port/final.def`` 09:51, r08, ``f8fab3a`` ``d0de4e14...``, the one r08 judged
``bag_top``  ``build/bag_top/final.def``  10:25, r09, ``a33cee1`` ``170fe79d...``, the one r09 judged
============ ============================ ======================= ===================================

The partition's layout was rebuilt at 15:54, while its run was going on. The run had already exported and
flattened the old netlist (``build/h_integ/gatesim_port/layout/final.def``), so the figures below are on r08's
partition, but the run's ``report.json`` lists the new DEF's sum, because the command takes the sums at the end.
The new partition is not covered here.

Results
-------

Every run printed a slot latency of 8 on the RTL and on every netlist, from every start. Each gate-level column
stands for eight simulations (the synthesized and the final netlist, each from three random starts and all ones),
and every one printed the same count of frames as the RTL, all of them measured. At the top the partitions are
simulated as RTL, and in the partition's run all eight partition instances are the partition's netlist. ``L``,
``G`` and ``Wn`` are the schedule length, guard and window that the run programs.

==================== ================ ======================================= ============= === ========= ===
Run, seed            L, G, Wn         ``ts_sync``                             Frames        RTL Partition Top
==================== ================ ======================================= ============= === ========= ===
``workload``, 1      10, 6, 27        agreeing                                5,152         8   8         8
``reset_core``, 2    1, 8, 40         agreeing, restarted after each reset    329           8   8         8
``reset_ring``, 3    1, 8, 40         agreeing                                946           8   8         8
``reset_min``, 4     1, 8, 40         agreeing, restarted after each reset    528           8   8         8
``errors``, 5        10, 8, 40        agreeing                                98            8   8         8
``registers``, 6     1, 8, 40         agreeing                                69            8   8         8
``full_regions``, 7  10, 8, 27        agreeing                                2,133         8   8         8
``ts_sync``, 8       4, 8, 40         one cycle early and one late, mid-slot, 705           8   8         8
                     then 1, 8, 40    in the guard, at a slot's end, twice in
                                      a slot, while realigning
``schedule``, 9      1, 2, 27         agreeing, then ignored while stopped,   419           8   8         8
                     then 64, 8, 27   then a lone first pulse
                     then 1, 8, 1,500
``random``, 10 to 12 3 or 4, 2 to 16, agreeing                                311, 333, 299 8   8         8
                     27 to 60 (drawn)
==================== ================ ======================================= ============= === ========= ===

From the reports:

::

    build/h_integ/rtl_bench:      PASS  bench        16 of 16 items passed, 119 s
                                  figures: bench_port_gbps=544 bench_payload_gbps=1092 ... bench_slot_latency=8
                                  report.json: bench_min_slot_latency 8.0, bench_max_slot_latency 8.0
    build/h_integ/rtl_bench_port: PASS  bench        16 of 16 items passed, 88 s
                                  figures: ... bench_slot_latency=8
    build/h_integ/gatesim_port:   PASS  gatesim      24 of 24 items passed, 1617 s
    build/h_integ/gatesim_top:    PASS  gatesim      24 of 24 items passed, 1246 s

and from a final netlist's log (partition, ``ts_sync``, random start 2):

::

    FIGURE slot_latency 8
    run ts_sync seed 8: 18247 core cycles, 705 frames, 705 measured, longest ring access 12 cycles
    BENCH PASS

The gate-level check reports no figures of its own, so its counts were read from the 192 run logs under
``build/h_integ/gatesim_port/gatesim`` and ``build/h_integ/gatesim_top/gatesim``.

Worst case and what was not driven
----------------------------------

The count is fixed by the pipeline and does not depend on the schedule, but the bench still drives the cases
where the timer could start a slot early or late. It drives schedules of 1, 4, 10 and 64 entries and, in the
``random`` runs, of 3 or 4 entries, with guards from the shortest (2 cycles) to 16 and windows from the shortest
(27 cycles) to 1,500. ``ts_sync`` arrives early and late against the running timer only in the ``ts_sync`` run,
at 4 entries with a guard of 8: as a periodic pulse one cycle slower and then one cycle faster than the timer,
and as single disagreeing pulses in the middle of a slot, in the guard, twice in one slot, in two consecutive
cycles and while a realignment finishes or waits. At one entry it adds a pulse at a slot's end, a mid-slot
pulse and one at the end of a realigning slot. No frame of the run, before or after these realignments, took
more than 8.

Not driven: early or late ``ts_sync`` with 10 or 64 entries, or with the shortest guard of 2 cycles, and
schedule lengths other than 1, 3, 4, 10 and 64. The ``random`` runs do not print which of 3 or 4 entries they
drew. Every run that the bench has was run on the RTL and on both levels' netlists, so nothing else was left
out. The drain path's timing is the sign-off runs' (r08, r09), not this record's.

Closing run
-----------

The whole sign-off of both levels in r16 (``make signoff`` from a clean checkout of ``f26f365``) ran the bench
on the RTL and the gate-level check on the synthesized and final netlists of both levels: 12 tests from three
random starts and from all ones, 192 netlist runs. Every one passed and printed ``FIGURE slot_latency 8``, and
``bench_max_slot_latency`` was 8 on the RTL at both levels.
