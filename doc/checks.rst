Acrux-RSB own checks
====================

The sign-off command judges most of the design. Six short scripts of the project
cover what it does not measure: the scan shift through every chain, a four-state
run in which no control output stays unknown after reset, flat timing across the
hierarchy, the SLVT share of the cells, the idle power against the full load,
and the IR drop at 1.25 times the power virus. Each is a make target of
``flow/checks.mk``, reads what the flows leave under ``build/`` and writes only
under ``build/checks/``.

Every script prints its result as ``FIGURE key value`` lines, so that a miss
can stand in the pending list under a key without a colon. It exits with 0
when the target is met, with 1 when it is missed, and with 2 when it cannot
run (a missing or unreadable input, a line it cannot parse, a crash, or a run
past its time limit). A check that cannot run is never a pass.

The simulator's command lines come from the tool variables ``SIM_CHECK``
(compile and run a file list in four states), ``SIM_CHECK_NETLIST`` (what a
netlist with the kit's cell models needs) and ``SIM_CHECK_DUMP`` (the option
that dumps every signal into a VCD file), which the tools' make include sets.

=================== ======================= ====================================== ===================================
target              script                  inputs                                 figures
=================== ======================= ====================================== ===================================
check-scan-slice    ``scan_shift.py``       slice netlist                          ``scan_failing_chains_rsb_slice``
check-scan-top      ``scan_shift.py``       top and slice netlists                 ``scan_failing_chains_acrux_rsb``
check-reset         ``reset_xcheck.py``     RTL, slice and top netlists            ``reset_unknown_LEVEL_VIEW``
check-flat-timing   ``flat_timing.tcl``     top and slice netlists and SPEF        ``flat_setup_slack_ps_CORNER``,
                                                                                   ``flat_hold_slack_ps_CORNER``,
                                                                                   ``flat_root_gate_slack_ps_CORNER``
check-vt            ``vt_share.py``         top and slice netlists                 ``slvt_pct_LEVEL``,
                                                                                   ``slvt_pct_all_levels``
check-power         ``power.py``,           netlists, SPEF or placed DEF,          ``power_idle_pct``,
                    ``power.tcl``           testbench                              ``power_idle_mw``,
                                                                                   ``power_full_load_mw``
check-ir            ``ir_scale.py``         sign-off configurations and reports    ``ir_drop_pct_scaled_NET``,
                                                                                   ``ir_drop_pct_scaled``
=================== ======================= ====================================== ===================================

Each target takes the final netlist of a level once the flow has written it
(``build/LEVEL/final/``) and the placed one before (``build/LEVEL/placed/``).

Scan shift
----------

The script first traces every chain in the stitched netlist, from
``scan_in[i]`` to ``scan_out[i]``, through buffers, inverters and scan flops,
and at the top through the four slice chains that each top chain links. This
gives each chain's length and the number of inversions along it. ASAP7's SDFH
flops drive ``QN``, so every flop inverts, and so does every inverter that the
flow puts on the path. A chain that forks, ends at a net with no load, ends at
another chain's output, or leaves a scan flop out fails the trace.

A harness then holds ``scan_en`` and ``test_mode`` high and runs the clocks at
the shift period (10 ns, both clocks in phase at the top). It flushes every
chain with zeros, reads each output's resting value, then shifts a one
followed by random bits, independent for each chain. The cycle at which the
one arrives is the chain's length, and the resting value is its polarity. Every
later bit is compared, so that a chain that skips, doubles or picks up another
chain's bits fails. Both length and polarity must equal the traced ones. The
cell models are the kit's, copied under ``build/checks/`` with 10 ps from clock
to output on flops and latches, because in a zero-delay run a flop whose clock
passes one more gate takes its neighbour's new value.

A broken chain counts as failing, and the others are still shifted. The script
was seen to fail on a copy of the placed slice netlist in which one flop's
``SE`` was tied low, where chain 5 ended in unknown values. It also failed on a
copy of the placed top in which two of one slice's scan inputs were swapped,
where the trace found chains 4 and 5 ending at each other's outputs and the
shift gave neither chain its length. Both times it exited with 1. It leaves out shift timing (the sign-off command times the
shift mode) and capture.

Reset
-----

