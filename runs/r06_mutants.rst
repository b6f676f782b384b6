r06: mutant check and the tests it called for
=============================================

The first mutant check (``make function`` on commit 3731cd4) caught 22 of the 30 mutants drawn over all modules,
against a bar of 26, and passed the control draw. Most survivors sat in one partition instance (``u_port7``,
``u_port5``, ``u_counters3``) that the directed runs left idle, because their scenarios used ports 0 and 1:

::

    survivor 22 (all): rtl/bag_packer.sv:247: u_port7.u_packer.pop[0] stuck at 0 in 'push[d] | pop[d]'
    survivor 27 (all): rtl/bag_packer.sv:260: u_port7.u_packer.gen_dest[2].entry_words[7] stuck at 1
    survivor 12 (all): rtl/bag_counters.sv:91: bit 1 of 'pad_store ? write_value : pad_words' stuck at 1
    survivor 5 (all): rtl/bag_slot_timer.sv:123: '!realign' stuck at 1 in '!realign && run_end'

The bench's ``full_regions`` run now fills, seals and wraps every region of every port with its own payload and
padding, and reads every port's pad-word and early-close counters. ``ts_sync`` adds a pulse in the last cycle of a
slot that a realignment is finishing, and ``errors`` reaches every port. Neither the design nor the draw changed.

============================= ============ ===========
Draw                          Before       After
============================= ============ ===========
all modules (bar 26 of 30)    22           27
control logic (bar 14 of 20)  15           15
bench time (RTL, 12 runs)     27.5 s       29.7 s
============================= ============ ===========

Survivors left: a macro read enable stuck at 1 on an unselected bank (no output can show it), two tag-array load
faults that need one region to wrap with its oldest burst at a given word, a schedule entry's reset value that only
a register read of that entry would show, and four control mutants that we believe change no output but that are
not proved.
