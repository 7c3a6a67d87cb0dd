Slice placement on the full RTL
===============================

The first runs of the full slice RTL through global and detailed placement fixed the slice outline and
showed that the plan's floorplan holds its cells. The outline is derived by the floorplan script from the
register file's LEF and the cell area of the synthesized netlist: the width holds five facing pairs of
loop macros around 9.72 um channels, and the height brings cells and macros to 54% of the core. Timing is
read at the slow corner (SS, 0.63 V, 100 C) with ideal clocks and wires estimated from the placement.

Results
-------

====================================== ======================= =======================
Figure                                 slice_place_01          slice_place_02
====================================== ======================= =======================
RTL commit                             cc2f7e5                 caf6b07
synthesized cells (macros included)    15,678                  15,845
flops                                  3,889                   3,930
leaf clock gates                       704                     715
cell area, macros aside                2,562 um2               2,584 um2
register files                         12 (3,371 um2 by LEF)   12
outline (die)                          134.46 x 85.32 um       134.46 x 85.59 um
utilization at the start               53.9%                   53.9%
utilization placed (scan, buffers)     58.2%                   58.3%
scan chains                            486 to 487 flops        491 to 492 flops
worst setup slack, placed              +57.9 ps                +47.9 ps
total negative slack                   0                       0
====================================== ======================= =======================

Synthesis uses LVT for flops and clock gates and gives 1.7% of the cells in SLVT; after placement
repair the placed netlist holds 17,409 cells, 6.4% of them SLVT, against the limit of 32%.

The worst path of slice_place_02 runs from ``u_free_list.candidate[7]`` to ``u_free_list.candidate[0]``
through 27 cells of the free node search (1,125 ps of arrival against 1,173 ps required). The next ends
are the other candidate bits (+132 ps and more), the scheduler's credit counters (+163 ps) and the fetch
buffer's count (+165 ps). The bitmap banks' mask and data pins and the entry macros' read enables meet with
more than 100 ps to spare.

Checks seen failing
-------------------

Each gate of the flow was run once on a bad input and failed as it should:

* The floorplan check, on a copy of the placed DEF with ``u_bitmap.u_bank1`` turned from R0 to MY:
  ``u_bitmap.u_bank0 and u_bitmap.u_bank1 face away from their channel (MY, MY)``, exit 1.
* The placed-design gate, on a copy of the constraints that also names a port ``fetch_credit``:
  ``get_ports fetch_credit matches nothing``, exit 1. A first version of the gate checked only whether a
  query found anything and passed this copy, so each pattern is now checked alone.
* The placed-design gate, on a copy of the constraints without the input delay of ``fetch_ready``:
  ``input fetch_ready starts no constrained path``, exit 1. Its register's other paths kept every end
  constrained, so the gate also checks that each input starts a constrained path.
* The floorplan check on the skeleton RTL, whose 129 um2 of cells left the core at 37%:
  ``starting utilization 37.0%, planned 54%``, exit 1.

Not checked here: hold (no clock tree yet), routing congestion and the power grid's drop.
