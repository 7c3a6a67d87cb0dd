Top clock tree, routing and first sign-off
==========================================

These runs took the top from the synthesized netlist of RTL 2d40691 through placement, the clock tree,
routing on M2 to M7, fill and the GDS with the slice's GDS merged, on the slice's hand-off views of
commit 402d816. Each was judged by sign-off on the extracted layout at SS, TT and FF in both modes. The
slices are timed by their Liberty views, so paths inside them are left out and figures that rest on the
views are estimates until the top is timed flat.

Clock tree
----------

The tree builder builds the register trees of ``core_clk`` and ``hclk`` with the slices' clock pins and the
eight ``wake`` flops taken off the net. A trunk of BUFx12f buffers then runs along the middle of the spine
from the clock pin on the west edge to one buffer at each slice column, and each column buffer drives a
BUFx6f tap beside the clock pins of its north and south slice. Each tap clocks its slice and the ``wake``
flop of that slice's port, which stands beside the tap. The register tree is delayed at its root, and each
tap gets BUFx4f delay buffers ahead of it, until every slice is clocked at the tap's arrival plus its
insertion delay (238.9 ps at SS, the mean of the shortest and longest clock paths in its slow view) within
one buffer of the mean arrival at the top's registers.

================================== =======================
Figure (SS, estimated wires)       acrux_rsb_route_04
================================== =======================
mean register arrival, core_clk    545 ps
delay buffers at the root          5
delay buffers at the taps          11, 7, 3, 0 (west to east)
slices against the registers       -1.5 to +4.0 ps
hclk arrival at its registers      200 ps (sign-off, SS)
================================== =======================

The constraints are read again after the tree, so that the port budgets count from its mean arrival, and
timing is repaired at the slow and the fast corner together.

Global routing
--------------

The first run (acrux_rsb_route_01) stopped in global routing with 10,738 tracks of overflow on 7,075
edges, all horizontal. Binned by position, 9,250 of them lay within 10 um of x = 35 um and x = 567 um,
the inner edges of the regions that held the ingress at the west end and the fetch merge at the east end.
The global placer had pulled their registers toward the slice ports, and legalization pressed them into a
wall along each region's edge (711 and 740 cells in those 5 um columns, against about 300 elsewhere).
Regions of 50 um and 80 um moved the walls and overflowed by 10,672 and 13,497 tracks. Without the two end
regions the overflow fell to 83 tracks, all beside free tracks, and the router finished with no violation.
Only the register block and the reset synchronizers keep a region, and that region is removed before the
tree, since the tree's and the repair's buffers join no group.

Sign-off findings and fixes
---------------------------

The first whole run without drc (acrux_rsb_route_02) failed on these layout and timing items:

* rtl, structure and crossings could not read the netlist at first: ``Cannot add cell `\clock_tap_0'
  because a signal with the same name was already created``. The trunk's nets now carry a ``_net``
  suffix.
* placement: ``check_placement: region placement (720): hold17260, hold17261 and 718 more``, hold buffers
  that landed in the register block's region. Fixed by removing the region before the tree.
* parasitics: ``26 of 42058 loaded nets have no or partial parasitics``, the nets at the scan output
  buffers, whose names held brackets; power and ir stopped on the same names. Fixed in the stitch script.
* clocks: ``slew/func/TT: 89.469 ps (at most 60), u_port7.wake_q$_SDFF_PP1_/CLK``, the wake flop was placed
  far from its tap. The flop now stands beside it.
* slack, shift mode: ``-1.9672 ns, hresetn to u_regs.weight_q[126]$_DFFE_PP_/D``. In this mode the test
  mode takes the bus reset past its synchronizer to the core registers' resets, so the 2.0 ns input delay
  met the crossing bound of 1.25 ns. The bound now starts at the ``hclk`` registers, and the reset pin is
  timed at the shift period.
* slack, hold at FF after those fixes: ``-0.004752 ns, scan_in[6] to u_port1.event_count_q[6]$_DFFE_PP_/SI``.
  The flow's estimate had 15 ps there. Hold is now repaired to 25 ps, which took 5,821 hold buffers
  against 1,326.

One item stays open in the functional mode: ``setup/func/SS: -0.085575 ns, hresetn to
u_reset.u_bus_reset_sync.first_stage$_DFF_P_/D``. The input delay of 1.0 ns counts from the mean ``hclk``
arrival at its registers (200 ps at SS after the tree), while the crossing bound of 1.25 ns ignores the
clock latency and counts from the clock's source, so the 70 ps from the pin to the synchronizer have 1.25 -
1.0 - 0.200 - 0.036 (setup) = 14 ps of budget. Before the tree the same path had +48 ps with ideal clocks.
No placement meets it, since the clock latency alone exceeds the room. The fix lies in the plan's
budgets or in the RTL (the core synchronizer fed from an ``hclk`` register in place of the pin).

Results
-------

======================== ============= ============= ============= =============
Figure                   route_01      route_02      route_03      route_04
======================== ============= ============= ============= =============
flow commit              80e03a6       2c28317       66abb1d       9010eb1
stage reached            global route  GDS           GDS           GDS
overflow (tracks)        10,738        83            17            23
router violations        not routed    0             0             0
setup, func SS           -138 ps (est) -109.2 ps     -85.6 ps      -84.5 ps
setup, shift SS                        -1967 ps      met           +1026 ps
hold (worst corner)      +15 ps (est)  +5.6 ps (FF)  -4.8 ps (FF)  +8.8 ps (FF)
cell area                              6,105 um2     6,174 um2     6,449 um2
placed cells                           41,304                      45,716
clock slew (TT)                        89.5 ps       met           25.5 ps
power on the virus                     not run       not run       10.6 mW (est)
static drop                            not run       not run       0.44% (est)
======================== ============= ============= ============= =============

The power and the drop of route_04 count the top's own cells alone. The slices count with their own
runs' power, and the slice's run has no power figure yet, so both are estimates far below the full chip's.
The core clock reaches the top's registers at a mean of 497 ps at SS (294 ps at FF), with 245 ps between
the earliest and latest register.

Sign-off of route_04
--------------------

A whole run without drc on route_02 failed design once, because the design description did not list the
slice among its macros (it now does), and passed lock, design's other items, bench (16 of 16 runs), coverage,
size, equiv, rtl, structure, crossings, grid, routing, macros, corners, electrical, sdc, constrained,
exceptions, rebuilt and goals (``bench_nack_gfps`` 2.4). The layout and timing checks were then run again
on route_03 and route_04 with ``--only``. On route_04 everything passes but these, each listed as pending:

======================== ====================================================================
Item                     Cause
======================== ====================================================================
slack setup/func/SS      the bus reset's budget into its core synchronizer, as above
lvs wells                1,976 n-wells inside the slices reported without a tap, while the
                         slice's own run passes on the same GDS; not found yet
gatesim                  fetch ports valid from a random start before the core reset acts
mutants                  66.7% and 55% caught, against 85% and 70%
levels                   the slice has no passing run of its own
record                   no row of the top in the record yet
drc                      not finished: 24 of 276 windows in six minutes on eight threads
======================== ====================================================================

In the first 24 windows of route_04 the deck marked, besides the rules that the slice's own run shows as
stock, 7,182 V7.M8.AUX.2 and 1,368 V6.M7.AUX.2 markers. These rules want each via cut as wide as the
strap it joins, and the power grid's M6 to M8 via arrays have narrower cuts. They point at the grid's via
definitions above M6, which were not changed here.

Not run here: flat timing across the slices, and the drc deck on route_02 and route_03, whose runs were
stopped once the layout changed.
