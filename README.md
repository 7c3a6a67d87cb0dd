# Acrux-RSB

Acrux-RSB is the retransmit scoreboard of a 1.6 Tb/s transport NIC's sender. It takes trim NACKs on
three 64-bit lanes and window updates on two 48-bit lanes, drops duplicates and NACKs outside the
in-flight window, queues the rest by class, and issues payload re-fetch requests on three 64-bit ports.
A 32-bit AHB-Lite block holds the class weights, slice enables and event counters. The block is built
in ASAP7 at SS, 0.63 V, 100 C, as an 800 MHz part and a 900 MHz grade on the same outlines. The slice
`rsb_slice` (256 connections, twelve 128x64 register files, 32 queues) is hardened once and placed
eight times in the top `acrux_rsb`, in two rows of four on a centre spine.

<img src="doc/images/acrux_rsb_routed.png" width="600" alt="routed top">

## Releases

| release | commit | run | part | make targets | verdicts (checks passed) |
|---|---|---|---|---|---|
| 1.4 | pending | pending | 800 MHz | pending | sign-off run pending |
| 1.3 | 881de8e | final_900_881de8e | 900 MHz | `make signoff-900`, then `make ir-maps-900 grade-paths-900` | SIGNOFF PASS: rsb_slice_900 29, acrux_rsb_900 31 |
| 1.2 | 5248c3b; again on 4f60654 | final_5248c3b; final_800_4f60654 | 800 MHz | `make signoff`, then `make eco-signoff eco-checks` | SIGNOFF PASS: rsb_slice 29, acrux_rsb 31, acrux_rsb_eco 32 |
| 1.1 | 2ffa83e | final_2ffa83e | 800 MHz | `make signoff`, then `make eco-signoff eco-checks` | SIGNOFF PASS: rsb_slice 29, acrux_rsb 31, acrux_rsb_eco 32 |
| 1.0 | 607da5b; again on 2ffa83e | release_1_0_03; final_2ffa83e | 800 MHz | `make signoff` | SIGNOFF PASS: rsb_slice 29, acrux_rsb 31 |

Each release builds again from the commit of its signing run in a clean folder with the make targets of
its row. Releases 1.0 to 1.3 are signed off, with `signoff/pending` empty at every configuration.
Release 1.1 adds event counters that stop at 0xFFFF, as the ECO `eco/saturating_counters` on release
1.0's routed top. Release 1.2 takes back area and power with release 1.0's locked RTL, bench, limits and
outlines, and carries the same ECO. Release 1.3 is the 900 MHz grade with release 1.2's function.
Release 1.4 (spare cells and a metal-only ECO) is in progress. The run records `runs/release_1_0.rst` to
`runs/release_1_3.rst` give the verdict lines, targets, causes and fixes.

## Targets

Figures of the 800 MHz part (release 1.2) come from runs final_5248c3b and final_800_4f60654 (commits
5248c3b and 4f60654, equal figures), and those of the 900 MHz grade (release 1.3) from run
final_900_881de8e (commit 881de8e). Where a limit has a second value, it is the grade's. Every power and
drop figure rests on the register files' typical-only view and is an estimate, and so is timing through
the register files.

