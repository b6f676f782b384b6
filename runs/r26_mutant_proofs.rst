r26: proofs for two surviving mutants
=====================================

r22's record lists six mutants that survive the sign-off mutant check (four of the top's draw, two of the
partition's) and argues for each that it changes no output of the block. The sign-off command replaces a
survivor only when its own proof settles it within about a minute, which it did not do for these on a design
of this size. r26 proves two of the six with a check of the project's own, ``make mutant_proofs``
(``scripts/mutant_proofs.py``), at commit ``0c439ed``. Neither the design nor the draw changed. The other four
stay argued and not proved.

How each is proved
------------------

``counters_pad_gate`` (top's control draw, ``rtl/bag_counters.sv:82``, ``'pad_event_q || pad_store'`` stuck at 1
in the enable of ``u_pad_gate``). The mutant is written into a copy of the counters' module. The equivalence
tool proves the mutant's synthesized netlist equal to the mutant and to the unchanged module, each after two
clock edges of reset with every other input free, ``scan_en`` included (``tools/mutant_equivalence.sh``). With
the enable low the register's next value is its own, so the gate only saves power.

``packer_tail_wrap`` (partition's draw, ``rtl/bag_packer.sv:69``, ``address == d * R + R - 1`` stuck at 0 for
d = 3 inside destination 1's ``tail_next``). The compare can change destination 1's next tail only where
``tail[1]`` is 99, the last word of region 3. The invariant "``tail[1]`` lies in region 1 (25 to 49) from the
first clock edge with the reset high" is added as an assertion to a copy of the packer and proved on the whole
unchanged partition with SymbiYosys (``abc pdr``, clocks free running, every input free, each SRAM macro
returning any data in any cycle, the kit's clock gate as its latch model). In every reachable state the mutant
and the design then take the same next state and give the same outputs, so no input sequence tells them
apart. The packer's simulation assertions, which the formal front end does not read, are left out of the
proof's copy; they hold no logic.

The equivalence tool was tried first on the packer's survivor (``tools/logs/mutant_proofs.txt``). With the
packer alone, whose destination select is then free instead of one-hot or empty, it found a difference; with
the ingress's decoder in front of the packer it gave no answer in 600 s, and on the whole partition none in
850 s. The invariant proof stands in for it there.

Figures
-------

``make mutant_proofs`` at ``0c439ed`` with ``TOOL_CORES=10-13``, beside a sign-off run on other cores, and the
same check on its bad inputs (``make mutant_proofs_on``), which the self-test runs:

======================================================= ============= ============ ========
Case                                                    Kind          Result       Time
======================================================= ============= ============ ========
``counters_pad_gate``                                   equivalence   proved       4 s
``packer_tail_wrap``                                    invariant     proved       139 s
bad input: the pad gate's enable stuck at 0 instead     equivalence   refused      4 s
(pad events lost)                                                     (not equal)
bad input: the invariant that ``tail[1]`` stays at 25   invariant     refused      29 s
                                                                      (fails)
======================================================= ============= ============ ========

The check fails on anything but a pass of each proof: a difference, no answer, a time-out (20 minutes a case),
a crash or a missing tool.

What stays open
---------------

Four survivors remain argued as in r22's record and not proved:

- the top's ``rtl/bag_sram_2p128x64.sv:13``, read enable stuck at 1 on an unselected bank macro: a proof needs
  the macro's contents, which the free macro model of the invariant proof drops;
- the top's ``rtl/bag_ingress.sv:116``, ``words_left[7]`` stuck at 0: the difference reaches the packer and its
  write tag on the beats of an oversize packet, and is masked there by the packer's drop and by the buffer's
  write enable; that needs a proof across the ingress, packer and buffer with two copies of the state, which
  was not attempted;
- the partition's ``rtl/bag_ring_node.sv:101``, ``ring_reset`` stuck at 0 in ``capture | ring_reset``: the
  argument holds only for core resets of the specified minimum length, which a proof would have to assume. A
  first attempt, two copies of the ring node (design and mutant) from a start of zeros with every input free
  (SymbiYosys, not committed), found a difference after eight steps through inputs that the block never gives:
  a port number that changes between clock edges, ``scan_en`` rising in the functional mode, no ring reset at
  power-up, and resets shorter than their minimum lengths. A proof needs the block's real inputs there, with
  the minimum reset lengths, as assumptions, which were not written;
- the top's ``rtl/bag_ring_node.sv:274``, ``send_index == 0`` inverted in port 1's ``out_first``: it would show
  at the partition, where the ring input is free, and is hidden only by the internal ring's traffic at the top,
  so a proof needs the whole top.
