Release 1.3
===========

Release 1.3 is a 900 MHz speed grade of the block: ``core_clk`` at 1.111 ns at SS, 0.63 V and 100 C, on the
outlines, pins and bumps of the 800 MHz part, with release 1.2's function (release 1.0's RTL with the
saturating event counters of ``eco/saturating_counters``). The 800 MHz part stays release 1.2 and is built as
before. The grade's causes were read first (run record Release 1.3 diagnosis), and the grade was then laid out
by the part's flow with its own constraints. Power, drop and paths through the register files rest on the
register file's typical-only view and are estimates.

Its run is final_900_881de8e: a clean ``make signoff-900`` from a fresh clone of commit 881de8e into an empty
build folder, then ``make ir-maps-900`` and ``make grade-paths-900`` on the same build. A first such run on
commit d043856 (run final_900_d043856) passed both levels' whole sign-off and every own check with the same
figures, and then stopped in the figures (placed cells, clock arrivals, hold at the scan inputs), whose
scripts read the slice's views at the part's paths. The grade now has figures of its own
(``make figures-900``), and the run was repeated. Before both runs, the record of both grade levels in
``runs/signoff.csv`` was written by whole runs with ``--record`` on the layouts that the committed flow builds
(run record_900), and the top's power, drop and levels by a partial run with ``--record`` once the top's
configuration named the slice's run (run record_900_power). The 800 MHz part was
built and signed off again from a fresh clone of commit 4f60654 (run final_800_4f60654), since the makefiles
that it reads changed for the grade.

Verdicts
--------

::

    SIGNOFF PASS rsb_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acrux_rsb_900: 31 passed; not applicable: frozen, antenna, faults

Lines of the reports and the own checks:

::

    rsb_slice_900 record 23 of 23, acrux_rsb_900 record 24 of 24: each figure within 2% of its record
    rsb_slice_900 goals die_area_um2: 12516 (at most 12516)
    acrux_rsb_900 goals bench_nack_gfps: 2.7 (at least 2.69); die_area_um2: 1.3831e+05 (at most 1.3831e+05)
    acrux_rsb_900 levels rsb_slice: build/grade_900/signoff/rsb_slice_900/report.json says PASS
    check-flat-timing: FIGURE flat_setup_slack_ps_SS 29.7, flat_hold_slack_ps_FF 8.7, FLAT PASS SS, FLAT PASS FF
    check-power: idle standard-cell power is 5.28% of full load (limit 15%)
    check-ir: levels VDD 2.136%, VSS 2.532% at 1.25 times

The 800 MHz part, run final_800_4f60654:

::

    SIGNOFF PASS rsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acrux_rsb: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS acrux_rsb_eco: 32 passed; not applicable: antenna, faults

Targets
-------

