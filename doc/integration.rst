Acrux-RSB integration notes
===========================

Acrux-RSB is delivered as the hardened top ``acrux_rsb``, a block of 602.64 x 229.5 um that contains
eight placed copies of the hardened slice ``rsb_slice``. A chip integrates the top as one macro. The
behaviour at its ports and registers is given in the Acrux-RSB interface specification, and its
floorplan, clocking and power grid in the Acrux-RSB design specification. The figures in these notes
come from run final_5248c3b, the clean ``make signoff`` of release 1.2 (commit 5248c3b) with the ECO of
release 1.1's change on the same build, unless a row names another run. The block that a chip takes is
that ECO layout (``build/eco/saturating_counters/views``). Which checks pass at which commit is kept in
the repository's README.

Pins
----

Signal pins sit on three edges of the block. The data lanes and ``core_clk`` are on the west edge and
the fetch ports on the east edge, both on M4 at a pitch of 0.096 um and centred on the spine. The
AHB-Lite port, ``hclk``, ``hresetn`` and the test pins are on the north edge on M5 at a pitch of
0.048 um, above the channel between ``u_slice1`` and ``u_slice2``. Signals use M1 to M7 inside the
block, and M8 and M9 carry power only.

=============== ================================================ ===== ===== ======================= ========== =========
interface       pins                                             side  layer place (um)              func       shift
=============== ================================================ ===== ===== ======================= ========== =========
NACK lanes      ``nackN_valid``, ``nackN_ready``,                west  M4    y = 108.3 to 127.4      625 ps     2.0 ns
                ``nackN_data[63:0]``, N = 0 to 2
window lanes    ``wupdN_valid``, ``wupdN_ready``,                west  M4    y = 98.7 to 108.2       500 ps     2.0 ns
                ``wupdN_data[47:0]``, N = 0, 1
core clock      ``core_clk``                                     west  M4    y = 114.73              clock      clock
core reset      ``core_rst_n``                                   west  M4    y = 114.64              1.25 ns    2.0 ns
                                                                                                     bound
fetch ports     ``fetchN_valid``, ``fetchN_ready``,              east  M4    y = 105.2 to 124.1      560 ps     2.0 ns
                ``fetchN_data[63:0]``, N = 0 to 2
AHB-Lite        ``ahb_h*`` (13 ports, 94 pins)                   north M5    x = 298.1 to 302.6      1.0 ns     2.0 ns
bus clock       ``hclk``                                         north M5    x = 302.60              clock      clock
bus reset       ``hresetn``                                      north M5    x = 302.65              1.0 ns     2.0 ns
test            ``scan_en``, ``test_mode``                       north M5    x = 302.70, 302.75      625 ps     2.0 ns
scan chains     ``scan_in[16:0]``, ``scan_out[16:0]``            north M5    x = 302.8 to 304.4      625 ps,    2.0 ns
                                                                                                     1.0 ns
=============== ================================================ ===== ===== ======================= ========== =========

A budget is the delay outside the block, each way, and counts from the mean clock arrival at the
port registers. The constraints drive every input with a ``BUFx2_ASAP7_75t_R`` and load every output
with 5 fF, and give every port a minimum delay of 0 in both directions. In the functional mode the
NACK lanes, window lanes, fetch ports, ``scan_en``, ``test_mode`` and chains 0 to 15 are timed on
``core_clk``, and the AHB-Lite port, ``hresetn`` and chain 16 on ``hclk``. The functional mode holds
``scan_en`` and ``test_mode`` at 0. ``core_rst_n`` reaches only its synchronizer there, and its wire
is bounded to 1.25 ns without clock latency and has no hold check. In the shift mode both clocks run at
10 ns with ``scan_en`` and ``test_mode`` at 1, and every port has 2.0 ns each way on its clock.

``ahb_hreadyout`` and ``ahb_hresp`` are also forced by ``hresetn`` directly, so the Liberty view has
a combinational arc from ``hresetn`` to each. That path takes 1.0 ns in and 1.0 ns out of the 2.5 ns
period.

Clocks
------

``core_clk`` and ``hclk`` are asynchronous to each other, and the chip drives both. The top's
``core_clk`` tree is a trunk along the spine with a tap beside each slice's clock pin, balanced against
the slice's own insertion delay, so the registers of the top and of the slices are clocked together.
The ``hclk`` tree is small and local to the register block. The constraints give a setup uncertainty
of 37 ps and a hold uncertainty of 8 ps, and 5% on-chip variation on cells and wires.

