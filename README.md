# Acrux-RSB

Acrux-RSB is the retransmit scoreboard of a 1.6 Tb/s transport NIC's sender. It takes trim NACKs from
the receive parser on three 64-bit lanes and window updates from the transmit engine on two 48-bit
lanes, drops duplicates and NACKs outside a connection's in-flight window, queues the rest by class,
and issues payload re-fetch requests on three 64-bit ports to the host DMA engine. A 32-bit AHB-Lite
register block on its own clock holds the class weights, the slice enables and the event counters.
The block is built in ASAP7 at SS, 0.63 V, 100 C, as an 800 MHz part and a 900 MHz speed grade on the
same outlines. It is hardened in two levels: the slice `rsb_slice` (256 connections, twelve 128x64
register files, 32 class queues), hardened once and placed eight times, and the top `acrux_rsb`, which
holds the slices in two rows of four on a centre spine with the steering, the fetch merge and the
register block.

<img src="doc/images/acrux_rsb_routed.png" width="600" alt="routed top: eight slices on the centre spine">

## Releases

| release | part | commit | run | make targets | verdicts |
|---|---|---|---|---|---|
| 1.3 | 900 MHz | 881de8e | final_900_881de8e | `make signoff-900`, then `make ir-maps-900 grade-paths-900` | `SIGNOFF PASS rsb_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF PASS acrux_rsb_900: 31 passed; not applicable: frozen, antenna, faults` |
| 1.2 | 800 MHz | 5248c3b; again on 4f60654 | final_5248c3b; final_800_4f60654 | `make signoff`, then `make eco-signoff eco-checks` | `SIGNOFF PASS rsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF PASS acrux_rsb: 31 passed; not applicable: frozen, antenna, faults`<br>`SIGNOFF PASS acrux_rsb_eco: 32 passed; not applicable: antenna, faults` |
| 1.1 | 800 MHz | 2ffa83e | final_2ffa83e | `git checkout 2ffa83e`, then `make signoff` and `make eco-signoff eco-checks` | `SIGNOFF PASS rsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF PASS acrux_rsb: 31 passed; not applicable: frozen, antenna, faults`<br>`SIGNOFF PASS acrux_rsb_eco: 32 passed; not applicable: antenna, faults` |
| 1.0 | 800 MHz | 607da5b; again on 2ffa83e | release_1_0_03; final_2ffa83e | `git checkout 607da5b`, then `make signoff` | `SIGNOFF PASS rsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`<br>`SIGNOFF PASS acrux_rsb: 31 passed; not applicable: frozen, antenna, faults` |

Each release is named by the commit of its signing run and builds again from that commit in a clean
folder with the make targets of its row. Releases 1.0 to 1.3 are signed off, and `signoff/pending` is
empty at every configuration. Release 1.1 adds event counters that stop at 0xFFFF until a core
reset, as the ECO `eco/saturating_counters` on release 1.0's routed top. Release 1.2 takes back area
and power with release 1.0's RTL, bench, limits and outlines, which are locked, and its layout is the
same ECO on release 1.2's routed top. For it the router's buffering against crosstalk is off at the top,
neither level is placed by timing, the slice's clock tree aims at 80 ps of slew at SS, and the top
repairs setup to 50 ps. Release 1.3 is the 900 MHz grade (`core_clk` at 1.111 ns at SS) with release
1.2's function, on the part's outlines, pins and bumps. It is synthesized against its own clock from the
RTL with release 1.2's change and laid out by the part's flow, whose repair then assigns faster thresholds
to the cones that need them. The 800 MHz part was built and signed off again on 4f60654, after the
makefiles changed for the grade, with every figure of release 1.2 unchanged.

The run records Release 1.0 to Release 1.3 and Release 1.3 diagnosis in `runs/` give each release's full
targets table with the runs of its figures, its causes and fixes, and what was not checked.

## Targets

The two current parts are release 1.2 at 800 MHz and release 1.3 at 900 MHz. Every 800 MHz figure comes
from run final_5248c3b on commit 5248c3b (`make signoff`, then `make eco-signoff` and `make eco-checks`
on the same build) and equals that of run final_800_4f60654, which built the part again. Every 900 MHz
figure comes from run final_900_881de8e (`make signoff-900`, `make ir-maps-900` and
`make grade-paths-900` from a clean clone of 881de8e).
Timing, power and drop through the register files rest on their typical-only view and are estimates.

