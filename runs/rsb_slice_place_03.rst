Slice placement with 32 queues
==============================

This run took the committed slice RTL with ``QUEUES`` = 32 (RTL commit 08ea4c6) through synthesis, the
floorplan, scan insertion and global and detailed placement, and then through the checks that CI runs on
the slice: equivalence of the placed netlist with the RTL, early sign-off and the floorplan check. The
outline is derived by the floorplan script from the synthesized cell area, so the 32 queues moved it
without a change to any setting.

Results
-------

====================================== ======================= =======================
Figure                                 slice_place_02          slice_place_03
====================================== ======================= =======================
RTL commit                             caf6b07 (16 queues)     08ea4c6 (32 queues)
synthesized cells (macros included)    15,845                  21,077
flops                                  3,930                   4,622
leaf clock gates                       715                     718
cell area, macros aside                2,584 um2               3,108 um2
outline (die)                          134.46 x 85.59 um       135.54 x 92.34 um
utilization at the start               53.9%                   53.9%
utilization placed (scan, buffers)     58.3%                   58.4%
placed cells (taps aside)              17,409                  22,647
SLVT share of placed cells             6.4%                    6.4%
scan chains                            491 to 492 flops        577 to 578 flops
worst setup slack, placed              +47.9 ps                +50.7 ps
total negative slack                   0                       0
====================================== ======================= =======================

The die grew by 6.75 um in height and kept its width, which the five facing pairs of loop macros fix.
The worst placed path now ends at the fetch buffer's count (``u_dequeue.d3_local[7]`` to
``u_fetch_buffer.count[2]``, 1,122.6 ps against 1,173.3 ps required), and the next ends are the other
count bits, the fetch buffer's write pointer and the root clock gates' enables of the pipeline (+115 ps).

Equivalence of the placed netlist with the RTL passed with ``scan_en`` held low, early sign-off gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed, and the floorplan check
found no fault.

Stale netlist
-------------

The first attempt reused a netlist synthesized from the older RTL, because the netlist's rule compared
only file times and the old netlist was newer than the checked-out RTL. Equivalence caught it
(``fetch_data`` has another width in each design). The synthesis rule now also depends on a list of
the sources with their checksums, which changes whenever a source or the list does.
