# Acrux-RSB

Acrux-RSB is the retransmit scoreboard of a 1.6 Tb/s transport NIC's sender. It takes trim NACKs from
the receive parser on three 64-bit lanes and window updates from the transmit engine on two 48-bit
lanes, drops duplicates and NACKs outside a connection's in-flight window, queues the rest by class,
and issues payload re-fetch requests on three 64-bit ports to the host DMA engine. A 32-bit AHB-Lite
register block on its own clock holds the class weights, the slice enables and the event counters.

The block is built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C. It is hardened in two levels: the slice
`rsb_slice` (256 connections, twelve 128x64 register files, 32 class queues), hardened once and placed
eight times, and the top `acrux_rsb`, which holds the slices in two rows of four on a centre spine with
the steering, the fetch merge and the register block.

<img src="doc/images/acrux_rsb_routed.png" width="600" alt="routed top: eight slices on the centre spine">

## Status

Both levels are implemented at full size and routed. The design is **not signed off**: the open items
stand in `signoff/pending` and in the table below. The RTL is not frozen yet.

Figures name the run that made them (`runs/runs.csv`, records in `runs/`). Timing, power and drop
through the register files rest on their typical-only view and are estimates.

| target | limit | measured | run (commit) | state |
|---|---|---|---|---|
| slice setup at SS, 1.25 ns | >= 0 | +76.1 ps | slice_ir_01 (2921ad2) | met |
| slice hold, every corner | >= 0 | +10.3 ps | slice_ir_01 (2921ad2) | met |
| slice routing | no violation | 0 | slice_ir_01 (2921ad2) | met |
| slice DRC and LVS | clean | pass | slice_signoff_04 (08ea4c6), not rerun on the new grid | open |
| slice utilization at start | 54% | 53.9% (135.54 x 92.34 um) | slice_place_03 (08ea4c6) | met |
| slice IR drop at 1x virus (its share) | 0.3% | 0.185% VDD, 0.184% VSS | slice_ir_01 (2921ad2) | met |
| slice power on the virus | | 59.06 mW | slice_ir_01 (2921ad2) | recorded |
| top setup at SS | >= 0 | -84.5 ps at one endpoint (hresetn into its synchronizer) | top_route_04 (9010eb1) | open |
| top hold at FF | >= 0 | +8.8 ps | top_route_04 (9010eb1) | met |
| top routing | no violation, M1 to M7 | 0 | top_route_04 (9010eb1) | met |
| top DRC | no class beyond a stock block's | not judged (run not finished) | | open |
| top LVS | clean | 1,976 untapped wells inside the slices | top_route_04 (9010eb1) | open |
| top IR drop at 1x virus (its share) | 2.1% | 0.44%, top cells only | top_route_04 (9010eb1) | estimate |
| NACK rate, sustained workload | >= 2.38 G/s | 2.400 G/s | bench workload run (86a8e6f) | met |
| NACK to eligible for dequeue | <= 8 cycles | 8 (13 to the port, L = 5) | bench idle run (86a8e6f) | met |
| SLVT share of cells | <= 32% | 1.3% | own check check-vt (846a667), routed slice and trial top placement | met |
| idle standard-cell power | <= 15% of full load | 2.1% | own check check-power (846a667), routed slice and trial top placement | estimate |
| IR drop at 1.25x virus, both levels | <= 3% per rail | not measured with the slices' power | | open |
| mutants caught (all, control) | 85%, 70% | slice 90%, 95%; top 86.7%, 70% | sign-off mutants runs on the bench of 86a8e6f (slice) and 3f3477b (top) | met |
| coverage of lines and branches | 90% | pass at both levels, before the last bench changes | slice_signoff_04 (08ea4c6), top_route_02 (2c28317) | met |

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It takes about 25 minutes on this machine (measured from a clean clone). It runs sign-off's lock, design, bench and mutant checks at both levels, the slice through global
placement with its equivalence proof, early sign-off and floorplan check, and the top through synthesis,
placement and early sign-off. Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make model` | the two protocol models (needs the Debian package rumur), outside CI |
| `make slice-final`, `make slice-views` | the slice to GDS, and its LEF, Liberty, netlist, SPEF and SDC |
| `make top-final` | the top to GDS on the slice's views |
| `make signoff` | both levels from a clean checkout to GDS, each level's whole sign-off, the own checks |
| `make checks` | the own checks: scan shift, four-state reset, SLVT share, idle power, IR at 1.25x |

`build/` holds every result and is rebuilt from committed files.

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/` for each level; the locked limits
are `signoff/*.limits.toml`. The project also needs OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Yosys, OpenROAD and KLayout. The tools that synthesize, place and route, simulate and prove
equivalence are named, with their versions and the step each one runs, in `tools/README.rst`.

## Documents

The documents are in `doc/`, in reStructuredText: the Acrux-RSB interface specification (ports, word
formats, registers, order rules, resets and latency, the specification to verify from), the Acrux-RSB
design specification (pipelines, floorplan, clocking, power grid, test and their derivations), the
slice and top design descriptions (the two levels as built), the Acrux-RSB design review (findings,
fixes and the runs that cover them), the protocol models, the own checks, and the integration notes.
