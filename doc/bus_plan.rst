.. ===========================================================================
.. bus_plan.rst : long west-to-east buses, stations and layers
.. ===========================================================================

======================
Kauri-QM bus plan
======================

1. Scope
========

The core is 425.63 um long from west to east (run r04), so every bus that
spans more than 141.9 um is planned here. Positions are x coordinates from
the west edge of the core, as the floorplan script places the zones.

==================  ===============  ==========================================
Zone                x (um)           Contents
==================  ===============  ==========================================
Ports               0 to 37.8        command port registers, arbiter
Queue descriptors   37.8 to 141.0    four queue-descriptor macros, two link
                                     macros, group-configuration macro
Core logic          141.0 to 191.4   merge, commit, table, slot pool
Store               191.4 to 375.2   sixteen banks in four groups, station
                                     registers in each group's pin channel
East outputs        375.2 to 425.6   channel and response buffers, east port
                                     registers
==================  ===============  ==========================================

2. Buses
========

A station is a register whose place follows from the floorplan. East-west
segments are planned on M6, which runs over the macros (they block M1 to
M4), and north-south segments on M5 or M7. Repeaters stand in the gaps
between macro groups, which are 6 um wide and at most 47 um apart, so no
repeated segment is longer than 47 um. The buses are listed below with the
stage in which each is used.

=======================  ============  ===================  =========  ==========================
Bus                      Width         From, to             Length     Stations and stage
                                                            (um)
=======================  ============  ===================  =========  ==========================
Granted command          72 + control  arbiter to core      up to 150  none, used in stage 2
Bank read address        12 + valid    core to banks        up to 235  none, captured by the bank
                                                                       at the end of stage 4
Bank read word           64            banks to station     up to 25   station register at the
                                                                       end of stage 5
Station word to east     52            station to channel   up to 215  none, written into the east
                                       port registers                  port register at the end
                                                                       of stage 6
Next slot and length     28            station to commit    up to 215  none, used in stage 6
Bank write               12 + 64       core to write        up to 235  write buffer register in
                         + valid       buffer and banks                stage 7, bank write from it
Response                 32 + valid    core to response     up to 235  response register at the
                                       buffer                          end of stage 6, written at
                                                                       the end of stage 7
Channel and response     9             east outputs to      up to 425  one, the credit registers
credits                                arbiter                         of the arbiter
=======================  ============  ===================  =========  ==========================

The dequeue path uses none of the three spare cycles that the latency budget
allows, so the planned dequeue latency is 7 cycles, and the testbench
measures 7 on the RTL.

3. State of the plan
====================

The layers and repeater spacing above are the plan. The flow does not yet
assign the layers or place the repeaters, and the block has not been routed,
so no routed database has been checked against this plan. The project's
check of the routed database against this plan is not written yet.
