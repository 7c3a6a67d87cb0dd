Release 1.4
===========

Release 1.4 puts spare cells into the base layers of both levels of the 800 MHz part and signs that base off
with release 1.2's function, then makes release 1.4's register change (``eco/bus_errors``: byte and halfword
reads served as word reads, STATUS bit 2 as an error flag, ID 0x52534202) as a metal-only ECO on the routed
layout of the functional ECO ``eco/saturating_counters``. RTL, bench and design descriptions are release 1.0's,
and ``signoff lock`` passes. Power, drop and paths through the register files rest on the register file's
typical-only view and are estimates.

Its run is final_r14_4cd10c1 on commit 4cd10c1: the steps of ``make signoff`` from a fresh clone into an empty
build folder, in its order and with ``--record`` at every sign-off, one whole sign-off at a time, with the flows
and own checks of the next steps run beside the top's and the functional ECO's sign-offs to save time (script
outside the repository; 2.4 hours in all). The layouts of every level changed with
the spares, so the run renewed the record of each level in ``runs/signoff.csv``, and the record check is not
applicable in it.

Two signing runs failed before it. Run final_r14_9cfe8d3 stopped at the slice, whose drop on VSS was 0.303%
against its share of 0.3%; the slice's grid got a sixth M5 strap pair to each pair of register-file columns.
Run final_r14_56f25b5 was stopped during the top's sign-off, whose exception check found the false path from
``hresetn`` matching no path in that top, and whose ECO patches no longer matched the committed targets and
lists, which came from layouts before the grid change. The false path now holds for synthesis and the flow
only, the targets and lists were set from that run's patches, and the synthesized top, layouts and patches of
final_r14_4cd10c1 came out the same as that run's.

Verdicts
--------

::

    SIGNOFF PASS rsb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acrux_rsb: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS acrux_rsb_eco: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS acrux_rsb_metal_eco: 31 passed; not applicable: antenna, faults, record

Lines of the reports and the own checks:

::

    rsb_slice ir drop/VDD 0.18 % (at most 0.3); drop/VSS 0.17843 % (at most 0.3)
    rsb_slice goals setup_slack_func_SS_ns: 0.064155 (at least 0.025)
    acrux_rsb goals placed_cells: 32058 (at most 36000); setup_slack_func_SS_ns: 0.1265; power_mw: 465.46 (at most 467.64)
    acrux_rsb_eco frozen: ports, pins, pin_order, outline, clock_tree, placement 0 changes (926 listed)
    acrux_rsb_eco goals cells_added 1095 (at most 1294); cells_removed 926 (at most 1521); nets_rerouted 3075
    acrux_rsb_metal_eco frozen: ports, pins, pin_order, outline, clock_tree, base_layers 0 changes;
        layer/M6, V6, M7, V7, M8, V8, M9 0 changes; clock_tree: frozen.except allows 1 change
    acrux_rsb_metal_eco goals cells_added 0; cells_removed 0; cells_resized 0; cells_moved 0;
        nets_rerouted 112 (at most 112)
    check-flat-timing: FIGURE flat_setup_slack_ps_SS 55.2, flat_hold_slack_ps_FF 10.3, FLAT PASS SS, FLAT PASS FF
    check-power: idle standard-cell power is 5.28% of full load (limit 15%), 67.908 mW within 68.100 mW
    check-ir: levels VDD 1.960%, VSS 2.319% at 1.25 times (the same with either ECO layout)
    metal-check-flops: spare_23_dffhqn_0 hold 73.8 ps at FF, clock slew 20.0 ps at TT

Spare cells
-----------

The plan is in the Acrux-RSB design specification, section Spare cells. Each module holds 15 RVT cells with its
own ties. The slice has 22 modules, 12 of them over the NACK pipeline and the scheduler, and the top 37, 14 of
them about the register block and 8 over the fetch merge. ``make check-spares`` found every module tied as
planned at both levels of the signing run, and the functional ECO's layout with every spare unused
(``make eco-check-spares``).

================= ===== ======= ====== =======================================
cell              slice top     block  use
================= ===== ======= ====== =======================================
INVx1             44    74      426    two a module
NAND2x1           44    74      426    two a module
NOR2x1            44    74      426    two a module
AOI22x1           22    37      213
OAI22x1           22    37      213
AO22x1            22    37      213    a multiplexer with an inverter
XOR2x1            22    37      213
BUFx2             22    37      213
DFFHQNx1          22    37      213
DFFASRHQNx1       22    37      213    held in reset
TIELOx1, TIEHIx1  44    74      426
all               330   555     3,195  eight slices and the top
================= ===== ======= ====== =======================================