Every figure comes from run final_900_881de8e unless another run is named. Power, drop and paths through the
register files rest on the register file's typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 22 34 14

   * - target of the grade
     - limit
     - release 1.3
     - state
   * - 1. whole sign-off of both levels from one clean ``make signoff-900`` into an empty build folder
     - SIGNOFF PASS
     - rsb_slice_900 29 checks, record compared 23 of 23; acrux_rsb_900 31 checks, record compared 24 of 24
     - met
   * - 2. setup at SS with the uncertainty in, slice, top, flat
     - >= 0
     - +35.7 ps, +72.2 ps, +29.7 ps (flat, own check check-flat-timing)
     - met
   * - 2. hold, every corner and both modes, slice, top, flat
     - >= 0
     - +8.2 ps, +12.0 ps, +8.7 ps (FF); +34.3, +28.6, +22.8 ps at SS
     - met
   * - 3. SLVT share, slice, top, whole block (own check check-vt)
     - <= 32%
     - 1.34%, 6.98%, 2.19%; LVT 7.13%, 7.28%, 7.15%; leakage cost in the table below
     - met
   * - 4. IR drop at 1.25 times the grade's own virus, both levels (own check check-ir)
     - <= 3% per rail
     - 2.14% VDD, 2.53% VSS
     - met (estimate)
   * - 4. IR drop at 1x, each level's share
     - 0.3% slice, 2.1% top
     - slice 0.194%, 0.194%; top 1.51%, 1.83%
     - met (estimate)
   * - 5. idle against full load at 1.111 ns, standard cells (own check check-power)
     - <= 15%
     - 5.28% (4.13 of 78.36 mW)
     - met (estimate)
   * - 6. scan shift, every chain (own checks)
     - no failing chain
     - 0 of 8 (slice), 0 of 17 (top)
     - met
   * - 6. unknown control outputs after reset, RTL and netlist (own check check-reset)
     - 0
     - 0 at both levels
     - met
   * - 6. NACK rate of the sustained workload at 1.111 ns
     - >= 2.69 G/s
     - 2.70 G/s
     - met
   * - 6. NACK to eligible for dequeue
     - <= 8 cycles
     - 8 (13 to the fetch port, L = 5)
     - met
   * - 6. clock slew at the register pins, TT (sign-off's clocks check)
     - <= 60 ps
     - slice 43.5 ps, top 24.8 ps
     - met
   * - 6. hand-off views of both levels, each read back
     - every view
     - 9 of 9 at each level
     - met
   * - die areas (the grade's goals)
     - 12,516 and 138,306 um2
     - 12,515.8 and 138,305.9 um2, the part's outlines
     - met
   * - mutants caught, coverage of lines and branches
     - 85%, 70%; 90%
     - slice 90%, 95%, 100%, 100%; top 93.3%, 85%, 99.3%, 99.1%
     - met

``signoff/pending`` stays empty at both grade configurations.

What the grade changes
----------------------

The grade is built by the part's rules with ``GRADE=900`` into ``build/grade_900`` (``make TARGET-900``). Its
own files are:

=================================================== ============================================================
file                                                content
=================================================== ============================================================
``signoff/rsb_slice_900.limits.toml``,              the grade's locked limits
``signoff/acrux_rsb_900.limits.toml``
``signoff/rsb_slice_900.toml``,                     sign-off configurations: the part's, with the grade's limits,
``signoff/acrux_rsb_900.toml``                      constraints, design descriptions and build folder, the
                                                    slice's port budgets at half the grade's period, and the
                                                    top's slice macro naming the grade slice's run
``constraints/*_900.*.sdc``                         generated by ``scripts/grade_constraints.py``
``build/grade_900/designs/*_900.json``              generated by ``scripts/grade_design.py`` from the copy with
                                                    release 1.2's change
``flow/grade.mk``, ``flow/grade_900.mk``            the grade's targets and settings
``flow/rsb_slice/grade_900.mk``,                    the slice keeps the part's outline
``flow/rsb_slice/grade_900/floorplan.tcl``
=================================================== ============================================================

The grade's constraints differ from the part's only where the core period enters. The diff of the functional
constraints, with the generator's two header lines left out:

::

    rsb_slice.func.sdc
    < create_clock -name core_clk -period 1250 [get_ports core_clk]
    > create_clock -name core_clk -period 1111 [get_ports core_clk]
    < set half_period 625
    > set half_period 555.5

    acrux_rsb.func.sdc
    < create_clock -name core_clk -period 1250 [get_ports core_clk]
    > create_clock -name core_clk -period 1111 [get_ports core_clk]
    < set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
    > set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
    < set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
    > set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
    < set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
    > set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

The top's shift constraints change the crossings' two bounds in the same way, and the slice's shift
constraints do not change. Uncertainty, derates, the top's port budgets (NACK 625 ps, window updates 500 ps,
fetch ports 560 ps, AHB-Lite 1.0 ns) and every exception stay as they are, and no exception is added.

The design descriptions are generated from the copy that ``make eco-src`` patches. Their files name that copy,
and against its descriptions they differ only in the core clock:

::

    acrux_rsb_900.json against the copy's acrux_rsb.json
    <             "period_ns": 1.25,
    <             "target_ns": 1.25
    >             "period_ns": 1.111,
    >             "target_ns": 1.111

    rsb_slice_900.json against the locked rsb_slice.json, with the copy's folder taken out of the paths
    -   "period_ns": 1.25,
    -   "target_ns": 1.25
    +   "period_ns": 1.111,
    +   "target_ns": 1.111

The copy's top description differs from the locked one by the bench entry ``+test=reset_both,saturate`` of the
change's bench patch. So every bench, gate-level and mutant run of both grade levels runs the change's bench at
1.111 ns, with ``hclk`` at its own 2.5 ns. Sign-off notes that the descriptions' ``flow.sdc`` names the part's
constraints, from which the grade's are generated.

Causes and fixes
----------------

Release 1.2's layouts missed the grade by 88.5 ps in the slice and 16.4 ps at the top (run record Release 1.3
diagnosis). Every failing path was cell delay: 15 to 27 cells, wires of 7 to 65 ps, mostly RVT and LVT cells,
built by synthesis for 1.25 ns. The two levers that fit every class were synthesis against the grade's clock
and threshold assignment on the failing cones, both of which the part's flow already applies once its
constraints give the grade's period. The first grade layouts of both levels met setup and hold with margin at
every class, so no further lever (useful skew, macro orientation, timing-driven placement, the tree's slew aim
or other margins) was justified by the reports, and none was tried.

=============================================== ========================== ==========================
step                                            slice, 1.2 -> 1.3          top, 1.2 -> 1.3
=============================================== ========================== ==========================
cells after synthesis                           21,065 -> 20,477           24,814 -> 24,513
synthesis's estimate of the worst slack         -33.7 -> -142.4 ps         -284.9 -> -232.6 ps
threshold swaps, repair after placement         no such step               4,668 -> 5,015
repair after the tree, worst slack              -208.5 to +48.7 ps ->
                                                -268.4 to +21.3 ps
threshold swaps, repair after the tree          1,485 -> 2,351             4,627 -> 5,346
threshold swaps, repair after global routing    87 -> 1,888                828 -> 783
hold buffers, all repairs                       1,400 -> 1,487             2,071 -> 3,299
=============================================== ========================== ==========================

Synthesis's estimates are at each release's own period. A threshold swap may go to any of the three
classes.

Worst setup slack at SS by class, from ``scripts/grade_paths.tcl`` on release 1.2's layouts (run
grade_900_diag) and on the grade's (run final_900_881de8e, ``make grade-paths-900``), against the grade's
constraints. The flow's SPEF is read here, so the slice's figure is 6 ps under sign-off's extraction.

=============================================== ================== ================== ==================
class                                           slice, 1.2 -> 1.3  top, 1.2 -> 1.3    flat, 1.2 -> 1.3
=============================================== ================== ================== ==================
dequeue check into the fetch buffer's count     -88.5 -> +77.1                        -88.5 -> +77.1
window check and merge into the bitmap write    -64.0 -> +29.7                        -64.0 -> +29.7
clock gate enables                              -59.8 -> +75.2     -9.9 -> +86.6      -59.8 -> +75.2
scheduler pick and head read                    -58.6 -> +56.0                        -58.6 -> +56.0
free list allocation                            -56.9 -> +56.9                        -56.9 -> +56.9
S2 outcome (enqueue, drop, duplicate event)     -42.2 -> +89.3                        -42.2 -> +89.3
fetch merge to the east ports                                      -16.4 -> +84.0     -16.4 -> +84.0
NACK lane inputs                                                   -3.6 -> +72.3      +10.1 -> +87.0
window lane inputs                                                 +50.9 -> +103.9    +64.6 -> +118.7
slices' ready into the top's FIFOs                                 +52.3 -> +123.4    +53.4 -> +124.7
all endpoints, worst                            -88.5 -> +29.7     -16.4 -> +72.3     -88.5 -> +29.7
failing endpoints                               475 -> 0           19 -> 0            3,817 -> 0
hold at FF, worst                               +10.7 -> +8.7      +11.2 -> +11.0     +10.7 -> +8.7
=============================================== ================== ================== ==================

No class had to be closed in the RTL. Crossings, resets and the scan enable had no endpoint near failing in
either release.

Failures on the way
-------------------

The first grade slice (run slice_g900_01) passed its whole sign-off but for the missing record, with an outline
of 135.54 x 92.07 um. The part's floorplan sets the slice's height by the starting utilization of its own
netlist, and the grade's synthesis gave 3,104.8 um2 of cells against 3,107.8, one row less. The top built on it
(run top_g900_01) moved its M9 straps by 0.27 um, so its bumps no longer matched ``signoff/acrux_rsb.bumps.toml``
and rebuilt failed. The grade's floorplan hook now sets the part's height of 334 rows and stops if the macro
row's width differs from the part's (seen to stop on a wrong width). Flat timing of that first pair gave
+5.3 ps of setup and +0.3 ps of hold at SS. On the pair with the part's outline it gives +29.7 and +22.8 ps.

The first whole run of the grade's top with the held outline (run record_900) passed 29 checks and failed levels:
the top's configuration did not name the grade slice's whole run, which is not under the part's folder, so
levels found no run of the slice's GDS, and power and drop counted the slices at nothing (10.63 mW on the virus,
0.35% of drop at 1x). The top's slice macro now names that run. A partial run with power, ir and levels (run
record_900_power) then gave 508.71 mW on the virus and 1.83% of drop at the top at 1x, and levels passed.

The grade against the 800 MHz part
----------------------------------

800 MHz figures come from run final_5248c3b (release 1.2), 900 MHz figures from run final_900_881de8e, which
gave the figures of runs record_900 and record_900_power again, unless named otherwise.

=========================================== ============================ ============================
figure                                      800 MHz, release 1.2         900 MHz, release 1.3
=========================================== ============================ ============================
setup at SS, slice / top / flat             +59.2 / +133.2 / +50.5 ps    +35.7 / +72.2 / +29.7 ps
hold at FF, slice / top / flat              +10.6 / +12.6 / +10.7 ps     +8.2 / +12.0 / +8.7 ps
placed cells, slice / top / whole block     23,597 / 31,238 / 220,014    23,337 / 33,044 / 219,740
cell area, slice / top                      3,717.1 / 5,302.3 um2        3,743.9 / 5,448.2 um2
SLVT share, slice / top / whole block       0.78% / 1.34% / 0.86%        1.34% / 6.98% / 2.19%
LVT share, slice / top / whole block        5.66% / 6.05% / 5.72%        7.13% / 7.28% / 7.15%
leakage at TT by threshold, slice, uW       SLVT 2.68, LVT 2.72,         SLVT 4.32, LVT 3.12,
                                            RVT 2.91                     RVT 2.90
leakage at TT by threshold, top, uW         SLVT 3.96, LVT 3.72,         SLVT 25.08, LVT 4.13,
                                            RVT 4.25                     RVT 4.17
slice clock tree at SS, latency / skew      167.9 / 28.8 ps              168.6 / 25.5 ps
slice clock slew at TT                      52.6 ps                      43.5 ps
top clock tree at SS, latency / skew        435.9 / 205.4 ps             452.7 / 204.3 ps
virus power, one slice / whole block        57.00 / 465.15 mW            62.26 / 508.71 mW
full-load power, standard cells             67.44 mW                     78.36 mW
idle power, standard cells                  3.59 mW (5.32%)              4.13 mW (5.28%)
drop at 1x, slice / top (worse rail)        0.202% / 1.68%               0.194% / 1.83%
=========================================== ============================ ============================

The slices' threshold mix moved by a few hundred cells, and the top gained about 1,900 SLVT cells. Leakage of the standard cells stays in the
microwatts at TT, against 1.55 mW of each slice's register files by their view, so the SLVT share costs about
20 uW of leakage at the top and 1.6 uW in each slice (``make vt-leakage-900``; the 800 MHz column with
``LEAKAGE_FROM`` on run final_5248c3b's build). The clock-tree rows are sign-off's figures (the top's skew
there counts the wake flops clocked at the slices' taps).

Power by group on the sustained workload, standard cells in mW at TT (``make check-power`` and
``make check-power-900``; 800 MHz from run final_5248c3b on the top before the ECO):

============= ========== ========== ========== ========== =========== ===========
group         top 800    top 900    8 slices   8 slices   block 800   block 900
                                    800        900
============= ========== ========== ========== ========== =========== ===========
clock tree    2.573      2.952      14.661     16.527     17.234      19.479
registers     3.730      4.203      17.377     19.488     21.107      23.690
clock gates   0.514      0.578      1.960      2.207      2.474       2.786
logic         3.216      3.516      13.073     14.640     16.288      18.156
buffers       3.064      4.068      7.271      10.182     10.334      14.250
all           13.096     15.317     54.342     63.044     67.438      78.361
============= ========== ========== ========== ========== =========== ===========

The grade's full load is 16.2% above the part's, against 12.5% from the clock alone. The rest is in the
buffers: the repair at the shorter period added hold and repeater buffers at both levels.

The drop maps of both levels on the grade's virus (``make ir-maps-900``, red at each level's share at 1x):

.. figure:: ../doc/images/rsb_slice_900_ir.png

   Slice, VDD on the left and VSS on the right.

.. figure:: ../doc/images/acrux_rsb_900_ir.png

   Top, VDD on the left and VSS on the right.

The 800 MHz part
----------------

The makefiles that the part reads changed for the grade (the rules take the grade's files when ``GRADE`` is
set, and CI gained a step), so the part was built and signed off again from a fresh clone of commit 4f60654
(run final_800_4f60654: ``make signoff``, then ``make eco-layout eco-views``, ``make eco-signoff`` and
``make eco-checks`` on the same build, 6,511 s). Every figure of its three reports equals that of release 1.2's
run final_5248c3b except the RTL simulation's run time (106 of 107 at the slice, 114 of 115 at the top, 119 of
120 for the ECO layout), the record check compared 23, 24 and 24 figures, and the own checks gave release
1.2's figures again (flat setup +50.5 ps at SS, full load 67.45 mW and idle 3.59 mW on the ECO layout, drop at
1.25 times 1.98% and 2.35%). Release 1.2's column of the README therefore names this run beside
final_5248c3b.

After 4f60654, ``git diff 4f60654 881de8e`` and the commits of documents that follow list only the grade's own
files (``flow/grade_900.mk``, ``flow/rsb_slice/grade_900.mk``, ``flow/rsb_slice/grade_900/floorplan.tcl``,
``signoff/acrux_rsb_900.toml``, ``scripts/vt_leakage.tcl``), which the part's build does not read, and the
documents, pictures, run records and run tables. Of these the part reads only ``runs/signoff.csv``, in which
the grade's rows were added and the part's rows are unchanged.

What was not run or checked
---------------------------

Coupling delay and glitch noise on the top's long nets over the slices are analyzed by no check of the flow or
of sign-off, at either speed. The grade has no ECO layout and no ECO check. ``make diagnosis`` was not run on the
grade. The grade's figures of power, drop and paths through the register files are estimates.