| target | limit | 800 MHz | 900 MHz |
|---|---|---|---|
| whole sign-off, slice; top | SIGNOFF PASS | 29 checks; 31, ECO layout 32, record compared 24 of 24 each | 29 and 31 checks, record compared |
| setup at SS, slice; top | >= +25 ps; >= 0 | +59.2 ps; +133.2 ps, ECO layout +133.4 ps | +35.7 ps; +72.2 ps |
| flat timing, slices as netlists | setup at SS >= +25 ps; >= 0, hold >= 0 | setup +50.5 ps SS, hold +30.3 ps SS and +10.7 ps FF, root gates >= +75.5 ps (ECO layout) | setup +29.7 ps SS, hold +22.8 ps SS and +8.7 ps FF, root gates >= +76.7 ps |
| hold, every corner and mode | >= 0 | slice +10.6 ps, top +12.6 ps, ECO +12.5 ps (FF) | slice +8.2 ps, top +12.0 ps (FF) |
| SLVT share of cells | <= 32% | 0.86% (top 1.34%, slice 0.78%) | 2.19% (top 6.98%, slice 1.34%); LVT 7.15% |
| IR drop at 1.25x own virus, both levels | <= 3% per rail | 1.98% VDD, 2.35% VSS, the same with the ECO layout | 2.14% VDD, 2.53% VSS |
| IR drop at 1x virus, slice; top | 0.3%; 2.1% | 0.199%, 0.202%; 1.39%, 1.68% | 0.194%, 0.194%; 1.51%, 1.83% |
| idle against full load, standard cells | <= 15% | 5.32% on the ECO layout | 5.28%, 4.13 of 78.36 mW |
| NACK rate, sustained workload | >= 2.38 G/s; >= 2.69 G/s | 2.400 G/s | 2.70 G/s |
| NACK to eligible for dequeue | <= 8 cycles | 8 | 8 |
| scan shift, failing chains | 0 | 0 of 8 (slice), 0 of 17 (top, and ECO layout) | 0 of 8 (slice), 0 of 17 (top) |
| unknown control outputs after reset | 0 | 0 at both levels, RTL and netlist (ECO layout and release top) | 0 at both levels, RTL and netlist |
| clock slew at register pins, TT | <= 60 ps | slice 52.6 ps, top 25.4 ps | slice 43.5 ps, top 24.8 ps |
| mutants caught, coverage | 85%, 70%; 90% | slice 90%, 95%, top 93.3%, 85%; 100%, 99.3% lines | the same |
| die area, both levels | 12,516 and 138,306 um2 | 12,515.8 and 138,305.9 um2 | the same |
| hand-off views read back | every view | 9 of 9 at each level and for the ECO layout | 9 of 9 at each level |
| top placed cells | <= 36,000; none | 31,238, ECO layout 31,369 | 33,044 |
| placed cells, whole block | about 208,000 | 220,014 (8 x 23,597 + 31,238), 5.8% over | 219,740 (8 x 23,337 + 33,044), 5.6% over |
| full-load power, standard cells | <= 68.1 mW; none | 67.45 mW on the ECO layout, 67.44 mW before it | 78.36 mW |
| idle power, standard cells | <= 3.74 mW; none | 3.59 mW on the ECO layout and before it | 4.13 mW |
| power on the virus, whole block | <= 467.64 mW; none | 465.1 mW, each slice 57.00 mW, ECO 465.15 mW | 508.71 mW, each slice 62.26 mW |

## Build

Every result is rebuilt into `build/` from committed files, the 900 MHz grade into `build/grade_900`.

| target | what it does |
|---|---|
| `make signoff` | the 800 MHz part from a clean checkout to GDS and hand-off views, each level's sign-off, the own checks and figures |
| `make signoff-900`, `make TARGET-900` | the same, or any target of the part, for the 900 MHz grade |
| `make bench` | the twelve testbench runs on the RTL |
| `make checks`, `make figures` | the own checks of `doc/checks.rst` and the figures |
| `make eco-signoff`, `make eco-checks` | the ECO `eco/$(ECO)` (release 1.1's by default) on the routed top, its sign-off and own checks |

## Tools

The project needs the installed `signoff` command, configured with its locked limits in `signoff/` for
each level and grade, and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenROAD and
KLayout. `make model` runs the protocol models outside CI and needs the Debian package rumur. The
synthesis, layout, simulation and equivalence tools are named, with their versions and steps, in
`tools/README.rst`.

## Continuous integration

CI runs `make ci` from a clean checkout, in about 17 to 19 minutes on this machine (1,028 s from a clean
clone of b56f049 with an empty HOME, 1,091 s on 70def60 beside the grade's signing run, 1,127 s before
the grade's step). It runs the hold-rule cycle model, sign-off's lock, design, bench, coverage and mutant
checks at both levels, sign-off's lock, design and bench checks of both levels of the 900 MHz grade at
1.111 ns (beside the top's bench and mutants), sign-off's bench on release 1.1's patched copy, the slice
through global placement with its equivalence proof, early sign-off and floorplan check, and the top
through synthesis, placement and early sign-off.

## Known limits

None of these is a sign-off item.

- Crosstalk is unchecked at either speed. The router's buffering against it is off at the top, and no
  check analyzes coupling delay or glitch noise on the top's long nets over the slices.
- The slice's clock tree aims at 80 ps of slew at SS to save buffers and power, which leaves 52.6 ps at
  TT in release 1.2 against sign-off's 60 ps (`runs/release_1_2.rst`, section Causes and fixes).
- The top keeps 1,399 hold buffers on scan links in run final_5248c3b (`runs/release_1_2.rst`, section
  Before and after).
- Surviving mutants: `doc/checks.rst`, section Surviving mutants.
- The bounds set after DR-21 to DR-24 rest in part on a cycle model, not a proof (`doc/design_review.rst`,
  section Limits of the covers of DR-21 to DR-24).
- `make eco-bench-faults` runs outside CI and not at gate level (`runs/release_1_2.rst`, section What was
  not run or stays open).
- The top's grid fix is shaped to sign-off's model of a slice's current, drawn at the middle of each M6
  supply pin (`doc/plan.rst`, section Power grid and IR drop).
- The top's M7 and M9 straps end 9 nm beyond the north and south edges (`doc/integration.rst`, section
  Supply and power grid).