The slice places 23,876 cells, 330 of them spares (1.38%), and the top 32,058, 555 of them spares (1.73%)
(``make figures`` in run final_r14_4cd10c1). The spares draw leakage alone, under 0.1 uW at TT at either
level; in the power check's groups they show 0.000 mW.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2's figures come from run final_5248c3b, release 1.4's from run final_r14_4cd10c1 on the base layers
(the top before either ECO), unless named otherwise.

=========================================== ============================ ============================
figure                                      release 1.2                  release 1.4
=========================================== ============================ ============================
setup at SS, slice / top / flat             +59.2 / +133.2 / +50.5 ps    +64.2 / +126.5 / +55.2 ps
hold at FF, slice / top / flat              +10.6 / +12.6 / +10.7 ps     +11.0 / +12.7 / +10.3 ps
placed cells, slice / top / whole block     23,597 / 31,238 / 220,014    23,876 / 32,058 / 223,066
spares, slice / top / whole block           none                         330 / 555 / 3,195
cell area, slice / top                      3,717.1 / 5,302.3 um2        3,755.0 / 5,363.0 um2
SLVT share, slice / top / whole block       0.78% / 1.34% / 0.86%        1.35% / 1.10% / 1.31%
leakage at TT, standard cells, slice / top  8.31 / 11.93 uW              10.86 / 11.36 uW
slice clock tree at SS, latency / skew      167.9 / 28.8 ps              168.9 / 34.9 ps
slice clock slew at TT                      52.6 ps                      47.0 ps
top clock tree at SS, latency / skew        435.9 / 205.4 ps             440.4 / 203.3 ps
virus power, one slice / whole block        57.00 / 465.15 mW            57.05 / 465.46 mW
full-load power, standard cells             67.44 mW                     67.91 mW
idle power, standard cells                  3.59 mW (5.32%)              3.59 mW (5.28%)
drop at 1x, slice / top (worse rail)        0.202% / 1.68%               0.180% / 1.68%
drop at 1.25x, both levels added            1.98% / 2.35%                1.96% / 2.32%
=========================================== ============================ ============================

