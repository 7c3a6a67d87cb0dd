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

Both levels are implemented at full size, routed and taken through their whole sign-off. The RTL is
frozen at commit 4468ef9 (Acrux-RSB design specification, section RTL freeze), with outlines of
135.54 x 92.34 um for the slice and 602.64 x 229.5 um for the top. The slice is signed off (SIGNOFF PASS).
The top is **not signed off**: its open items stand in `signoff/pending` and in the table below.

Figures name the run that made them (`runs/runs.csv`, records in `runs/`) and the commit it ran on.
Timing, power and drop through the register files rest on their typical-only view and are estimates.

| target | limit | measured | run (commit) | state |
|---|---|---|---|---|
| slice whole sign-off | SIGNOFF PASS | PASS, 27 checks | slice_signoff_05 (4468ef9, recorded in c95e65a) | met |
| slice setup at SS, 1.25 ns | >= 0 | +76.1 ps | slice_signoff_05 (4468ef9) | met |
| slice hold, every corner | >= 0 | +10.3 ps | slice_signoff_05 (4468ef9) | met |
| slice DRC and LVS | clean | pass | slice_signoff_05 (4468ef9) | met |
| slice utilization at start | 54% | 53.9% (135.54 x 92.34 um) | slice_place_03 (08ea4c6) | met |
| slice layout: utilization, clock insertion and skew at SS | | 60.0% routed; 210 ps; 27.9 ps | slice_signoff_05 (4468ef9) | recorded |
| slice IR drop at 1x virus (its share) | 0.3% | 0.185% VDD, 0.184% VSS | slice_signoff_05 (4468ef9) | met |
| slice power on the virus | | 59.06 mW | slice_signoff_05 (4468ef9) | estimate |
| top whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 30 checks pass, lvs wells open as a fault of the command | top_signoff_03 (1ed8b16) | open |
| top setup at SS | >= 0 | +117.6 ps | top_signoff_02 (00586e2) | met |
| top hold, every corner | >= 0 | +15.5 ps (FF) | top_signoff_02 (00586e2) | met |
| top routing, M1 to M7 | no violation | 0 | top_signoff_02 (00586e2) | met |
| top DRC | no class beyond a stock block's | pass | top_signoff_02 (00586e2) | met |
| top LVS | clean | opens, shorts, ports pass; 1,920 wells inside the slices reported untapped (fault of the command, own check finds none) | top_signoff_02 (00586e2), again alone in top_lvs_retry (3f8745d) | open |
| top channels between slices | 10 um, at most 12 | 10.044 um | top_signoff_02 (00586e2) | met |
| top layout: spine utilization, core_clk insertion and skew at SS | | 26.8% of the spine's rows; 474 ps; 235 ps, the wake flops at the slice taps included | top_signoff_02 (00586e2) | recorded |
| top IR drop at 1x virus (its share) | 2.1% | 1.44% VDD, 1.75% VSS (5.86% and 5.12% before the grid fix, top_signoff_00) | top_signoff_02 (00586e2) | met (estimate) |
| top power on the virus, slices counted | | 483.2 mW | top_signoff_02 (00586e2) | estimate |
| IR drop at 1.25x virus, both levels | <= 3% per rail | 2.03% VDD, 2.42% VSS | own check check-ir on top_signoff_02 (00586e2) and slice_signoff_05 (4468ef9) | met (estimate) |
| flat timing with the slices' netlists | >= 0 | setup +73.1 ps SS, hold +16.9 ps SS and +10.6 ps FF, root gates >= +69.9 ps | own check check-flat-timing (00586e2) | met |
| scan shift, every chain | no failing chain | 0 of 8 (slice), 0 of 17 (top) | own check check-scan-* (00586e2) | met |
| no unknown control output after reset | 0 | 0 at both levels, RTL and netlist | own check check-reset (00586e2) | met |
| every n-well reaches a tap (stands in for the top's lvs wells item) | 0 untapped | 0 of 489 (slice), 0 of 4,003 (top) | own check check-wells (00586e2) | met |
| SLVT share of cells | <= 32% | 5.26% top, 0.21% slice, 1.18% all | own check check-vt (00586e2) | met |
| idle standard-cell power | <= 15% of full load | 5.08% (3.64 of 71.7 mW, extracted parasitics of both levels) | own check check-power (00586e2) | met (estimate) |
| NACK rate, sustained workload | >= 2.38 G/s | 2.400 G/s | bench workload run, top_signoff_02 (00586e2) | met |
| NACK to eligible for dequeue | <= 8 cycles | 8 (13 to the port, L = 5) | bench idle run, top_signoff_02 (00586e2) | met |
| mutants caught (all, control) | 85%, 70% | slice 90%, 95%; top 93.3%, 85% | mutants_02 (22e5a74), sign-off lock, design, bench, coverage and mutants at both levels | met |
| coverage of lines and branches | 90% | slice 100% and 100%; top 99.3% and 99.1% | slice_signoff_05 (4468ef9), top_signoff_02 (00586e2), both again in mutants_02 (22e5a74) | met |

## Open items and known weaknesses

- **Top lvs wells** (`signoff/pending`, reason starting with `tool:`). Every whole run of the top reports
  1,920 n-wells inside the slices as untapped, while the slice's own run passes wells on the same slice
  GDS. The run top_lvs_retry (3f8745d, sign-off 1.6d) gave the same count. The own check `make
  check-wells` stands in for it; it finds each n-well of both GDS files touching a tap cell, which is a
  weaker test than a trace through the well to the tap's diffusion.
- **Mutant survivors.** Both bars are met (table above); these mutants survive every bench run and are
  listed, not removed. The reasons below come from reading the RTL and the mutated netlist, not from a
  proof.
  - top 1 and 105, slice 100 and 12: `busy` or the root clock gate's test enable held active. They only
    keep a clock gate open, which costs power and changes no port; the bench does not measure power.
  - top 20 and 100: `bus_reset_held` and `crossing_rst_n` in the apply step. Both only decide whether a
    register write cut by `hresetn` is applied, which the interface specification (section AHB reset)
    leaves free.
  - top 108: slice 4's tail pointer of queue 24 takes an enqueue during reset. The enqueue valid is
    cleared in the first cycle of the slice's reset and the tail is written with its reset value in the
    second, and a core reset of the specified minimum length (20 ns) holds the slice's reset for at
    least 16 cycles. Only a core reset shorter than the specification allows could show it, so no bench
    run does.
  - slice 0: the weight table's sampled valid keeps its input during reset. The top drives no
    configuration write in the slice's reset or in the two cycles after the top's own reset ends (a write
    crosses the register block's handshake first), so no port shows it.
  - slice 9: one bit of the bitmap's initial clear mask. The only read of the bitmap is a NACK's
    duplicate test on an open connection, and OPEN clears the connection's four words first, so the
    initial clear changes no output.
- **Bench bound.** The check `nack_stream_fetches` asks for at least 30 fetches in 120 cycles of NACKs to
  one state memory. The interface specification states no such figure; the RTL gives 60.
- **Estimates.** Timing, power and IR drop through the register files rest on their typical-only view.
  The IR fix of the top's grid is shaped to sign-off's model of a macro's current (drawn at the centre of
  each M6 pin).
- **Top views.** The top's own timing report from the views session (slow corner, model constraints with
  no input delay or driving cell) shows -3.0 ps of hold from `scan_in[2]` to the first flop of chain 2.
  It is a port budget of the model constraints, not a sign-off figure; the Liberty view carries it as that
  pin's hold arc. It was not investigated further.

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It takes about 15 minutes on this machine (19.1 minutes from a clean clone of c897429 with a bare
environment, while a whole sign-off ran beside it). It runs sign-off's lock, design, bench, coverage and
mutant checks at both levels, the slice through global placement with its equivalence proof, early
sign-off and floorplan check, and the top through synthesis, placement and early sign-off. Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make model` | the two protocol models (needs the Debian package rumur), outside CI |
| `make slice-final`, `make top-final` | each level to GDS, the top on the slice's views |
| `make views` (`slice-views`, `top-views`) | each level's hand-off views in `build/LEVEL/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of the func and shift modes, each read back by the tool that consumes it |
| `make signoff` | both levels from a clean checkout to GDS and views, each level's whole sign-off, the own checks and the figures |
| `make checks` | the own checks: scan shift, four-state reset, flat timing, SLVT share, idle power, IR at 1.25x |
| `make figures` | placed cells of both levels, the top's clock arrivals with the wake flops apart, hold at the scan inputs |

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