============== ========== ========== ==================================== ====================================
clock          func       shift      insertion at SS, mean (skew)         insertion at FF, mean (skew)
============== ========== ========== ==================================== ====================================
core_clk       1.25 ns    10 ns      412.0 to 447.9 ps, 431.5 ps (35.9)   237.9 to 262.6 ps, 248.8 ps (24.8)
hclk           2.5 ns     10 ns      180.0 to 184.6 ps, 181.3 ps (4.6)    89.3 to 92.0 ps, 90.3 ps (2.7)
core_clk, 900  1.111 ns   10 ns      428.0 to 455.5 ps, 443.7 ps (27.4)   242.4 to 263.9 ps, 254.4 ps (21.5)
hclk, 900      2.5 ns     10 ns      177.9 to 181.6 ps, 179.1 ps (3.7)    87.1 to 90.5 ps, 89.4 ps (3.4)
============== ========== ========== ==================================== ====================================

The insertion is the arrival at the top's registers from the clock pin, midway between early and late
arrival (``make figures`` of run final_5248c3b for the 800 MHz part, whose ECO keeps the tree, and
``make figures-900`` of run final_900_881de8e for the 900 MHz grade, both by ``scripts/clock_figures.tcl`` on the
routed netlist and the flow's parasitics). In flat timing the slices' registers arrive within 40 ps of
the top's mean at SS (run record Release 1.3 diagnosis, and the grade's ``make grade-paths-900``). The chip
should balance its clock tree to these means. The eight ``wake`` flops are clocked at their slices' taps,
175 ps ahead of the mean at SS and 91 ps at FF (177 and 94 ps in the grade), to give the slices' root clock
gates a whole cycle. They drive no port, and sign-off's skew of about 205 ps at SS for the top counts them
with the rest of the registers.

Resets
------

Both resets are active low, and either may be asserted alone or with the other, in any order and at
any time. At power-up both are low for at least their minimum length with both clocks running.

============== ============ ============================= ===============================================
reset          minimum      timing at the pin             what it does alone
============== ============ ============================= ===============================================
``core_rst_n`` 20 ns, 16    asynchronous, synchronized    Resets the core domain at most four
               ``core_clk`` by two ``core_clk`` flops     ``core_clk`` edges after the pin falls. Every
               cycles       (``test_mode`` takes the pin  connection is closed, every bitmap bit cleared,
                            directly)                     every queue, FIFO and counter emptied, and
                                                          ``SLICE_ENABLE`` and the weights return to
                                                          their reset values. Transfers in flight are
                                                          lost. Lane ``ready`` and ``fetchN_valid`` stay
                                                          low, the slices initialize for 128 cycles, and
                                                          lane ``ready`` rises at most 144 ``core_clk``
                                                          cycles after the pin rises. The ``hclk`` domain
                                                          keeps running, and a core register access is
                                                          answered with ERROR.
``hresetn``    20 ns, 8     released on an ``hclk`` edge  Resets the ``hclk`` domain at the first
               ``hclk``     as AHB-Lite requires, used    ``hclk`` edge at which it is low.
               cycles       directly by the ``hclk``      ``ahb_hreadyout`` is high and ``ahb_hresp``
                            domain                        OKAY, and no transfer is taken. The core side
                                                          of the crossing is reset through its own
                                                          registered and synchronized copy.
                                                          Configuration, counters and traffic are not
                                                          affected.
============== ============ ============================= ===============================================

A register write cut by either reset is applied once or not at all. The outcomes are listed in the
Acrux-RSB interface specification, section Resets.

Scan
----

Every flop of both levels is a scan flop. Chains 0 to 15 are clocked by ``core_clk``, and each links
four slice chains of 577 or 578 flops with 437 to 440 of the top's flops. Chain 16 holds the 73
``hclk`` flops. No chain changes clock. Shift runs at 10 ns on both clocks with ``scan_en`` and
``test_mode`` high. ``test_mode`` takes ``core_rst_n`` around its synchronizer and holds every slice's
root clock gate open, and ``scan_en`` drives every clock gate's test enable. The chains invert through
the flops' ``QN`` outputs, and the last column says whether a chain's output is the complement of what
was shifted in. The lengths come from the own check check-scan-top on the routed top.