| target | limit (800 MHz) | release 1.2, 800 MHz | limit (900 MHz) | release 1.3, 900 MHz | run |
|---|---|---|---|---|---|
| whole sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record compared | final_5248c3b, final_800_4f60654; final_900_881de8e |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record compared 24 of 24; the ECO layout SIGNOFF PASS, 32 checks, record compared 24 of 24 | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record compared | final_5248c3b, final_800_4f60654; final_900_881de8e |
| setup at SS, slice | >= +25 ps | +59.2 ps | >= 0 | +35.7 ps | final_5248c3b, final_800_4f60654; final_900_881de8e |
| setup at SS, top | >= +25 ps | +133.2 ps, the ECO layout +133.4 ps | >= 0 | +72.2 ps | final_5248c3b, final_800_4f60654; final_900_881de8e |
| flat timing with the slices' netlists | setup >= +25 ps at SS, hold >= 0 | setup +50.5 ps SS, hold +30.3 ps SS and +10.7 ps FF, root gates >= +75.5 ps (the ECO layout) | setup >= 0 at SS, hold >= 0 | setup +29.7 ps SS, hold +22.8 ps SS and +8.7 ps FF, root gates >= +76.7 ps | final_5248c3b, final_800_4f60654; final_900_881de8e |
| hold, every corner and mode | >= 0 | slice +10.6 ps, top +12.6 ps, ECO +12.5 ps (FF) | >= 0 | slice +8.2 ps, top +12.0 ps (FF) | final_5248c3b, final_800_4f60654; final_900_881de8e |
| SLVT share of cells | <= 32% | 0.86% (top 1.34%, slice 0.78%) | <= 32% at each level and for the whole block | 2.19% (top 6.98%, slice 1.34%); LVT 7.15% | final_5248c3b, final_800_4f60654; final_900_881de8e |
| IR drop at 1.25x the part's own virus, both levels | <= 3% per rail | 1.98% VDD, 2.35% VSS, the same with the ECO layout (estimate) | <= 3% per rail | 2.14% VDD, 2.53% VSS (estimate) | final_5248c3b, final_800_4f60654; final_900_881de8e |
| IR drop at 1x virus, each level's share | 0.3% slice, 2.1% top | 0.199%, 0.202%; 1.39%, 1.68% (estimate) | 0.3% slice, 2.1% top | 0.194%, 0.194%; 1.51%, 1.83% (estimate) | final_5248c3b, final_800_4f60654; final_900_881de8e |
| idle against full load, standard cells | <= 15% | 5.32% on the ECO layout (estimate) | <= 15% at 1.111 ns | 5.28%, 4.13 of 78.36 mW (estimate) | final_5248c3b, final_800_4f60654; final_900_881de8e |
| NACK rate, sustained workload | >= 2.38 G/s | 2.400 G/s | >= 2.69 G/s | 2.70 G/s | final_5248c3b, final_800_4f60654; final_900_881de8e |
| NACK to eligible for dequeue | <= 8 cycles | 8 | <= 8 cycles | 8 | final_5248c3b, final_800_4f60654; final_900_881de8e |
| scan shift, every chain | no failing chain | 0 of 8 (slice), 0 of 17 (top, and the ECO layout) | no failing chain | 0 of 8 (slice), 0 of 17 (top) | final_5248c3b, final_800_4f60654; final_900_881de8e |
| no unknown control output after reset | 0 | 0 at both levels, RTL and netlist (ECO layout and release top) | 0 | 0 at both levels, RTL and netlist | final_5248c3b, final_800_4f60654; final_900_881de8e |
| clock slew at register pins, TT | <= 60 ps | slice 52.6 ps, top 25.4 ps | <= 60 ps | slice 43.5 ps, top 24.8 ps | final_5248c3b, final_800_4f60654; final_900_881de8e |
| mutants caught, coverage | 85%, 70%; 90% | slice 90%, 95%, top 93.3%, 85%; 100%, 99.3% lines (as release 1.0) | 85%, 70%; 90% | slice 90%, 95%, top 93.3%, 85%; 100%, 99.3% lines | final_5248c3b, final_800_4f60654; final_900_881de8e |
| die area, both levels | 12,516 and 138,306 um2 | 12,515.8 and 138,305.9 um2 | 12,516 and 138,306 um2 | 12,515.8 and 138,305.9 um2 | final_5248c3b, final_800_4f60654; final_900_881de8e |
| hand-off views read back | every view | 9 of 9 at each level and for the ECO layout | every view | 9 of 9 at each level | final_5248c3b, final_800_4f60654; final_900_881de8e |
| top placed cells, `make figures` | <= 36,000 | 31,238, the ECO layout 31,369 | none | 33,044 | final_5248c3b, final_800_4f60654; final_900_881de8e |
| placed cells, whole block | about 208,000 | 220,014 (8 x 23,597 + 31,238), 5.8% over the estimate | about 208,000 | 219,740 (8 x 23,337 + 33,044), 5.6% over the estimate | final_5248c3b, final_800_4f60654; final_900_881de8e |
| full-load power, sustained workload, standard cells | <= 68.1 mW | 67.45 mW on the ECO layout, 67.44 mW before the ECO (estimate) | none | 78.36 mW (estimate) | final_5248c3b, final_800_4f60654; final_900_881de8e |
| idle power, standard cells | <= 3.74 mW | 3.59 mW on the ECO layout and before it (estimate) | none | 4.13 mW (estimate) | final_5248c3b, final_800_4f60654; final_900_881de8e |
| power on the virus, whole block | <= 467.64 mW | 465.1 mW, each slice at 57.00 mW, ECO 465.15 mW (estimate) | none | 508.71 mW, each slice at 62.26 mW (estimate) | final_5248c3b, final_800_4f60654; final_900_881de8e |

