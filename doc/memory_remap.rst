Memory remap record
===================

Each port's 256 x 512 burst buffer was planned on four two-port 256x128 macros, macro ``j`` holding word bits
``128j+127`` to ``128j`` for all 256 addresses. That shape is withdrawn. The buffer now stands on sixteen
two-port ``fakeregfile_128x64`` macros in two banks of eight. Word address bit 7 selects the bank, bits 6:0 the
row, and macro ``k`` of a bank holds word bits ``64k+63`` to ``64k``.

So bit ``b`` of old macro ``j`` at address ``a`` is now bit ``(128j + b) mod 64`` of row ``a mod 128`` in
macro ``u_bank<a div 128>_macro<(128j + b) div 64>``. For example, bit 100 of old macro 2 at address 200 is bit
36 of row 72 in ``u_buffer/u_bank1_macro5/u_macro``.

The first table below gives every bit range and address range of one port. Its ``new_instance`` is the macro's
path in the RTL, and ``netlist_instance`` its name in the partition's final netlist, where the hierarchy is
flattened into one name with dots. The second table lists the 128 macros of the block under the names that the
sign-off and a flat timing session use. Each is the partition instance of the top's final netlist (``u_port0``
to ``u_port7``), a slash and the partition's own name, so the macro of the example in port 3 is
``u_port3/u_buffer.u_bank1_macro5.u_macro``.

Both tables are written by ``scripts/memory_remap.py`` (``make remap``) from the final netlists of the two
levels. ``make remap_check`` fails when a name in them is missing from a netlist, when a macro of a netlist is
missing from them, or when a partition does not hold 16 macros or the top does not hold eight partitions.

.. include:: memory_remap_table.rst

Read latency is unchanged: the address register drives all sixteen macros, and the data of the addressed bank
is selected after the macros by a registered copy of address bit 7, in front of the read-data register. The
write mask is tied to all ones, since every write is a whole word. No 256x128 macro appears in any netlist or
floorplan of the project, which ``scripts/check_withdrawn_macro.py`` checks in CI.
