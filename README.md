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
| 1.4 | 4cd10c1 | final_r14_4cd10c1 | 800 MHz | `make signoff`'s steps with `--record` (run record) | SIGNOFF PASS: rsb_slice 28, acrux_rsb 30, acrux_rsb_eco 31, acrux_rsb_metal_eco 31 |
| 1.3 | 881de8e | final_900_881de8e | 900 MHz | `make signoff-900`, then `make ir-maps-900 grade-paths-900` | SIGNOFF PASS: rsb_slice_900 29, acrux_rsb_900 31 |
| 1.2 | 5248c3b; again on 4f60654 | final_5248c3b; final_800_4f60654 | 800 MHz | `make signoff`, then `make eco-signoff eco-checks` | SIGNOFF PASS: rsb_slice 29, acrux_rsb 31, acrux_rsb_eco 32 |
| 1.1 | 2ffa83e | final_2ffa83e | 800 MHz | `make signoff`, then `make eco-signoff eco-checks` | SIGNOFF PASS: rsb_slice 29, acrux_rsb 31, acrux_rsb_eco 32 |
| 1.0 | 607da5b; again on 2ffa83e | release_1_0_03; final_2ffa83e | 800 MHz | `make signoff` | SIGNOFF PASS: rsb_slice 29, acrux_rsb 31 |

Each release builds again from the commit of its signing run in a clean folder with the make targets of
its row; `signoff/pending` is empty at every configuration. Release 1.1 adds counters that stop at 0xFFFF
(`eco/saturating_counters`, an ECO on the routed top); 1.2 takes back area and power and carries that
ECO; 1.3 is the 900 MHz grade. Release 1.4 puts spare cells into both levels of the 800 MHz part and
makes its register change (`eco/bus_errors`: byte and halfword reads, STATUS bit 2 as an error flag, ID
0x52534202) as a metal-only ECO on the functional ECO's top: no cell added, removed, moved or resized,
only M1 to M5 and their vias changed. Run records: `runs/release_1_0.rst` to `runs/release_1_4.rst`.

## Targets

Figures of the 800 MHz part come from run final_r14_4cd10c1 (commit 4cd10c1, release 1.4), whose release 1.2 bounds
are in `runs/release_1_4.rst` beside release 1.2's figures, and those of the 900 MHz grade from run
final_900_881de8e (commit 881de8e, release 1.3). Where a limit has a second value, it is the grade's.
Every power and drop figure rests on the register files' typical-only view and is an estimate, and so is
timing through the register files.

| target | limit | 800 MHz | 900 MHz |
|---|---|---|---|
| whole sign-off: slice; top, functional ECO, metal-only ECO | SIGNOFF PASS | 28; 30, 31, 31 checks | 29; 31 checks |
| setup at SS, slice; top | >= +25 ps; >= 0 | +64.2 ps; +126.5 ps, both ECO layouts +126.5 ps | +35.7 ps; +72.2 ps |
| flat timing, slices as netlists | setup at SS >= +25 ps; >= 0, hold >= 0 | setup +55.2 ps SS, hold +32.3 ps SS and +10.3 ps FF, root gates >= +80.7 ps; the same within 0.5 ps on both ECO layouts | setup +29.7 ps SS, hold +8.7 ps FF |
| hold, every corner and mode | >= 0 | slice +11.0 ps, top +12.7 ps (FF) | slice +8.2 ps, top +12.0 ps (FF) |
| IR drop at 1.25x own virus, both levels | <= 3% per rail | 1.96% VDD, 2.32% VSS | 2.14% VDD, 2.53% VSS |
| IR drop at 1x virus, slice; top | 0.3%; 2.1% | 0.180%, 0.178%; 1.39%, 1.68% | 0.194%, 0.194%; 1.51%, 1.83% |
| idle against full load, standard cells | <= 15% | 5.28% | 5.28% |
| full-load; idle power, standard cells | <= 68.1 mW; <= 3.74 mW (800) | 67.91 mW; 3.59 mW | 78.36 mW; 4.13 mW |
| power on the virus, whole block | <= 467.64 mW; none | 465.46 mW, each slice 57.05 mW | 508.71 mW |
| NACK rate; NACK to eligible | >= 2.38 G/s, 2.69 G/s; <= 8 cycles | 2.400 G/s; 8 | 2.70 G/s; 8 |
| scan shift, failing chains; unknown outputs after reset | 0; 0 | 0 of 8 and 0 of 17; 0 at both levels | 0 of 8 and 17; 0 |
| clock slew at register pins, TT | <= 60 ps | slice 47.0 ps, top 26.4 ps | slice 43.5 ps, top 24.8 ps |
| SLVT share of cells | <= 32% | 1.31% (top 1.10%, slice 1.35%) | 2.19% |
| placed cells: top; whole block | <= 36,000; about 208,000 | 32,058 (31,503 without spares); 223,066 (219,871 without spares) | 33,044; 219,740 |
| spare cells, slice; top | 1% to 2% of placed cells | 330 (22 modules, 1.38%); 555 (37 modules, 1.73%) | none |
| metal-only ECO: cells added, removed, moved, resized; nets rerouted | 0; <= 112 | 0, 0, 0, 0; 112 (frozen: no change to base layers or M6 and above) | none |
| mutants caught, coverage | 85%, 70%; 90% | slice 90%, 95%, top 93.3%, 85%; 100% | slice 90%, 95%, top 93.3%, 85%; 100% |
| hand-off views read back | every view | 9 of 9 at each level and both ECO layouts | 9 of 9 at each level |

