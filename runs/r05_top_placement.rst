r05: placement of both levels at NUM_DEST = 10
==============================================

Commit 3731cd4, ``make bag_port_place bag_port_views bag_top_place``, 8 threads. The partition's views were
written from its placement, one corner per session, from its constraints without driving cells.

The partition (r04) placed at 54.2% with WNS -33.3 ps and TNS -66.7 ps. Both failing endpoints are the
``tkeep`` check flags of the input buffer, from ``ig_tuser`` against the partition's 550 ps ingress budget. The
ten-destination seal loop still meets.

The top placed at 75% of its own core area outside the partitions, with WNS -33.0 ps:

::

    u_port6/scan_in[2]   from scan_in[43]   -33.0
    u_port7/scan_in[1]   from scan_in[48]   -32.2
    scan_out[48]         from u_port7       -17.1

These are the functional-mode budgets of scan pins to column 3, 480 um from the west edge: 30% of the period
at the top's pins plus the partition's own 30% leave nothing for the wire. The top's own register paths all meet.
Both levels are inside the target of -47 ps (5% of the period).

The top's own cells are 15,099 at synthesis, and the port buffers that layout adds bring them to 24,179, 51% over
the planned 16,000. The plan counted about 9,000 port buffers, which we confirm, but not the spine pipeline
registers that r03 added, nor the one-per-flop inverters that the scan twin's inverted output needs.

Open: the scan pin budgets, the partition's ``tkeep`` check, hold, clock trees.