A harness starts the design from unknown values, with every input at rest,
asserts the resets for their minimum length (20 ns, 16 ``core_clk`` and
8 ``hclk`` cycles) and runs 600 ``core_clk`` cycles through the slices'
initialization. The top's control outputs (every ``ready`` and ``valid``,
``ahb_hreadyout`` and ``ahb_hresp``) are sampled in every cycle of their clock
from the fourth ``core_clk`` edge and the first ``hclk`` edge of the reset on,
as the interface specification, section Port states during and after reset,
states. Each slice's control pins as the top sees them (``wake``,
``init_done``, ``nack_ready``, ``wupd_ready``, ``fetch_valid`` and the three
event pulses) are sampled from the reset's release on. At the slice level the
harness drives ``wake`` as the top does. Every sampled value must be 0 or 1,
and every slice must have raised ``init_done`` by the end (DR-1). The runs are
the RTL and the netlist of each level. Errors of the design's own assertions
count once the reset has acted. Earlier ones are listed as notes, because the
assertions then see unknown inputs.

It was seen to fail on a copy of the placed slice netlist in which the
``init_done`` flop took its own output in place of its reset logic. Then
``init_done`` stayed unknown from the release on, and the script exited with 1.
It leaves out random start states (the sign-off command's gate-level runs start
from random values) and resets in mid-traffic, which the testbench covers.

Flat timing
-----------

The sign-off command times the top with each slice as its timing model. The
script times the top with every slice as its routed netlist instead, in
OpenSTA with one corner loaded (SS, then FF in a session of its own). It reads
the top's SPEF and the slice's SPEF once under each instance, the functional
constraints as after the clock tree, and propagated clocks. So the paths
across each slice's edge are timed cell by cell on both sides, and each
slice's own paths see the clock as the top delivers it.