===== =============== ================ ======== ===== =========
chain input           output           clock    flops inverting
===== =============== ================ ======== ===== =========
0     ``scan_in[0]``  ``scan_out[0]``  core_clk 2,748 no
1     ``scan_in[1]``  ``scan_out[1]``  core_clk 2,748 no
2     ``scan_in[2]``  ``scan_out[2]``  core_clk 2,751 yes
3     ``scan_in[3]``  ``scan_out[3]``  core_clk 2,748 no
4     ``scan_in[4]``  ``scan_out[4]``  core_clk 2,748 no
5     ``scan_in[5]``  ``scan_out[5]``  core_clk 2,748 no
6     ``scan_in[6]``  ``scan_out[6]``  core_clk 2,748 no
7     ``scan_in[7]``  ``scan_out[7]``  core_clk 2,748 no
8     ``scan_in[8]``  ``scan_out[8]``  core_clk 2,748 no
9     ``scan_in[9]``  ``scan_out[9]``  core_clk 2,749 yes
10    ``scan_in[10]`` ``scan_out[10]`` core_clk 2,748 no
11    ``scan_in[11]`` ``scan_out[11]`` core_clk 2,749 yes
12    ``scan_in[12]`` ``scan_out[12]`` core_clk 2,748 no
13    ``scan_in[13]`` ``scan_out[13]`` core_clk 2,749 yes
14    ``scan_in[14]`` ``scan_out[14]`` core_clk 2,748 no
15    ``scan_in[15]`` ``scan_out[15]`` core_clk 2,749 yes
16    ``scan_in[16]`` ``scan_out[16]`` hclk        73 yes
===== =============== ================ ======== ===== =========

Hold at the scan inputs
~~~~~~~~~~~~~~~~~~~~~~~

The chip must give each scan input at least the budget's minimum input delay of 0, counted from the
mean clock arrival at the port registers as the other budgets are, with the constraints' driving cell.
Under those terms the routed top meets hold at every scan input by 84.4 ps at SS (``scan_in[9]``) and
43.5 ps at FF (``scan_in[14]``), from ``make figures`` on the top before the ECO in run final_5248c3b
(93.4 ps and 40.9 ps in release 1.0). The flow pads the hold of every input by 40 ps, which gives that
margin. A timing model of an earlier layout, read without a driving cell, had
shown -3.0 ps at ``scan_in[2]``. The Liberty views carry each scan input's hold arc, which the chip's own
timing checks with its own uncertainty.

Supply and power grid
---------------------

The supply is VDD and VSS, with 0.7 V nominal, from bumps over the whole outline. The bumps stand in a
checkerboard of 12 columns by 5 rows on a 50 um pitch, centred on the block, with 16 um pads. The
first column is at x = 26.32 um and the first row at y = 14.75 um, and a bump is VDD when its column
and row numbers add to an even number, so the south-west bump is VDD. There are 30 bumps of each rail.

The chip connects to the top's M9 straps, on which the bumps land, and which are the supply pins of the
abstract. Below them the M8 straps join the M9 straps to the M7 grid, which drops onto the slices' M6
supply pins. The vertical straps on M7 and M9 end 9 nm beyond the north and south edges of the outline,
where the grid generator extends them over the half width of the edge rails, so the GDS is 229.518 um
tall against the abstract's 229.5 um. A neighbour must keep that distance on those layers.

===== ========== ============== =================================== ===================================
layer direction  width, spacing VDD at                              VSS at
===== ========== ============== =================================== ===================================
M9    vertical   2.0 um, 1.0 um x = 5 + 6k um, 5 to 599 um          x = 2 + 6k um, 2 to 596 um
M8    horizontal 2.0 um, 1.0 um y = 227 - 6k um, 38 straps          y = 224 - 6k um, 38 straps
M7    vertical   0.544 um       10.8 um pitch, 2.16 um over a slice 10.8 um pitch, 2.16 um over a slice
===== ========== ============== =================================== ===================================

Static IR drop is limited to 3% per rail at 1.25 times the power of the power virus, which is 2.4% at
the virus's own power. The top uses 2.1% of it and the slice 0.3%, so the chip's own grid and bumps
are outside this budget. The drop analysis feeds each bump as points every 2 um along the M9 straps
of its rail under its pad, 14 or 21 points a bump.

====================================== ====================== ==========================================
figure at the virus's power            value                  run (commit)
====================================== ====================== ==========================================
slice drop, its share 0.3%             0.199% VDD, 0.202% VSS final_5248c3b (5248c3b)
top drop, its share 2.1%               1.39% VDD, 1.68% VSS   final_5248c3b, the top and the ECO layout
both levels at 1.25 times, limit 3%    1.98% VDD, 2.35% VSS   own check check-ir in final_5248c3b
power of the virus, whole block        465.15 mW              final_5248c3b, the ECO layout
full load, sustained workload          67.45 mW in standard   own check check-power on the ECO layout in
                                       cells                  final_5248c3b
