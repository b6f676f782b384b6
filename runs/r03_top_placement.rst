r03: first placement of the top, and the spine pipeline
=======================================================

The first placement of ``bag_top`` (commit f0b7b2c RTL, stand-in views of the partition) missed the target of
-47 ps by far:

::

    worst slack max -105.6
    tns max -4265.7
    worst slack min 34.5

======================================================= ========= =====================================
Paths                                                   Slack     Cause
======================================================= ========= =====================================
ring access and announce to the column counters         -106      decode, write mux and 32-bit
                                                                  increment in one cycle, 390 um away
announce to the column slot registers                   -81       64-entry schedule read, then 380 um
register read data                                      -55       read mux through schedule and counters
guard register to slot start                            -5        adder and compare in one cycle
======================================================= ========= =====================================

All four come from the RTL, so we fixed them there (commit 322c5b3): counter commands and data are registered at
each column, register reads take five registered steps, the schedule entry is read in the cycle before the
announce through a registered select, and the slot-length sums are registers. The pins are unchanged except for
the cycle in which a schedule write stops being seen by the next slot, which the interface now states.

=================================== ========== =========
Path                                Before     After
=================================== ========== =========
counters                            -105.6     +54.9
column slot registers               -80.6      +272.4
register read data                  -55.2      +427.4
slot start                          -5.1       +571.4
=================================== ========== =========

The top's own cells rose from 14,275 to 15,101 at synthesis and its registers from 3,438 to 4,320. Placed WNS
with the same stand-in views went to -78.1 ps, all of it on scan pin paths (r05).