It reports the worst setup and hold slack and, for each slice, the setup and
hold slack at the root clock gate's enable, the worst path and the path from
the ``wake`` flop that is clocked at the slice's tap (DR-13). Every slack must
be at least zero. Eight slice instances, each root gate's enable and a path to
it must be found, or the script cannot run. The worst endpoints and paths go
to a report beside its figures, with the nets that have no parasitics (tie
cells and the register files' unused outputs).

It was seen to fail on the routed top of run ``top_route_04``, whose netlist
still took ``hresetn`` from the pin into its core synchronizer, at -82.1 ps of
setup at SS (sign-off had -84.5 ps on the same path), and it exited with 1. It
leaves out the shift mode, which sign-off times on the slice's model.

SLVT share
----------

The script counts the kit's cells of each threshold in a level's netlist,
leaving out taps, fillers and decaps, which carry no logic. At the top it also
counts the whole design, with the slice's cells once for each of its eight
instances. The share must be at most 32% in each level and in the whole. It was
seen to fail on a copy of the slice netlist in which four common cells were
swapped to SLVT (52.6%).

Idle and full-load power
------------------------

The testbench's ``idle`` and ``workload`` runs go on the top's netlist with the
slice netlist in each slice, and the simulator dumps every signal. Each run
must pass, and its window is the one that it prints (``FIGURE idle_begin_ns``
and ``idle_end_ns``, ``workload_begin_ns`` and ``workload_end_ns``). The script
cuts each dump to its window, with the state at the window's start as the
first values, so that neither reset nor set-up counts. OpenSTA then links both
levels flat, reads the functional constraints, each level's parasitics (the
slice's once for each instance) and each window's activity, and reports power
at the typical corner. At least 95% of the pins must take their activity from
the run. Standard-cell power is the sum of the sequential, combinational and
clock groups, so the clock tree and its gates count and the register files do
not. Idle must be at most 15% of full load.

Each level's parasitics are its extracted SPEF once the level is routed. Before
that, the script estimates the level's wires from its placed DEF with OpenROAD
and the kit's wire resistance and capacitance. Figures that rest on such an
estimate carry ``_estimate`` in their keys, and they leave out the clock tree of
a level that has none yet.

On a copy of the slice netlist whose root clock gate was held open, the slices'
clocks ran through the idle window, the idle share rose from 16.3% to 23.3% of
full load in the same estimate, and the script exited with 1. It leaves out
glitches, which a zero-delay run does not show, and the register files' own
power, which sign-off's power check reports.

IR drop at 1.25 times the power virus
-------------------------------------

The sign-off command's ir check gives the static drop of each supply net at the
power of its workload. The limit of 3% per rail at 1.25 times the power virus
is linear in current, so the script multiplies each level's drop by 1.25. The
drops of the two levels add, because the slice's grid is fed from the top's, so
the script adds the slice's drop to the top's for each rail. It reads each
level's configuration, which must take power from the ``virus`` run and add
1.2 mW (the requirement's 1.5 mW over 1.25) to each register file, on top of the
power of its view, and the report of a whole run (not ``--early`` or
``--only``), which must hold an ir section whose items give each net's drop and
agree with ``ir_drop_pct``. Each register file then counts 4.36 mW at the
virus's power (run macro_power_r14), so the sum is pessimistic (Acrux-RSB design
specification, section Power grid and IR drop).

It was seen to fail on reports in ``build/checks/`` that gave the top 2.3% on
VDD (3.125% at 1.25 times with the slice's 0.2%), and to refuse a report
without an ir section and one from a partial run. It leaves out current
density and the drop inside the register files.

Surviving mutants
-----------------

Sign-off's mutant check is met at both levels, and the mutants below survive
every bench run, at 800 MHz and in the 900 MHz grade alike (runs
final_5248c3b, final_800_4f60654 and final_900_881de8e), the top's also on the
ECO layout. Each is named by its level and by its number and draw in
sign-off's mutant list. They are listed, not removed. The reasons come from
reading the RTL and the mutated netlist, not from a proof.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - mutants
     - fault
     - why no run shows it
   * - top 1 (all) and 105 (control), slice 100 (control) and 12 (all)
     - ``busy`` held active (top 1 and 105 in slice 4, slice 100), or the
       root clock gate's test enable held active (slice 12)
     - It only keeps a clock gate open, which costs power and changes no
       port, and the bench does not measure power.
   * - top 20 (all) and 100 (control)
     - ``bus_reset_held`` stuck at 1, and ``crossing_rst_n`` stuck at 1 in
       the apply step
     - Both only decide whether a register write cut by ``hresetn`` is
       applied, which the Acrux-RSB interface specification, section AHB
       reset, leaves free.
   * - top 108 (control)
     - slice 4's tail pointer of queue 24 takes an enqueue during reset
     - Only a core reset shorter than the specified 20 ns could show it, so
       no bench run does.
   * - slice 0 (all)
     - the weight table's sampled valid keeps its input during reset
     - No configuration write reaches a slice in its reset or in the two
       cycles after the top's own reset ends.
   * - slice 9 (all)
     - one bit of the bitmap's initial clear mask
     - OPEN clears the connection's four words before any NACK reads them,
       so the initial clear changes no output.

The top's survivors, and the bench changes made against the others, are in
the run record Top sign-off on the current slice, section Mutants.

Spare cells
-----------

From release 1.4 the floorplan check of continuous integration (``scripts/check_floorplan.tcl`` through
``scripts/spares_check.tcl``) holds every spare module to the plan of the Acrux-RSB design specification,
section Spare cells: one TIELO and one TIEHI cell and the gates and flops of ``SPARE_CELLS``, every input on the
module's own tie net (the flop's set on the high one), every output open, and nothing but the module's spares
on its tie nets. The spares are known by their names (``spare_``), and every other own check leaves them out by
that name with its reason: the floorplan and scan checks count no spare flop as a scan flop that misses its
chain, since a spare's clock is tied until a fix uses it; the placed-layout checks of both levels leave the
spare flops' unclocked pins out of their unconstrained endpoints; the power check gives the spares a group of
their own; and ``make figures`` counts them apart from the placed cells. The reset check samples only control
outputs, which no spare drives. ``make slice-spare-fault`` takes one input of a spare NAND2 off its tie in a
copy of the placed slice and must see the floorplan check fail with that input named; it is a step of
continuous integration.

Spare flops of a metal-only change
----------------------------------

``make metal-check-flops`` (``scripts/flop_check.tcl``) times each spare flop that a metal-only change put to
use, as ``frozen.toml`` of the change lists them, on the routed top with its parasitics: hold at its data pin at
FF and the clock slew at its clock pin at FF and TT, against 0 and 60 ps. It prints
``metal_flop_hold_ps_CORNER`` and ``metal_flop_clock_slew_ps_CORNER``. It was seen to fail at a slew limit of
1 ps on the trial metal layout, and it cannot run without the named flop or a clock on it.
