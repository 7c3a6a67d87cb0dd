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

Three releases are signed off. Each is named by the commit of its signing run, and each builds again from
its commit: check it out into a clean folder and run the make targets of its row.

| release | commit | built by | verdicts |
|---|---|---|---|
| 1.2 | 5248c3b (run final_5248c3b) | `make signoff`, then `make eco-signoff eco-checks` | `SIGNOFF PASS rsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF PASS acrux_rsb: 31 passed; not applicable: frozen, antenna, faults`<br>`SIGNOFF PASS acrux_rsb_eco: 32 passed; not applicable: antenna, faults` |
| 1.1 | 2ffa83e (run final_2ffa83e) | `git checkout 2ffa83e`, then `make signoff` and `make eco-signoff eco-checks` | `SIGNOFF PASS rsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF PASS acrux_rsb: 31 passed; not applicable: frozen, antenna, faults`<br>`SIGNOFF PASS acrux_rsb_eco: 32 passed; not applicable: antenna, faults` |
| 1.0 | 607da5b (run release_1_0_03); again on 2ffa83e (run final_2ffa83e) | `git checkout 607da5b`, then `make signoff` | `SIGNOFF PASS rsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF PASS acrux_rsb: 31 passed; not applicable: frozen, antenna, faults` |

Release 1.2 takes back area and power with release 1.0's RTL, bench, limits and outlines, which are locked,
and carries release 1.1's change: the layout of release 1.2 is the ECO `eco/saturating_counters` (each
event counter stops at 0xFFFF until a core reset) on release 1.2's routed top. The router's buffering
against crosstalk, which no limit asks for, is off at the top; neither level is placed by timing; the
slice's clock tree aims at a slew of 80 ps at SS instead of 37.5 ps; and the top repairs setup to 50 ps
(run record Release 1.2 and its diagnosis, in `runs/`). `make signoff` builds and signs off both levels,
`make eco-signoff eco-checks` the ECO on that build. `signoff/pending` is empty at all three
configurations. Commits after 5248c3b change only documents, run records and pictures.

### Release 1.2