## Build

Every result is rebuilt into `build/` from committed files, the 900 MHz grade into `build/grade_900`.

| target | what it does |
|---|---|
| `make signoff` | the 800 MHz part from a clean checkout to GDS and views, each level's sign-off and own checks, then both ECOs with theirs |
| `make signoff-900`, `make TARGET-900` | the same, or any target of the part, for the 900 MHz grade |
| `make bench` | the twelve testbench runs on the RTL |
| `make checks`, `make figures` | the own checks of `doc/checks.rst` and the figures |
| `make eco-signoff`, `make eco-checks` | the functional ECO `eco/$(ECO)` on the routed top, its sign-off and own checks |
| `make metal-signoff`, `make metal-checks` | the metal-only ECO `eco/$(METAL_ECO)` on the functional ECO's top, its sign-off and own checks |

## Tools

The project needs the installed `signoff` command, configured with its locked limits in `signoff/` for
each level and grade, and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, OpenROAD and
KLayout. `make model` runs the protocol models outside CI and needs the Debian package rumur. The
synthesis, layout, simulation and equivalence tools are named, with their versions and steps, in
`tools/README.rst`.

## Continuous integration

CI runs `make ci` from a clean checkout. From a clean clone with an empty HOME it took about 1,040 s on
a04c9ac, and 1,307 to 1,344 s with the same steps on 8933394 and 75cda3b on the present machine, over
the aim of 20 minutes. It runs the hold-rule cycle model,
sign-off's lock, design, bench, coverage and mutant checks at both levels, the lock, design and bench
checks of both grade levels at 1.111 ns, the benches of both ECOs' patched copies, the slice through
global placement with its equivalence proof, early sign-off, floorplan check and its spare-cell fault, and
the top through synthesis, placement and early sign-off.

## Known limits

None of these is a sign-off item.

- The 900 MHz grade was signed off as release 1.3 on commit 881de8e. Its build now reads the spares,
  the top's constraints and its own design descriptions of release 1.4, and it has not been built and
  signed off again (`runs/release_1_4.rst`, section The 900 MHz grade).
- Crosstalk is unchecked at either speed, with the router's buffering against it off at the top. No tool
  here reports the nets it would buffer; a trial on a copy of release 1.4's top adds 4,138 buffers on 3,801 nets
  (`make crosstalk-trial`, `runs/release_1_4.rst`, section Crosstalk).
- STATUS bit 2, the metal-only ECO's new register, is a spare flop on no scan chain, so scan does not test it.
- Surviving mutants: `doc/checks.rst`, section Surviving mutants. Review cases without a test yet: DR-29 and
  DR-36, and parts of others (`doc/design_review.rst`, section Open cases of DR-26 to DR-37).
- `make eco-bench-faults` and `make metal-bench-faults` run outside CI and not at gate level.
- CI takes about 22 minutes on the present machine, over its aim of 20 (section Continuous integration).
- The top's M7 and M9 straps end 9 nm beyond the north and south edges (`doc/integration.rst`).