Leakage at TT by threshold (``make vt-leakage-900 LEAKAGE_FROM=`` the run's build): slice SLVT 4.92, LVT 3.07,
RVT 2.87 uW, with its 330 spares at 0.03 uW; top SLVT 3.62, LVT 3.42, RVT 4.32 uW, with its 555 spares at 0.05 uW.
The slice's SLVT cells went from 207 in the trial placements to 322 with the sixth strap pair, and its setup
from +117.1 to +64.2 ps; both stay within release 1.2's bounds.

Power by group on the sustained workload, standard cells in mW at TT (``make check-power``; release 1.2 from
run final_5248c3b):

============= ========== ========== ========== ========== =========== ===========
group         top 1.2    top 1.4    8 slices   8 slices   block 1.2   block 1.4
                                    1.2        1.4
============= ========== ========== ========== ========== =========== ===========
clock tree    2.573      2.528      14.661     14.830     17.234      17.359
registers     3.730      3.764      17.377     17.362     21.107      21.126
clock gates   0.514      0.513      1.960      1.955      2.474       2.468
logic         3.216      3.193      13.073     13.365     16.288      16.559
buffers       3.064      3.021      7.271      7.377      10.334      10.397
spares        none       0.000      none       0.000      none        0.000
all           13.096     13.019     54.342     54.890     67.438      67.909
============= ========== ========== ========== ========== =========== ===========

The slice's full load rose by 0.07 mW a copy with its new placement, the top's fell by 0.08 mW, and the
whole standard-cell load by 0.47 mW (0.7%), within release 1.2's bound of 68.1 mW.

Three things failed on the way to the signed base:

1. The first modules named each tie net like its tie cell (``spare_N_tie_low``). A netlist reader takes such a
   name as declared twice, so sign-off's power run on the first placed slice stopped. The nets are now
   ``spare_N_low`` and ``spare_N_high``.
2. On the first top with spares, 283 core registers missed setup by up to 260 ps from ``hresetn``. Synthesis,
   given the slice's new timing view, had merged the test-mode bypass of the crossing reset into gates whose
   other inputs keep its arc alive for the timer, so the case analysis on ``test_mode`` no longer cut it.
   ``hresetn`` reaches the core domain in functional mode only through its register and synchronizer, and the
   constraints now say so with a false path into ``core_clk`` and its reason.
3. The register block's dense grid first held two modules, since its region is 6 um wide. The register change
   then needed 57 spares, reached modules up to 60 um away, broke the slew limit at 57 pins and missed setup by
   529 ps through ten spare stages in a row. The dense grid now reaches 10 um beyond the block's cells at a
   pitch of 9 um (14 modules), and the top's coarse grid went from 32 to 40 um to keep the share.

The functional ECO
------------------

``eco/saturating_counters`` was made again on the new top, as for release 1.2, with its targets set again from
its patch before the layout (1,025 cells, 1,025 nets and 1,695 pins on release nets, 1,580 cells in the release
cones, so at most 1,230 cells added, 1,580 removed and 4,656 nets rerouted). Its edit leaves every spare where it
is and unused: the spares are dont_touch, and the edit's repair holds every cell but its own.

In run final_r14_4cd10c1 the frozen check found no change to ports, pins, pin order, outline, clock tree or
placement but the 926 listed gates; the goals read 1,095 cells added, 926 removed, 0 moved, 0 resized and 3,075
nets rerouted. The layout places 32,227 cells, meets setup at SS by +126.5 ps and hold at FF by +12.6 ps, and
draws 465.46 mW on the virus. ``make eco-check-spares`` found every spare of the layout tied and unused.
Its own checks (``make eco-check-layout``, run again from the signing run's clone after the run, as the list of
open items says) passed: scan shift 0 of 17 chains failing; no unknown control output after reset; flat setup
+55.2 ps at SS, hold +32.5 ps at SS and +10.3 ps at FF; full load 67.91 mW and idle 3.59 mW (5.29%). The drop at
1.25 times the virus, with the slice's and this layout's sign-off, was 1.96% on VDD and 2.32% on VSS
(``make eco-check-ir`` in the run).

The metal-only ECO
------------------

The change's RTL patch adds a size decode, a STATUS read term, the flag ``error_flag_q`` and the read bits; its
bench patch adds the run ``bus_errors`` (with ``reset_ahb``, so the runs stay twelve) and checks STATUS bit 2 in
every run. ``make metal-bench-faults`` fails the bench on release 1.2's RTL and on three fault patches
(``flag_not_cleared``, ``byte_read_offset3``, ``flag_one_edge_late``) with 25 or 26 BENCH FAIL lines each. The
review of the change is in the Acrux-RSB design review, DR-26 to DR-37.

``make metal-edit`` found five start nets whose loads, given a new function, make every register compute its new
next state, and one new register. Their new logic took 63 spare gates (20 NAND2, 21 NOR2, 15 INV, 3 AOI22 and 4
OAI22) and the spare flop ``spare_23_dffhqn_0``; the edit moves 10 pins of start cells and touches 112 nets, its
new ones included. It was proved equal to the patched netlist by SAT at the 354 registers that a moved pin
reaches, after 7 counterexamples. The targets were set from these figures before the layout: no cell added,
removed, moved or resized, and at most 112 nets rerouted. The flop's true output is a spare inverter's, on a
net named ``u_regs.error_flag_q``. The route took 23 s, with no violation on a changed net and no wiring fault
in its first round.

``make metal-masks`` compared the routing of every net with the start's: 112 nets changed, no component, and
the changed segments and vias lie on M1 (462, the first vias' landings at the cells' pins), M2 (1,328), M3
(1,071), M4 (1,319) and M5 (357), with vias VIA12 (462), VIA23 (600), VIA34 (390) and VIA45 (690). No wire or
via on M6 and above, nor V5, changed.

In the signing run the metal layout's frozen check found no change to ports, pins, pin order, outline or base
layers, and none on M6 to M9 and their vias; the clock tree changed only by the listed spare flop. The goals
read 0 cells added, removed, resized and moved and 112 nets rerouted. The layout meets setup at SS by +126.5 ps
and hold at FF by +12.6 ps, and draws 465.46 mW on the virus; sign-off's RTL check proved the final netlist equal
to the doubly patched RTL, and its equivalence check to the edit's netlist.

The own checks of the metal layout (``make metal-checks``) passed: scan shift 0 of 17 chains failing, with 74
spare flops off the chains, the flag's among them; no unknown control output after reset on the doubly patched
RTL and on the netlists; flat setup +55.2 ps at SS, hold +32.8 ps at SS and +10.3 ps at FF; full load 67.92 mW
and idle 3.59 mW (5.29%); the flag's flop holds by +73.8 ps at FF and +109.5 ps at TT with a clock slew of
14.9 ps at FF and 20.0 ps at TT; and the drop at 1.25 times the virus with this layout's sign-off was 1.96% on VDD and 2.32% on VSS
(``make metal-check-ir``). ``make metal-check-spares`` found every other spare still tied.

.. figure:: ../doc/images/acrux_rsb_metal_eco.png

   The metal-only change about the register block: spares red, those it used blue, cells whose pins it moved
   green, and the wires of its changed nets black.

Four things failed on the way:

1. The first edits rested on random simulation alone. Its patterns almost never made a byte read of a core
   register with the core up, so the edit left ``bus_state_q[1]`` unchanged, and sign-off's RTL check found 66
   registers different from the RTL. The mapping now proves the edit equal to the patched netlist by SAT at
   every register that a moved pin reaches (354), and adds each counterexample to its patterns; the signed
   edit needed 7 counterexamples.
2. The first spare flop drove a net named after the register from its inverted output, and sign-off's RTL check
   then found the flag and ``hrdata_q[2]`` different. The named net is now the flop's true output.
3. The first bindings took spares far from the logic they served (above, under Spare cells), and a cut driven by
   an INVxp33 broke the slew limit. Gates are now bound, inputs first, to the spare nearest what they connect,
   and a cut of several equal nets takes the strongest driver near the change.
4. The route left three end-of-line spacings on M2 at two neighbouring spares' pins, and neither routing them
   again nor trading a gate's inputs avoided them. A route that leaves violations at spares names them, and the
   edit is made again without them; the signed layout needed one such round.

Crosstalk
---------

Neither the router nor the timer can report, without changing the layout, the nets that the router's repair
would buffer against crosstalk: the repair has no report-only mode, the router's note-only timing repair prints
only totals, and OpenROAD and OpenSTA have no crosstalk command. ``make crosstalk-trial`` therefore runs the
repair with the cure on in a scratch copy of the routed top, counts the buffers by released net and takes them
back; the layout is not changed. On release 1.2's top (run final_800_4f60654) it added 4,094 buffers on 3,732
nets, and on release 1.4's top (the layout of run final_r14_4cd10c1) it added 4,138 buffers on 3,801 released nets, and
took them back. The worst nets by coupled capacitance are the
fetch ports' data outputs, such as ``fetch2_data[29]`` (31.5 of 38.7 fF coupled, 16.8 fF from
``fetch2_data[21]``), the bus's read data and repair buffers' nets at the slices' pins. The cure stays off and crosstalk
stays unchecked.

