r13: the rebanked design against the reference model, on the RTL and both final netlists
========================================================================================

The rebanked design must match the reference model cycle for cycle. The top-level testbench runs the reference
model beside the block and, from core cycle 4 on, compares every port's ``tready`` and every egress output
(``eg<p>_valid``, ``sob``, ``eob``, ``eop``, ``mty`` and ``data``) with the model's in every cycle, with an
unknown bit counting as a mismatch. Ring responses are compared with the model's register access, and forwarded
frames with the interface's two-cycle forwarding. A run passes only with no mismatch, and its last line is then
``BENCH PASS``. The bench has twelve runs, named by their ``+test`` and ``+seed`` arguments. Every netlist below
holds the rebanked burst buffer, sixteen 128x64 macros in two banks per port.

How the runs start
------------------

The sign-off command runs the bench in the simulator as ``signoff help function`` describes. On the RTL each run
starts from zeros, except ``reset_min``, which asks for a random two-state start of its own (seed 4). The
gate-level check (``gatesim``) runs every test on the synthesized and on the final netlist, each from three
random two-state starts (seeds 1, 2 and 3) and from all ones, which also fill the macros and the bench's own
uninitialised variables. Every run begins with both resets held for exactly their minimum lengths from power-up,
and the comparison starts in core cycle 4, when the core reset has acted. At the top the partitions are
simulated as RTL, and in the partition's run all eight partition instances of the bench's top are the
partition's netlist, so between them the two runs put every netlist of the design under the bench.

Runs
----

All on commit ``6573125``, whose RTL, bench and model are those of ``caf9810``, pinned to two cores. The RTL runs
and the gate-level runs are the ones of run r12:

::

    signoff run signoff/bag_top.toml --only lock,design,bench --out build/h_integ/rtl_bench
    signoff run signoff/bag_port.toml --only lock,design,bench --out build/h_integ/rtl_bench_port
    signoff run signoff/bag_port.toml --only gatesim --out build/h_integ/gatesim_port
    signoff run signoff/bag_top.toml --only gatesim --out build/h_integ/gatesim_top

The netlists are the synthesized netlists and final DEFs of r08 (partition, SHA-256 ``d0de4e14...``, made at
09:51) and r09 (top, ``170fe79d...``, 10:25). The partition's layout was rebuilt at 15:54, after its run had read
the old DEF, so the new partition is not covered here (see r12).

Results
-------

Every test passed on the RTL in both configurations and on all four netlists from all four starts: 24 runs on
the RTL and 192 at gate level, with no mismatch against the model. "4 of 4" counts the starts (random seeds 1, 2
and 3, and all ones) that passed.

================ ==== ================== =============== ================ ========= ==========
Test             Seed RTL (both configs) Partition final Partition synth. Top final Top synth.
================ ==== ================== =============== ================ ========= ==========
``workload``     1    pass from zeros    4 of 4          4 of 4           4 of 4    4 of 4
``reset_core``   2    pass from zeros    4 of 4          4 of 4           4 of 4    4 of 4
``reset_ring``   3    pass from zeros    4 of 4          4 of 4           4 of 4    4 of 4
``reset_min``    4    pass from random   4 of 4          4 of 4           4 of 4    4 of 4
``errors``       5    pass from zeros    4 of 4          4 of 4           4 of 4    4 of 4
``registers``    6    pass from zeros    4 of 4          4 of 4           4 of 4    4 of 4
``full_regions`` 7    pass from zeros    4 of 4          4 of 4           4 of 4    4 of 4
``ts_sync``      8    pass from zeros    4 of 4          4 of 4           4 of 4    4 of 4
``schedule``     9    pass from zeros    4 of 4          4 of 4           4 of 4    4 of 4
``random``       10   pass from zeros    4 of 4          4 of 4           4 of 4    4 of 4
``random``       11   pass from zeros    4 of 4          4 of 4           4 of 4    4 of 4
``random``       12   pass from zeros    4 of 4          4 of 4           4 of 4    4 of 4
================ ==== ================== =============== ================ ========= ==========

From the reports:

::

    build/h_integ/rtl_bench:       PASS  bench        16 of 16 items passed, 119 s
    build/h_integ/rtl_bench_port:  PASS  bench        16 of 16 items passed, 88 s
    build/h_integ/gatesim_port:    PASS  gatesim      24 of 24 items passed, 1617 s
                                   final/test=workload,seed=1  passes from seed1, seed2, seed3, ones
    build/h_integ/gatesim_top:     PASS  gatesim      24 of 24 items passed, 1246 s
                                   final/test=random,seed=12   passes from seed1, seed2, seed3, ones

The ``reset_min`` run carries its own random-start arguments (seed 4), and at gate level the check's start
arguments follow them on the command line (the ``.cmd`` file beside each log repeats a run). Every test runs at
gate level, so none is left out. The comparison covers the core-domain outputs in every cycle and the ring
outputs frame by frame. The simulations have no cell delays, so they say nothing about timing, which the
sign-off runs of r08 and r09 judge. The new partition of 15:54 and the top that will be built on it have not been
simulated yet.

Closing run
-----------

In r16 (``make signoff`` from a clean checkout of ``f26f365``), the bench passed 16 of 16 items on the RTL and
the gate-level check 24 of 24 at each level: the 12 tests on the synthesized and the final netlist of each
level, each from three random starts (``seed1`` to ``seed3``) and from all ones, 192 runs that all matched the
reference model. These netlists are the closing layouts, so the note above on the partition of 15:54 no longer
applies.