idle                                   3.59 mW in standard    as above
                                       cells, 5.32% of full
                                       load
====================================== ====================== ==========================================

Views
-----

Each level's views are built by make from the repository and are read back by the tool that would
consume each. The slice's views are in ``build/rsb_slice/views`` and the top's in
``build/acrux_rsb/views``, named after the level.

=========================== ================================ ======================================================
view                        corners                          what it leaves out
=========================== ================================ ======================================================
GDS (``.gds``)              one                              The register files ``fakeregfile_128x64``, which have
                                                             no layout in the kit and are left as empty cells for
                                                             the integrator to replace. The top's GDS holds the
                                                             slice's.
abstract (``.lef``)         one                              Everything inside the outline but the pins. Every
                                                             layer from M1 to M9 is covered by obstruction. The
                                                             supply pins are the M9 straps over the whole block,
                                                             where the chip connects, and the ends of the
                                                             spine's rails and straps on M1, M2, M6 and M8 at the
                                                             west and east edges.
Liberty (``_slow.lib``,     SS 0.63 V 100 C, TT 0.7 V 25 C,  Paths inside the block, which it gives as arcs at the
``_typical.lib``,           FF 0.77 V 0 C, one file each     pins with the clock's insertion delay inside. It holds
``_fast.lib``)                                               no clock uncertainty, no driving cell at the pins, no
                                                             power data, and no path exception with ``-through``
                                                             or ``-to``.
netlist (``.v``)            one                              Tap, fill and decap cells. At the top the slices are
                                                             instances of ``rsb_slice``, whose netlist is in the
                                                             slice's views.
parasitics (``.spef``)      see below                        The nets inside the slices, which are in the slice's
                                                             SPEF.
constraints (``.func.sdc``, one for each mode                The procedure that derives the port budgets from the
``.shift.sdc``)                                              mean clock arrival, since each budget is written out
                                                             against its reference register.
=========================== ================================ ======================================================

Each level comes with one SPEF, which serves the slow, typical and fast corners alike. The kit has one
set of extraction rules, with no minimum or maximum RC corner, so the flow extracts the routed layout
once, and the three Liberty views are written from that one SPEF. Sign-off finds the same wire
capacitance at SS, TT and FF, so wire delay differs between corners only through the cells that drive
the wires. The top's SPEF holds the top's nets only, and the slices come in through their own views.

``make views`` writes the views of both levels and then reads each one back with the tool that would
consume it: the abstract with the placer, each corner's Liberty with the netlist, the SPEF and each
mode's SDC in static timing, and the GDS with the layout reader. It fails when one cannot be read, when
a loaded net has no parasitics, or when the abstract, the netlist and the timing models disagree on the
pins.

Spare cells and metal-only changes
----------------------------------

From release 1.4 both levels hold spare cells in their base layers, in modules of 15 RVT cells with their
own tie cells: 22 modules in each slice and 37 at the top, 14 of them about the register block (Acrux-RSB
design specification, section Spare cells). Their names start with ``spare_``. Their inputs are tied,
their outputs open and their flops' clocks tied low, so they join no scan chain and no clock tree, and
they draw only leakage. A chip's own checks should leave them out by that name, as the block's do: the
spare flops are unclocked registers, and the tie cells drive only their own module.

A later change to the top can be made in the metal layers alone, with these spares, as release 1.4's
register change was (Acrux-RSB ECO procedure, section Metal-only changes). Such a change keeps the base
layers, every wire on M6 and above, the pins and the outline, so the chip's own layers over the block
and the bumps need no change; only the block's GDS and its views are new. A new register made from a
spare flop is not a scan flop: in release 1.4 STATUS bit 2 (``u_regs.error_flag_q``) is on no chain, so
scan tests do not cover it.

900 MHz speed grade
-------------------

Release 1.3 is a 900 MHz grade of the same block with release 1.2's function. For a chip it differs
from the 800 MHz part only in ``core_clk``, which runs at 1.111 ns in the functional mode at SS. The
outline of 602.64 x 229.5 um, the signal pins with their sides, layers and places, the bumps and the
power grid are the part's, and the grade's abstract matches the part's pin for pin. ``hclk`` keeps
2.5 ns, and shift keeps 10 ns on both clocks. The port budgets keep their values in nanoseconds, so
each takes a larger share of the shorter cycle, while the crossings and ``core_rst_n`` are bounded to
1.111 ns. Every other constraint is the part's.