The 900 MHz grade
-----------------

The grade's build reads the part's flow files, which now insert spares, and its design descriptions now name its
own constraints. Its files therefore changed after release 1.3, and the grade needs the same spares and a clean
``make signoff-900`` again; that run was not made in this release. Release 1.3's figures stand for the layouts of
commit 881de8e, and the grade is listed as pending.

What was not run or stays open
------------------------------

* The 900 MHz grade was not built or signed off again (above).
* The review cases DR-29 and DR-36 have no test, and parts of others are open (Acrux-RSB design review,
  section Open cases of DR-26 to DR-37).
* STATUS bit 2 is a spare flop on no scan chain; scan does not test it.
* ``make metal-bench-faults`` was run once outside CI on the bench patch (release 1.2's RTL and the three fault
  patches each give 25 or 26 BENCH FAIL lines) and not at gate level.
* The record check is not applicable in the signing run, which renewed every level's record; no run has yet
  compared release 1.4 against its record.
* During the signing run, the make of the own checks beside the sign-offs built the functional ECO's layout and
  the metal layout again while the functional ECO's sign-off ran, since their prerequisites looked newer. Both
  came out the same (the same patch, removed gates, spare flop and figures), and the sign-off passed; the own
  checks of the functional ECO's layout, whose power run had met the layout being rewritten, were run again
  from the same clone afterwards.
* The spare check of the routed levels (``make check-spares``, ``eco-check-spares``) was run on the signing run's
  build after the run, from the repository at a later commit; the run's script did not call it.
* Crosstalk stays unchecked (above).