Every figure in the release 1.2 column comes from run final_5248c3b on commit 5248c3b (`make signoff`,
then `make eco-signoff`, `make eco-checks` and `make diagnosis` on the same build). The release 1.0 column
comes from run release_1_0_03 on commit 607da5b (repeaters from `make diagnosis` on that run's layout), and
a figure marked release 1.1 from run final_2ffa83e on commit 2ffa83e (`runs/runs.csv`). Nothing of release
1.2 is open: every target is met and `signoff/pending` is empty; the known limits are listed under Open
items below. Timing, power and drop through the register files rest on their typical-only view and are
estimates.

| target | limit | release 1.0 | release 1.2 | state |
|---|---|---|---|---|
| slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | met |
| top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks; record of runs/signoff.csv compared, 24 of 24 | met |
| ECO whole sign-off (release 1.2's layout) | SIGNOFF PASS | SIGNOFF PASS, 32 checks (release 1.1) | SIGNOFF PASS, 32 checks; record compared, 24 of 24 | met |
| top placed cells, `make figures` | <= 36,000 | 42,832 | 31,238; the ECO layout 31,369 | met |
| placed cells, whole block | about 208,000 | 238,624 | 220,014 (8 x 23,597 + 31,238), 5.8% over the estimate | recorded |
| full-load power, sustained workload, standard cells | <= 68.1 mW | 71.7 mW | 67.45 mW on the ECO layout (67.44 mW before the ECO), `make eco-checks` and `make checks` | met (estimate) |
| power on the virus, whole block | <= 467.6 mW | 467.6 mW | 465.1 mW, each slice at 57.00 mW (ECO 465.15 mW) | met (estimate) |
| idle power, standard cells | <= 3.74 mW | 3.74 mW | 3.59 mW on the ECO layout (3.59 mW before the ECO) | met (estimate) |
| idle against full load | <= 15% | 5.21% | 5.32% on the ECO layout | met (estimate) |
| slice setup at SS | >= +25 ps | +76.1 ps | +59.2 ps | met |
| top setup at SS | >= +25 ps | +99.5 ps | +133.2 ps | met |
| ECO setup at SS | >= +25 ps | +87.4 ps (release 1.1) | +133.4 ps | met |
| flat timing of the ECO layout with the slices' netlists | setup >= +25 ps at SS, hold >= 0 | +62.8 ps SS, hold +10.6 ps FF (release 1.1) | setup +50.5 ps SS, hold +30.3 ps SS and +10.7 ps FF, root gates >= +75.5 ps | met |
| hold, every corner and mode | >= 0 | slice +10.3 ps, top +11.6 ps (FF) | slice +10.6 ps, top +12.6 ps, ECO +12.5 ps (FF) | met |
| IR drop at 1.25x virus, both levels | <= 3% per rail | 1.96% VDD, 2.33% VSS | 1.98% VDD, 2.35% VSS (the same with the ECO layout) | met (estimate) |
| IR drop at 1x virus, each level's share | 0.3% slice, 2.1% top | 0.179%, 0.178%; 1.39%, 1.68% | 0.199%, 0.202%; 1.39%, 1.68% | met (estimate) |
| clock slew at register pins, TT | <= 60 ps | slice 24.1 ps, top 25.6 ps | slice 52.6 ps, top 25.4 ps | met |
| SLVT share of cells | <= 32% | 1.26% | 0.86% (top 1.34%, slice 0.78%) | met |
| scan shift, every chain | no failing chain | 0 of 8, 0 of 17 | 0 of 8 (slice), 0 of 17 (top, and the ECO layout) | met |
| no unknown control output after reset | 0 | 0 | 0 at both levels, RTL and netlist (ECO layout and release top) | met |
| NACK rate, NACK to eligible | >= 2.38 G/s, <= 8 cycles | 2.400 G/s, 8 | 2.400 G/s, 8 (the RTL and bench are release 1.0's) | met |
| mutants caught, coverage | 85%, 70%; 90% | slice 90%, 95%, top 93.3%, 85%; 100%, 99.3% lines | the same | met |
| top hold buffers | | 3,606 | 2,071 (1,399 on scan links) | recorded |
| top repeaters, `make diagnosis` | | 18,352 | 6,374 | recorded |

The ECO layout is `doc/images/acrux_rsb_eco_routed.png`, and the top's repeaters before and after are
`doc/images/acrux_rsb_buffers_before.png` and `acrux_rsb_buffers_after.png` (`make diagnosis`).

### Release 1.0

The table gives release 1.0. Every figure comes from run release_1_0_03 on commit 607da5b, from
sign-off's reports, the own checks and `make figures` in that run, unless the row says otherwise
(`runs/runs.csv`); runs final_720d886 and final_2ffa83e gave the same figures. Release 1.1 differs only in the rows
given in its run record. Timing, power and drop through the register files rest on their typical-only
view and are estimates.

| target | limit | measured | run (commit) | state |
|---|---|---|---|---|
| slice whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release_1_0_03 (607da5b) | met |
| slice setup at SS, 1.25 ns | >= 0 | +76.1 ps | release_1_0_03 (607da5b) | met |
| slice hold, every corner | >= 0 | +10.3 ps | release_1_0_03 (607da5b) | met |
| slice DRC and LVS | clean | pass (LVS 7 of 7 items) | release_1_0_03 (607da5b) | met |
| slice utilization at start | 54% | 53.9% (135.54 x 92.34 um), the flow's floorplan step | release_1_0_03 (607da5b), flow log | met |
| slice layout: utilization, clock insertion and skew at SS | | 60.0% routed; 209.8 ps; 27.9 ps | release_1_0_03 (607da5b) | recorded |
| slice IR drop at 1x virus (its share) | 0.3% | 0.179% VDD, 0.178% VSS | release_1_0_03 (607da5b) | met (estimate) |
| slice power on the virus | | 57.15 mW | release_1_0_03 (607da5b) | estimate |
| top whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | release_1_0_03 (607da5b) | met |
| top setup at SS | >= 0 | +99.5 ps | release_1_0_03 (607da5b) | met |
| top hold, every corner | >= 0 | +11.6 ps (FF) | release_1_0_03 (607da5b) | met |
| top hold buffers | | 3,606 | release_1_0_03 (607da5b), make figures | recorded |
| top routing, M1 to M7 | no violation | 0 | release_1_0_03 (607da5b) | met |
| top DRC | no class beyond a stock block's | pass | release_1_0_03 (607da5b) | met |
| top LVS | clean | 7 of 7 items, wells included | release_1_0_03 (607da5b) | met |
| top channels between slices | 10 um, at most 12 | 10.044 um, from the slices' places in the routed DEF | release_1_0_03 (607da5b), routed DEF | met |
| die area, both levels | 12,516 and 138,306 um2 | 12,515.8 and 138,305.9 um2 | release_1_0_03 (607da5b) | met |
| top core_clk tree at SS, own registers | | 460.6 to 494.9 ps, skew 34.3 ps | release_1_0_03 (607da5b), make figures | recorded |
| top wake flops, clocked at the slice taps | | 210.4 ps ahead of the tree's mean at SS; all registers with them 236.4 ps apart, which is not the tree's skew | release_1_0_03 (607da5b), make figures | recorded |
| top IR drop at 1x virus (its share) | 2.1% | 1.39% VDD, 1.68% VSS (5.86% and 5.12% before the grid fix, run top_signoff_00) | release_1_0_03 (607da5b) | met (estimate) |
| power on the virus, whole block | | 467.6 mW, each slice at 57.15 mW | release_1_0_03 (607da5b) | estimate |
| full-load power, sustained workload | | 71.7 mW in standard cells (497.6 mW with the register files) | release_1_0_03 (607da5b), make checks | estimate |
| idle power | | 3.74 mW in standard cells (16.1 mW with the register files) | release_1_0_03 (607da5b), make checks | estimate |
| idle against full load | <= 15% | 5.21% in standard cells | release_1_0_03 (607da5b), make checks | met (estimate) |
| IR drop at 1.25x virus, both levels | <= 3% per rail | 1.96% VDD, 2.33% VSS | release_1_0_03 (607da5b), make checks | met (estimate) |
| flat timing with the slices' netlists | >= 0 | setup +73.1 ps SS, hold +30.1 ps SS and +10.6 ps FF, root gates >= +70.2 ps | release_1_0_03 (607da5b), make checks | met |
| scan shift, every chain | no failing chain | 0 of 8 (slice), 0 of 17 (top) | release_1_0_03 (607da5b), make checks | met |
| no unknown control output after reset | 0 | 0 at both levels, RTL and netlist | release_1_0_03 (607da5b), make checks | met |
| SLVT share of cells | <= 32% | 6.04% top, 0.21% slice, 1.26% all | release_1_0_03 (607da5b), make checks | met |
| placed cells, whole block | about 208,000 | 238,624 (8 x 24,474 + 42,832), taps and fill aside | release_1_0_03 (607da5b), make figures | 14.7% over the estimate |
| NACK rate, sustained workload | >= 2.38 G/s | 2.400 G/s | release_1_0_03 (607da5b) | met |
| NACK to eligible for dequeue | <= 8 cycles | 8 (13 to the port, L = 5) | release_1_0_03 (607da5b) | met |
| mutants caught (all, control) | 85%, 70% | slice 90%, 95%; top 93.3%, 85% | release_1_0_03 (607da5b) | met |
| coverage of lines and branches | 90% | slice 100% and 100%; top 99.3% and 99.1% | release_1_0_03 (607da5b) | met |

The power, idle and virus figures of the sustained workload are also given, with their runs, in the
Acrux-RSB design specification (section Idle power). The drop maps of both levels before and after the
hot-spot fixes are `doc/images/rsb_slice_ir_before.png`, `rsb_slice_ir_after.png`,
`acrux_rsb_ir_before.png` and `acrux_rsb_ir_after.png` (VDD left, VSS right), from the runs
slice_power_01 and slice_ir_01 for the slice and top_signoff_00 and top_grid_02 for the top.

### Release 1.1

The ECO's figures, each from run final_2ffa83e on commit 2ffa83e (run record Release 1.1). The routed ECO
layout is `doc/images/acrux_rsb_eco_routed.png`. Rows not given here are release 1.0's above.

| target | limit | measured | run (commit) | state |
|---|---|---|---|---|
| ECO whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 checks; record of final_720d886 compared, 22 figures equal | final_2ffa83e (2ffa83e) | met |
| release 1.0 still signs off | SIGNOFF PASS at both levels | SIGNOFF PASS rsb_slice (29), acrux_rsb (31) | final_2ffa83e (2ffa83e) | met |
| frozen: ports, pins, pin order, outline, clock tree, placement | 0 changes | 0 changes | final_2ffa83e (2ffa83e) | met |
| cells added, removed | at most 1,169 and 1,525 | 985, 1,067 | final_2ffa83e (2ffa83e) | met |
| cells moved, resized | 0 | 0, 0 | final_2ffa83e (2ffa83e) | met |
| nets rerouted | at most 4,947 | 3,254 | final_2ffa83e (2ffa83e) | met |
| top setup at SS | >= 0 | +87.4 ps (+99.5 ps before) | final_2ffa83e (2ffa83e) | met |
| top hold, every corner | >= 0 | +11.7 ps (FF) | final_2ffa83e (2ffa83e) | met |
| IR drop at 1x virus (top's share) | 2.1% | 1.39% VDD, 1.68% VSS | final_2ffa83e (2ffa83e) | met (estimate) |
| own checks on the ECO layout | pass | scan 0 of 17 failing, reset 0 unknown, flat setup +62.8 ps SS and hold +10.6 ps FF, idle 5.22%, IR at 1.25x 1.96%/2.33% | final_2ffa83e (2ffa83e), make eco-checks | met (power and drop estimates) |
| directed run to 0xFFFF in the ECO's bench | in the bench, passing | `saturate` passes in 108,699 cycles: 9.6 s on the RTL, 93 to 101 s in each of 8 gate-level runs; fails on release 1.0's RTL and on a 0xFFFE limit (by hand) | final_2ffa83e (2ffa83e) | met |
| ECO, patch to GDS | | 80 s beside release 1.0's sign-off, 68 s in final_720d886 (about 162 s for the top from synthesis) | final_2ffa83e (2ffa83e) | recorded |

## Open items and known weaknesses

Nothing below is a sign-off item; each is a known limit of what was checked.

- **Release 1.2.** The saturation phase of the ECO's bench runs as a second phase of `reset_both`, after
  that run's checks, since sign-off allows twelve runs; every release 1.0 run is as it was.
  `make eco-bench-faults` repeats the bench patch's failures on wrapping counters and on a 0xFFFE limit
  (about 6 minutes, outside CI). The recorded virus power of the top and of the ECO in `runs/signoff.csv`
  was computed as their own cells' power from a partial run plus eight slices at the slice's recorded
  57.00 mW, as a whole run counts it, because a partial run of the top has no whole slice run to take the
  slices' power from; the whole runs of final_5248c3b compared every recorded figure with it, 24 of 24 within 2% at the top and in the ECO. The top's 1,399 hold buffers on scan links remain: the skew behind
  them is 0.8 ps at the median, and the flop-to-flop scan links are faster than the hold time, the
  uncertainty and the margin allow. The slice's clock slew is 52.6 ps at TT against sign-off's 60 ps.
  Without timing-driven placement the placed slice reads -133.8 ps of setup before its clock tree, which
  the repair after the tree closes. The trials that were not kept are listed in the run record.

- **Review cases of the changes made with the RTL** (Acrux-RSB design review, DR-21 to DR-25). Each was
  found real and fixed by correcting the interface specification to a derived bound, with a test that
  fails at the old bound. The derived bounds rest in part on a cycle model of the slice's hold rules
  (the 3 in 7 dequeue floor, the four-cycle hold, one operation through S1 in three cycles), which is
  committed as `model/hold_rules.py` and run by `make model-rates` in CI, but is a reading of the RTL,
  not a proof against it. The NACK-before-update bound of 44 cycles also needs the slice's
  NACKs on one lane and no update of another of its connections in between. The reference model now
  leaves NACKs 13 to 43 cycles before an update free, which lowered the number of nodes that the
  `reopen` run checks as certain discards from 45 to 25. Case c is checked by one constructed sequence,
  not by a general assertion, because sign-off forbids probes inside the design.
- **Mutant survivors.** Both bars are met; these mutants survive every bench run and are listed, not
  removed. The reasons come from reading the RTL and the mutated netlist, not from a proof.
  - top 1 and 105, slice 100 and 12: `busy` or the root clock gate's test enable held active. They only
    keep a clock gate open, which costs power and changes no port; the bench does not measure power.
  - top 20 and 100: `bus_reset_held` and `crossing_rst_n` in the apply step. Both only decide whether a
    register write cut by `hresetn` is applied, which the interface specification (section AHB reset)
    leaves free.
  - top 108: slice 4's tail pointer of queue 24 takes an enqueue during reset. Only a core reset shorter
    than the specified 20 ns could show it, so no bench run does.
  - slice 0: the weight table's sampled valid keeps its input during reset. No configuration write
    reaches a slice in its reset or in the two cycles after the top's own reset ends.
  - slice 9: one bit of the bitmap's initial clear mask. OPEN clears the connection's four words before
    any NACK reads them, so the initial clear changes no output.
- **Estimates.** Timing, power and IR drop through the register files rest on their typical-only view.
  The IR fix of the top's grid is shaped to sign-off's model of a macro's current (drawn at the centre of
  each M6 pin).
- **Strap ends.** The top's vertical M7 and M9 straps end 9 nm beyond the north and south edges of the
  outline (Acrux-RSB integration notes, section Supply and power grid).

## Use

The test command, which CI runs from a clean checkout, is

    make ci

It takes about 19 minutes on this machine (1,127 s from a clean clone of fbd4ded with a bare
environment and an empty HOME). It runs the hold-rule cycle model, sign-off's lock, design, bench, coverage and
mutant checks at both levels, sign-off's bench on release 1.1's patched copy (`make eco-bench`), the slice through global placement with its equivalence proof, early
sign-off and floorplan check, and the top through synthesis, placement and early sign-off. Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make model` | the two protocol models (needs the Debian package rumur), outside CI |
| `make model-rates` | the cycle model of the slice's hold rules: the stated dequeue rate, hold and S1 rate, and a failing run without each rule |
| `make slice-final`, `make top-final` | each level to GDS, the top on the slice's views |
| `make views` (`slice-views`, `top-views`) | each level's hand-off views in `build/LEVEL/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of the func and shift modes, each read back by the tool that consumes it |
| `make signoff` | both levels from a clean checkout to GDS and views, each level's whole sign-off, the own checks and the figures |
| `make checks` | the own checks: scan shift, four-state reset, flat timing, SLVT share, idle power, IR at 1.25x |
| `make figures` | placed cells of both levels, the top's clock arrivals with the wake flops apart, hold at the scan inputs |
| `make eco-layout`, `make eco-views` | the ECO of `eco/$(ECO)` (release 1.1's change by default) on the release's routed top, to GDS and hand-off views in `build/eco/NAME` |
| `make eco-signoff`, `make eco-checks` | the ECO's whole sign-off (`signoff/acrux_rsb_eco.toml`) and the own checks on its layout |
| `make eco-bench-faults` | the ECO's directed run on wrong copies (release 1.0's RTL, a 0xFFFE limit), each of which must fail |
| `make diagnosis`, `make diagnosis-power` | the top's repeaters by repair and net class with their picture, the skew behind its hold buffers, and the power of each level by group of cells |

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
fixes and the runs that cover them), the protocol models, the own checks, the integration notes and the
ECO procedure.