The setup guard band of +25 ps and the bounds on placed cells and power belong to the 800 MHz part
alone. The 900 MHz grade is synthesized from the RTL with release 1.1's change and has no ECO layout.
Its limits stand in `signoff/rsb_slice_900.limits.toml` and `signoff/acrux_rsb_900.limits.toml`, and
the own checks run at its period. The grade's figures of its first layouts, and the causes of each failing
class on release 1.2's layouts at 1.111 ns, stand in the run records Release 1.3 and Release 1.3 diagnosis.

## Build

`build/` holds every result and is rebuilt from committed files. The 800 MHz part builds into `build/`
and the 900 MHz grade into `build/grade_900`.

| target | what it does |
|---|---|
| `make signoff` | the 800 MHz part, both levels from a clean checkout to GDS and hand-off views, each level's whole sign-off, the own checks and the figures |
| `make signoff-900` | the same for the 900 MHz grade into `build/grade_900`, from release 1.0's RTL with release 1.1's change |
| `make TARGET-900` | any target of the part, made for the 900 MHz grade in `build/grade_900` (`make checks-900`, for example) |
| `make bench` | the twelve testbench runs on the RTL |
| `make model`, `make model-rates` | the two protocol models (outside CI), and the cycle model of the slice's hold rules |
| `make slice-final`, `make top-final` | each level to GDS, the top on the slice's views |
| `make views` (`slice-views`, `top-views`) | each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes in `build/LEVEL/views`, each read back by the tool that consumes it |
| `make checks`, `make figures` | the own checks (scan shift, four-state reset, flat timing, SLVT share, idle power, IR at 1.25x) and the figures (placed cells, the top's clock arrivals, hold at the scan inputs) |
| `make eco-layout`, `make eco-views` | the ECO of `eco/$(ECO)` (release 1.1's change by default) on the release's routed top, to GDS and views in `build/eco/NAME` |
| `make eco-signoff`, `make eco-checks` | the ECO's whole sign-off (`signoff/acrux_rsb_eco.toml`) and the own checks on its layout |
| `make eco-bench-faults` | the ECO's directed run on release 1.0's RTL and on a 0xFFFE limit, each of which must fail |
| `make diagnosis`, `make diagnosis-power` | the top's repeaters by net class with their picture, the skew behind its hold buffers, and each level's power by group of cells |

## Tools

Sign-off is the installed `signoff` command, configured in `signoff/` for each level and grade, with the
locked limits in `signoff/*.limits.toml`. The project also needs OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Yosys, OpenROAD and KLayout, and `make model` needs the Debian package rumur. The
tools that synthesize, place and route, simulate and prove equivalence are named, with their versions and
the step each one runs, in `tools/README.rst`.

## Continuous integration

CI runs `make ci` from a clean checkout. It takes about 17 to 19 minutes on this machine (1,028 s from a
clean clone of b56f049 with a bare environment and an empty HOME, and 1,091 s on 70def60 beside the grade's
signing run, against 1,127 s before the grade's step). It runs the
hold-rule cycle model, sign-off's lock, design, bench, coverage and mutant checks at both levels,
sign-off's lock, design and bench checks of both levels of the 900 MHz grade at 1.111 ns (beside the top's
bench and mutants), sign-off's bench on release 1.1's patched copy, the slice through global placement
with its equivalence proof, early sign-off and floorplan check, and the top through synthesis, placement
and early sign-off.

## Repository layout

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking top-level testbench, its reference model and the cell models it needs |
| `model/` | the protocol models and the cycle model of the slice's hold rules |
| `constraints/` | SDC of each level and mode, the 900 MHz grade's generated by `scripts/grade_constraints.py` |
| `designs/` | the design descriptions of both levels |
| `flow/` | the make rules and layout hooks of each level, of the own checks and of the 900 MHz grade |
| `scripts/` | the own checks, figures, pictures and the CI script |
| `eco/` | the ECO script and each ECO's patches, targets and removed gates |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (`tools/README.rst`) |
| `doc/` | the interface specification, the design specification, the slice and top design descriptions, the design review, the protocol models, the own checks, the integration notes and the ECO procedure |
| `runs/` | the run table `runs.csv`, sign-off's record `signoff.csv` and a record of each run that decided something |

## Open items and known limits

None of these is a sign-off item. Each is a limit of what was checked or a weakness that stays.

- **Crosstalk.** The router's buffering against crosstalk is off at the top, and no check in the flow or
  in sign-off analyzes coupling delay or glitch noise on the top's long nets over the slices. Crosstalk is
  therefore unchecked at either speed.
- **Slice clock slew.** The slice's clock slew was 52.6 ps at TT in release 1.2 (run final_5248c3b),
  against sign-off's limit of 60 ps, because its tree aims at 80 ps at SS to save buffers and power. The
  900 MHz grade's tree, built by the same settings, reads 43.5 ps (run final_900_881de8e).
- **Scan-link hold buffers.** The top keeps 1,399 hold buffers on scan links in release 1.2 (run
  final_5248c3b, `make diagnosis`). The skew behind them is 0.8 ps at the median, and the flop-to-flop
  scan links are faster than the hold time, the uncertainty and the margin allow.
- **Review cases of the changes made with the RTL** (Acrux-RSB design review, DR-21 to DR-25). Each was
  fixed by correcting the interface specification to a derived bound, with a test that fails at the old
  bound. The bounds rest in part on a cycle model of the slice's hold rules (the 3 in 7 dequeue floor, the
  four-cycle hold, one operation through S1 in three cycles), which `make model-rates` runs in CI. The
  model is a reading of the RTL, not a proof against it. The NACK-before-update bound of 44 cycles also
  needs the slice's NACKs on one lane and no update of another of its connections in between. The
  reference model leaves NACKs 13 to 43 cycles before an update free, which lowered the nodes that the
  `reopen` run checks as certain discards from 45 to 25. Case c is checked by one constructed sequence,
  not by a general assertion, because sign-off forbids probes inside the design.
- **ECO bench faults.** `make eco-bench-faults` repeats the bench patch's failures on wrapping counters
  and on a 0xFFFE limit in about 6 minutes. It runs outside CI, in the bench's own build and not at gate
  level.
- **Mutant survivors.** Both bars are met, and these mutants survive every bench run, at 800 MHz and in the
  900 MHz grade alike (runs final_5248c3b and final_900_881de8e). They are listed, not removed. The reasons come from reading the RTL and the mutated netlist, not from a proof.
  - top 1 and 105, slice 100 and 12: `busy` or the root clock gate's test enable held active. They only
    keep a clock gate open, which costs power and changes no port, and the bench does not measure power.
  - top 20 and 100: `bus_reset_held` and `crossing_rst_n` in the apply step. Both only decide whether a
    register write cut by `hresetn` is applied, which the interface specification (section AHB reset)
    leaves free.
  - top 108: slice 4's tail pointer of queue 24 takes an enqueue during reset. Only a core reset shorter
    than the specified 20 ns could show it, so no bench run does.
  - slice 0: the weight table's sampled valid keeps its input during reset. No configuration write reaches
    a slice in its reset or in the two cycles after the top's own reset ends.
  - slice 9: one bit of the bitmap's initial clear mask. OPEN clears the connection's four words before
    any NACK reads them, so the initial clear changes no output.
- **Estimates.** Timing, power and IR drop through the register files rest on their typical-only view. The
  IR fix of the top's grid is shaped to sign-off's model of a macro's current (drawn at the centre of each
  M6 pin).
- **Strap ends.** The top's vertical M7 and M9 straps end 9 nm beyond the north and south edges of the
  outline (Acrux-RSB integration notes, section Supply and power grid).
