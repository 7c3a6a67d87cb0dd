Acrux-RSB integration notes
===========================

Acrux-RSB is delivered as the hardened top ``acrux_rsb``, which contains eight placed copies of the
hardened slice ``rsb_slice``. A chip integrates the top as one macro. The behaviour at its ports and
registers is given in the Acrux-RSB interface specification, and the floorplan, clocking and power
grid in the Acrux-RSB design specification.

Views
-----

Each level's views are built from the repository by make. The slice's views are written by
``make slice-views``, the top's layout by ``make top-final`` and its views by ``make top-views``. The timing views are written in a
session with only their own corner loaded, from constraints without driving cells, because a session
with several corners gives the fast view the slow clock-to-output and hides hold misses at the next
level.

========================= ================================================ ==========================
view                      slice                                            top
========================= ================================================ ==========================
GDS                       ``build/rsb_slice/views/rsb_slice.gds``          ``build/acrux_rsb/final``
LEF                       ``build/rsb_slice/views/rsb_slice.lef``          ``build/acrux_rsb/views``
Liberty (SS, TT, FF)      ``build/rsb_slice/views/rsb_slice_*.lib``        ``build/acrux_rsb/views``
netlist                   ``build/rsb_slice/views/rsb_slice.v``            ``build/acrux_rsb/views``
SPEF                      ``build/rsb_slice/views/rsb_slice_*.spef``       ``build/acrux_rsb/views``
SDC (func, shift)         ``build/rsb_slice/views/rsb_slice.*.sdc``        ``constraints/``
========================= ================================================ ==========================

The register files ``fakeregfile_128x64`` have no layout in the kit. They are left empty in both GDS
files and must be merged by the integrator. Their timing view is typical only, so every figure that
runs through them is an estimate, and the constraints derate them by 10% at every corner.

Clocks and resets
-----------------

``core_clk`` (1.25 ns) enters on the west edge at the spine and ``hclk`` (2.5 ns) on the north edge.
The two clocks are asynchronous. In scan shift both run at 10 ns. The top's ``core_clk`` tree is a
trunk along the spine with one tap per slice, balanced against the slice's insertion delay (232.1 ps at SS
in the slow view of run slice_signoff_05, the mean of its shortest and longest clock paths).

``core_rst_n`` and ``hresetn`` are active low and asynchronous to ``core_clk``. ``hresetn`` must be
released on an ``hclk`` edge, as AHB-Lite requires, because the ``hclk`` domain uses it directly. Each
reset must stay low for at least 20 ns. After ``core_rst_n`` rises, the slices clear their state
memories for 128 cycles, and lane ``ready`` stays low until they finish.

Ports
-----

NACK and window lanes are on the west edge and fetch ports on the east edge, centred on the spine.
AHB-Lite, ``hclk``, ``hresetn`` and the test pins are on the north edge above the central channel.
Signal pins use M1 to M7. M8 and M9 carry power only.

============== ================================================ =======================
interface      budget, each way                                 clock
============== ================================================ =======================
NACK lanes     625 ps                                           ``core_clk``
window lanes   500 ps                                           ``core_clk``
fetch ports    560 ps                                           ``core_clk``
AHB-Lite       1.0 ns                                           ``hclk``
test pins      2.0 ns                                           both, in shift
============== ================================================ =======================

Budgets count from the mean clock arrival at the port registers, with a ``BUFx2_ASAP7_75t_R`` driver
and a 5 fF load. ``ahb_hreadyout`` and ``ahb_hresp`` are also forced by ``hresetn`` directly, so that
path takes 1.0 ns in and 1.0 ns out of the 2.5 ns period.

Power
-----

The supply is VDD and VSS, fed from bumps in a checkerboard on a 50 um pitch over the whole outline,
given to the drop analysis as points on the M9 straps under each pad. The drop limit of 3% per rail at
1.25 times the power virus is shared as 2.1% at the top and 0.3% in the slice at the virus's power.
Each register file is counted at 1.2 mW in that analysis.

Test
----

The top has seventeen scan chains, ``scan_in[16:0]`` to ``scan_out[16:0]``. Chains 0 to 15 are
clocked by ``core_clk`` and each links four slice chains with a share of the top's flops. Chain 16
holds the ``hclk`` flops. Every flop is a scan flop, and the chains invert through the flops' ``QN``
outputs. ``scan_en`` drives every clock gate's test enable, and ``test_mode`` takes ``core_rst_n``
around its synchronizer and holds every slice's root clock gate open.

Open items
----------

The design is not signed off. The items that are still open are listed in the repository's README
and pending list, each with its figure and cause.
