Shangqiu-BAG design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and who had only the requirements
and the plan. Each worked concrete cases through the plan, and only faults shown by a failing case were kept. A
second round of cases was raised later against the plan and checked against the design as built. The table
keeps each fault, its fix and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

===== ======== ========================================================== ================================================== ==================================
ID    Severity Failing case                                               Fix                                                Covered by
===== ======== ========================================================== ================================================== ==================================
R1    serious  27-word packet at 25-word regions never fits, port stops   Payload limited to half a region up to a region;   bench ``errors``
                                                                          longer packets are oversize errors, dropped
R2    serious  Second early seal while the first burst waits stops every  Three sealed-burst descriptors per destination    bench ``full_regions``
               destination with room left
R3    serious  Throughput figure reads low under head-of-line blocking    Workload within drain capacity; figure counts      bench ``workload``,
                                                                          ingress cycles with tvalid and egress frames       ``FIGURE port_gbps``
R4    serious  Beats accepted while the partition is in reset are wiped   ``tready`` ANDed with the local reset; reset        bench ``reset_core``
                                                                          contract for sources
R5    serious  Short ring reset pulse never sampled                       Each minimum derived from its own clock            bench ``reset_min``
R6    serious  ``scan_en`` constant in every mode; gated registers        ``scan_en`` 0 in func, free in shift               early and full timing runs
               untimed in shift
R7    serious  Gated pointers keep power-up values through reset          Gate enables ORed with the local reset             bench ``reset_min``, four-state
                                                                                                                             simulation
R8    serious  Mid-slot ``ts_sync`` collides two frames on the egress     Realignment at the end of the current slot         bench ``ts_sync``
R9    serious  Four core chains cannot hold 6,100 to 7,000 flops          Five core and one ring chain per partition         floorplan and scan check
R10   serious  IR split of 1% and 2% fails                                0.5% partition, 2.5% top, bump array               sign-off ir check (not yet run)
R11   minor    ``tkeep`` against ``length`` breaks the CRC definition     Mismatch is a length error, bytes zeroed           bench ``errors``
R12   minor    Out-of-range schedule destination reads another region     Rejected by the ring, idle in the framer           bench ``registers``
R13   minor    Partition area too small for the cells                     Partition re-derived from the first synthesis      first synthesis and floorplan
R14   minor    Stage budget used a typical clock-to-output                About 740 ps a stage at SS                         placed timing
R15   minor    Early macro clock too small at FF                          At least 40 ps early at FF                         hold at FF (not yet run)
R16   minor    No taps in the 6 um macro channels                         Own tap step in every row segment                  early tap rule on the placed partition
R17   minor    Top larger than planned                                    Sizes recorded at first synthesis                  first synthesis run record
===== ======== ========================================================== ================================================== ==================================

Second review
-------------

===== ======== ========================================================== ================================================== ==================================
ID    Severity Failing case                                               Fix or reason                                      Covered by
===== ======== ========================================================== ================================================== ==================================
S1    serious  A timer one cycle early against ``ts_sync`` realigns a     Phase count restarted by every ``ts_sync``; the    bench ``ts_sync``
               whole slot late, for ever                                  running count joins it after its own slot
S2    serious  Bad packets seal bursts and leave nothing, so a fourth     A full queue holds back a packet that needs a      bench ``errors``
               descriptor arrives at a full queue                         seal, as a full region does
S3    serious  Core reset during a ring read returns cleared data with    Ring side waits three ring cycles after the        bench ``reset_min``
               good status                                                capture and checks the synchronized core reset
S4    serious  After a core reset in mid-packet, the rest of the packet   Reset contract: the source is reset with the      bench ``reset_core``
               is read as a new packet                                    block and starts with a first beat
S5    serious  Port budgets omit the clock insertion delay                Budgets count from the mean arrival at the port    top constraints, flat timing
                                                                          registers; insertion limit derived                (not yet run)
===== ======== ========================================================== ================================================== ==================================