The grade's views are built in ``build/grade_900/rsb_slice/views`` and ``build/grade_900/acrux_rsb/views``,
named and read back as the part's. ``make signoff-900`` builds both levels of the grade from a clean
checkout, with their views, their whole sign-off and the own checks, and ``make TARGET-900`` makes any
target of the part for the grade in ``build/grade_900``. The grade has no ECO layout, since release
1.1's change is in its RTL. Its figures at the boundary, from run final_900_881de8e, stand beside the
part's from run final_5248c3b.

========================================= ============================== ======================================
figure                                    800 MHz, final_5248c3b         900 MHz, final_900_881de8e
========================================= ============================== ======================================
``core_clk`` in the functional mode       1.25 ns                        1.111 ns
port budgets (NACK, window, fetch, AHB)   625, 500, 560 ps, 1.0 ns       625, 500, 560 ps, 1.0 ns
bound on crossings and ``core_rst_n``     1.25 ns                        1.111 ns
top setup at SS, sign-off                 +133.2 ps                      +72.2 ps
top hold at SS and FF, sign-off           +28.7 ps, +12.6 ps             +28.6 ps, +12.0 ps
flat setup at SS, hold at FF              +50.5 ps, +10.7 ps             +29.7 ps, +8.7 ps
``core_clk`` insertion, mean (skew), SS   431.5 ps (35.9 ps)             443.7 ps (27.4 ps)
``core_clk`` insertion, mean (skew), FF   248.8 ps (24.8 ps)             254.4 ps (21.5 ps)
``wake`` flops before the mean, SS, FF    175.2 ps, 91.3 ps              177.4 ps, 93.9 ps
``hclk`` insertion, mean (skew), SS       181.3 ps (4.6 ps)              179.1 ps (3.7 ps)
hold at the scan inputs, SS, FF           +84.4 ps, +43.5 ps             +69.5 ps, +40.8 ps
slice drop at 1x, share 0.3%              0.199% VDD, 0.202% VSS         0.194% VDD, 0.194% VSS
top drop at 1x, share 2.1%                1.39% VDD, 1.68% VSS           1.51% VDD, 1.83% VSS
both levels at 1.25 times, limit 3%       1.98% VDD, 2.35% VSS           2.14% VDD, 2.53% VSS
power of the virus, whole block           465.15 mW                      508.71 mW
full load and idle, standard cells        67.45 mW, 3.59 mW (5.32%)      78.4 mW, 4.13 mW (5.28%)
========================================= ============================== ======================================

Setup and hold at the top are sign-off's, with the slices as their Liberty views, and the worst setup
path of both parts starts at ``nack0_data[0]``. The flat figures come from the own check
check-flat-timing with every slice's routed netlist and parasitics, on the ECO layout for the part, and
the grade's worst flat setup path runs from a state macro to a bitmap bank inside a slice. The clock and
scan input figures come from ``make figures`` on the top before the ECO and ``make figures-900``, and a
chip should balance its tree to the grade's means when it takes the grade. The grade's chains hold the
same flops as the part's, in the order of the grade's own placement. Chain 2 holds 2,748 flops and does
not invert, chain 4 holds 2,749 and inverts, chain 5 holds 2,750, and every other chain is as in the
table under Scan (own check check-scan-top on run final_900_881de8e).

Sign-off of the grade's top counts each slice at the 62.26 mW of the slice's own run (Acrux-RSB design
specification, section 900 MHz speed grade). The virus power is the top's own 10.63 mW and the eight
slices, and the top's drop at 1x is 10.6 mV on VDD and 12.8 mV on VSS. With the slice's, at 1.25 times
the virus, the own check check-ir gives 2.14% on VDD and 2.53% on VSS, against the limit of 3%. The
drops, the power figures and the flat setup figure rest on the register file's typical-only model and are
estimates.

Estimates
---------

The register files have a typical-only timing and power view. Their cells are derated by 10% at every
corner in place of a corner of their own, and each is counted at its view's power plus 1.2 mW in the
drop analysis. These figures therefore rest on that view and are estimates:

* timing through the register files inside the slices, and so the slices' internal margins behind
  the Liberty views of both levels,
* the power of the virus and every power figure that counts the register files,
* the static IR drop of both levels and its sum at 1.25 times the virus.

The standard-cell power figures (67.45 mW full load, 3.59 mW idle and their ratio of 5.32%) count no
register-file power and rest on the typical corner of the standard cells.
