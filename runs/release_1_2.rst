Release 1.2
===========

Release 1.2 takes back area and power at both levels with the function, the limits and the outlines of
release 1.0, and carries release 1.1's change onto the new layout. The RTL, the testbench and the design
descriptions are those of release 1.0 and stay locked. The causes were read first (run record Release 1.2
diagnosis), judged in trial layouts that reached routing and sign-off's slack, electrical and clock checks,
and then built from a clean checkout. Release 1.2 is the ECO layout of ``eco/saturating_counters`` on the new
routed top. Power and drop rest on the register file's typical-only view and are estimates.

Its run is final_5248c3b: a clean ``make signoff`` from a fresh clone of commit 5248c3b into an empty
build folder, then ``make eco-layout eco-views``, ``make eco-signoff`` and ``make eco-checks`` on the same
build (98 minutes in all, with the ECO beside the top's sign-off), and ``make diagnosis``. Before it, the
figures of ``runs/signoff.csv`` had been renewed with ``--record`` in partial runs on the same layouts
built in another folder; the top's and the ECO's virus power there were computed as their own cells'
power plus eight slices at the slice's recorded 57.00 mW, because a partial run of the top has no whole
slice run to take the slices' power from. Every whole run of final_5248c3b compared its figures with that
record.

Verdicts
--------

::

    SIGNOFF PASS rsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acrux_rsb: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS acrux_rsb_eco: 32 passed; not applicable: antenna, faults

Lines of the reports:

::

    acrux_rsb goals placed_cells: 31238 (at most 36000)
    acrux_rsb goals setup_slack_func_SS_ns: 0.13318 (at least 0.025)
    acrux_rsb goals power_mw: 465.15 (at most 467.64)
    rsb_slice goals setup_slack_func_SS_ns: 0.059181 (at least 0.025)
    acrux_rsb_eco goals cells_added: 948 (at most 1121); cells_removed: 817 (at most 1532)
    acrux_rsb_eco goals cells_resized: 0; cells_moved: 0; nets_rerouted: 2887 (at most 4786)
    acrux_rsb_eco goals placed_cells: 31369 (at most 36000); setup_slack_func_SS_ns: 0.13345; power_mw: 465.15
    acrux_rsb_eco frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes
    acrux_rsb record 24 of 24, acrux_rsb_eco record 24 of 24: each figure within 2% of its record
    acrux_rsb_eco gatesim final/test=reset_both,saturate: passes from seed1, seed2, seed3, ones
    check-power (ECO layout): full-load standard-cell power 67.446 mW is within the bound of 68.100 mW
    check-power (ECO layout): idle standard-cell power 3.590 mW is within the bound of 3.740 mW

Targets
-------

Every figure in the release 1.2 column comes from run final_5248c3b on commit 5248c3b (``make signoff``,
then ``make eco-signoff``, ``make eco-checks`` and ``make diagnosis`` on the same build). The die areas
and the views read back were read from that run's sign-off reports and view logs. The release 1.0 column
comes from run release_1_0_03 on commit 607da5b (repeaters from ``make diagnosis`` on that run's layout),
and a figure marked release 1.1 from run final_2ffa83e on commit 2ffa83e (``runs/runs.csv``). Every target
is met and ``signoff/pending`` is empty. Timing, power and drop through the register files rest on their
typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 16 25 25 10

   * - target
     - limit
     - release 1.0
     - release 1.2
     - state
   * - slice whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - met
   * - top whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks; record of ``runs/signoff.csv`` compared, 24 of 24
     - met
   * - ECO whole sign-off (release 1.2's layout)
     - SIGNOFF PASS
     - SIGNOFF PASS, 32 checks (release 1.1)
     - SIGNOFF PASS, 32 checks; record compared, 24 of 24
     - met
   * - top placed cells, ``make figures``
     - <= 36,000
     - 42,832
     - 31,238; the ECO layout 31,369
     - met
   * - placed cells, whole block
     - about 208,000
     - 238,624
     - 220,014 (8 x 23,597 + 31,238), 5.8% over the estimate
     - recorded
   * - full-load power, sustained workload, standard cells
     - <= 68.1 mW
     - 71.7 mW
     - 67.45 mW on the ECO layout (67.44 mW before the ECO), ``make eco-checks`` and ``make checks``
     - met (estimate)
   * - power on the virus, whole block
     - <= 467.6 mW
     - 467.6 mW
     - 465.1 mW, each slice at 57.00 mW (ECO 465.15 mW)
     - met (estimate)
   * - idle power, standard cells
     - <= 3.74 mW
     - 3.74 mW
     - 3.59 mW on the ECO layout (3.59 mW before the ECO)
     - met (estimate)
   * - idle against full load
     - <= 15%
     - 5.21%
     - 5.32% on the ECO layout
     - met (estimate)
   * - slice setup at SS
     - >= +25 ps
     - +76.1 ps
     - +59.2 ps
     - met
   * - top setup at SS
     - >= +25 ps
     - +99.5 ps
     - +133.2 ps
     - met
   * - ECO setup at SS
     - >= +25 ps
     - +87.4 ps (release 1.1)
     - +133.4 ps
     - met
   * - flat timing of the ECO layout with the slices' netlists
     - setup >= +25 ps at SS, hold >= 0
     - setup +62.8 ps SS, hold +10.6 ps FF (release 1.1)
     - setup +50.5 ps SS, hold +30.3 ps SS and +10.7 ps FF, root gates >= +75.5 ps
     - met
   * - hold, every corner and mode
     - >= 0
     - slice +10.3 ps, top +11.6 ps (FF); ECO +11.7 ps (release 1.1)
     - slice +10.6 ps, top +12.6 ps, ECO +12.5 ps (FF)
     - met
   * - IR drop at 1.25x virus, both levels
     - <= 3% per rail
     - 1.96% VDD, 2.33% VSS
     - 1.98% VDD, 2.35% VSS (the same with the ECO layout)
     - met (estimate)
   * - IR drop at 1x virus, each level's share
     - 0.3% slice, 2.1% top
     - 0.179%, 0.178%; 1.39%, 1.68%
     - 0.199%, 0.202%; 1.39%, 1.68%
     - met (estimate)
   * - clock slew at register pins, TT
     - <= 60 ps
     - slice 24.1 ps, top 25.6 ps
     - slice 52.6 ps, top 25.4 ps
     - met
   * - SLVT share of cells
     - <= 32%
     - 1.26%
     - 0.86% (top 1.34%, slice 0.78%)
     - met
   * - scan shift, every chain
     - no failing chain
     - 0 of 8, 0 of 17
     - 0 of 8 (slice), 0 of 17 (top, and the ECO layout)
     - met
   * - no unknown control output after reset
     - 0
     - 0
     - 0 at both levels, RTL and netlist (ECO layout and release top)
     - met
   * - NACK rate, NACK to eligible
     - >= 2.38 G/s, <= 8 cycles
     - 2.400 G/s, 8
     - 2.400 G/s, 8 (the RTL and bench are release 1.0's)
     - met
   * - mutants caught, coverage
     - 85%, 70%; 90%
     - slice 90%, 95%, top 93.3%, 85%; 100%, 99.3% lines
     - the same
     - met
   * - die area, both levels
     - 12,516 and 138,306 um2
     - 12,515.8 and 138,305.9 um2
     - 12,515.8 and 138,305.9 um2
     - met
   * - hand-off views read back
     - every view
     - 9 of 9 at each level
     - 9 of 9 at each level and for the ECO layout
     - met
   * - top hold buffers
     -
     - 3,606
     - 2,071 (1,399 on scan links)
     - recorded
   * - top repeaters, ``make diagnosis``
     -
     - 18,352
     - 6,374
     - recorded

The ECO layout is ``doc/images/acrux_rsb_eco_routed.png``, and the top's repeaters before and after are
``doc/images/acrux_rsb_buffers_before.png`` and ``acrux_rsb_buffers_after.png`` (``make diagnosis``).

Causes and fixes
----------------

**Crosstalk cure of the router.** The router buffers nets that enter or cross a hardened block for sharper
edges by default, which no limit of the specification or of sign-off asks for. At the top it reported 8,206
such nets at global route and added 9,373 buffers there. The cure is turned off in the top's router settings
(``tools/layout/acrux_rsb.tcl``). Without it the NACK lanes' input paths ended at +26.0 ps at SS (trial
top_r12_nocure), because the flow repaired setup to a margin of 0, so setup is now repaired to 50 ps, which
gave +80.7 ps in sign-off (top_r12_margin50).

**Timing-driven placement.** The placer ran its own design repair and kept its buffers (3,801 in release 1.0,
991 without the cure). With slack to spare it is not needed. Placed without timing drive, the top kept 157
such buffers and its hold repair took 2,404 buffers against 4,387 (top_r12_untimed). The slice places the
same way (slice_r12_untimed).

**The slice's clock tree.** The tree builder aims at a slew of 37.5 ps at SS at the register pins by default,
far inside sign-off's 60 ps at TT, and built 239 buffers. Aimed at 80 ps it builds about 100, and the clock
power of a slice on the virus falls from 1.632 to 1.504 mW with a clock slew of 52.6 ps at TT
(slice_r12_slew80, slice_r12_untimed). The option is the router's own and stands in ``tools/tools.mk``.

**ECO patch.** The ECO script reuses a release net where the routed gate of the same name drives it. On the
new top, repair had remapped two such gates to other functions, so the first ECO layout counted events in the
virus run at gate level, and sign-off's equivalence check failed on 17 scan outputs. ``eco/cones.py`` now
reuses a net only where a simulation of the routed netlist gives it the release net's value, and the ECO's
targets were set again from the corrected patch before its layout.

Trials that were not kept
-------------------------

========================= ====================================================== ============================
trial                     change                                                  result
========================= ====================================================== ============================
top_r12_hb                the kit's delay cells freed                            32,052 top cells, but port and
                                                                                  repair buffers became delay
                                                                                  cells
top_r12_holdcells         delay cells for hold repair only                       3,558 hold cells against
                                                                                  3,649, no gain
top_r12_gates,            leaf clock gates of six registers or more one size     1,617 fewer top cells, but idle
slice_r12_gates           up, so that no tree buffer stands behind them          power 3.72 mW against 3.53, and
                                                                                  slice clock power up
top_r12_hold10            top hold margin 10 ps instead of 15                    4,541 hold buffers against 4,387
top_r12_slew55            top clock tree aimed at 55 ps                          hold buffers 4,387 to 5,783
slice_r12_hold5           slice hold margin 5 ps                                 1,423 hold buffers against
                                                                                  1,565, power unchanged
slice_r12_spend           the router's slack-for-area setting, setup margin      6 shorts after detailed
                          40 ps                                                  routing
power recovery            the router's power recovery at global route on         taken back by the router, no
                          top_r12_margin50                                       area saved
========================= ====================================================== ============================

The hold buffers of the scan links are not a matter of skew. At FF the skew behind them is 0.9 ps at the
median (``make diagnosis`` on release 1.0), and a flop's output reaches the next scan input faster than its
hold time, the uncertainty and the margin allow.

Before and after
----------------

Before is release 1.0 (run release_1_0_03, commit 607da5b; final_2ffa83e rebuilt the same layouts), after is
release 1.2 (run final_5248c3b). Cell counts are ``make figures``'s (taps, fill and hard blocks aside), the
repeaters of the top ``make diagnosis``'s, power the own power check's on the typical corner.

Cells of each level (``make figures``):

=================== ========== ========== ========== ==========
kind                slice 1.0  slice 1.2  top 1.0    top 1.2
=================== ========== ========== ========== ==========
registers           4,622      4,622      7,072      7,072
leaf clock gates    719        719        898        898
logic               15,452     15,494     16,346     16,770
hold buffers        1,565      1,400      3,606      2,071
repair buffers      1,323      835        13,375     2,830
clock tree          251        173        1,211      1,200
port buffers        156        148        243        379
ties                206        206        81         18
placed cells        24,474     23,597     42,832     31,238
=================== ========== ========== ========== ==========

The whole block places 220,014 cells against 238,624. The top's logic and port buffers grew by 424 and
136 cells. Without timing-driven placement, the 89 buffers that synthesis put behind constant outputs are no
longer taken out; the rest of that growth was not traced. The top's repeaters by the net they sit on
(``make diagnosis``;
pictures ``doc/images/acrux_rsb_buffers_before.png`` and ``acrux_rsb_buffers_after.png``):

========================================== ========== ==========
net class                                  1.0        1.2
========================================== ========== ==========
NACK and window lanes along the spine      4,813      595
slice returns to the fetch merge           2,114      556
lane inputs, pins to the ingress           1,827      1,001
slice feeds, ports to the slice pins       1,440      598
fetch outputs, merge to the pins           568        123
resets and scan enable                     1,137      300
clock gate enables                         170        6
scan links                                 1,897      1,485
clock                                      1,206      1,188
others                                     3,180      522
all                                        18,352     6,374
========================================== ========== ==========

The hold buffers at FF (``make diagnosis``): 1,459 on scan links and 2,147 on functional paths in release
1.0, 1,399 and 672 in release 1.2. The skew behind the scan links is 0.9 and 0.8 ps at the median, and the
top-to-top functional paths 0.4 and 0.0 ps; the paths from slice outputs read up to 132.5 and 97.6 ps,
which is the slice's insertion that its timing model holds in its clock-to-output arc.

Power by group on the sustained workload, standard cells in mW (own power check of ``make checks``, typical
corner, on the top before the ECO; the ECO layout gives 67.447 mW for the block):

============= ========= ========= ========= ========= =========== ===========
group         top 1.0   top 1.2   8 slices  8 slices  block 1.0   block 1.2
                                  1.0       1.2
============= ========= ========= ========= ========= =========== ===========
clock tree    2.717     2.573      16.672    14.661      19.389      17.234
registers     3.537     3.730      17.350    17.377      20.887      21.107
clock gates   0.512     0.514      1.944     1.960      2.456       2.474
logic         2.195     3.216     13.628    13.073     15.823      16.288
buffers       6.265     3.064     6.880     7.271     13.145      10.334
all           15.227    13.096     56.474    54.342     71.701      67.438
============= ========= ========= ========= ========= =========== ===========

The register files add 426.0 mW at full load in both releases. On the virus, sign-off counts each slice at
57.15 mW in release 1.0 and 57.00 mW in release 1.2.

The ECO on release 1.2's top
----------------------------

The change was made again by ``make eco-signoff`` on the new routed top, with its targets set from its
patch on that top before the layout (``eco/saturating_counters/targets.toml``). The bench patch now runs
``saturate`` as a second phase of ``reset_both`` (Acrux-RSB ECO procedure), so every release 1.0 run is as
it was, and ``make eco-bench-faults`` repeats the patch's failures on release 1.0's wrapping counters and on
a 0xFFFE limit (13 BENCH FAIL lines each, about 6 minutes). The sub-make of ``make eco-views`` runs
without warnings and reads back 9 of 9.

=============================== =================================== ===================================
figure                          release 1.1 (on 1.0's top)          release 1.2
=============================== =================================== ===================================
patch                           974 cells, 1,940 pins               934 cells, 1,873 pins
cells added, removed            985, 1,067                          948, 817
cells moved, resized            0, 0                                0, 0
nets rerouted                   3,254                               2,887
setup at SS, before and after   +99.5 ps, +87.4 ps                  +133.2 ps, +133.4 ps
hold at FF, before and after    +11.6 ps, +11.7 ps                  +12.6 ps, +12.5 ps
placed cells of the top         42,750                              31,369
=============================== =================================== ===================================

Run record, release 1.2's first ECO layouts
--------------------------------------------

The first ECO on the new top (before commit bdb812a) failed the power check of a partial sign-off run:
the virus run at gate level read event counters at 11 where it expected 0, and sign-off's equivalence
check of the ECO failed on all 17 scan outputs. The counters came from two reused release nets whose
routed gates repair had remapped, fixed in ``eco/cones.py``. The scan outputs came from the buffers and
ties with which synthesis drives each scan output low: timing-driven placement used to take them out,
and without it their dangling nets kept the ports' names, which the netlist read from the DEF then
joined to the ports. The top's scan stitching now removes them (commit 26018fb); the top was rebuilt, and
its own equivalence check had passed before and after, since it leaves out the scan ports that layout
adds.

What was not run or stays open
------------------------------

- Power and drop rest on the register file's typical-only view.
- The ECO's gate-level bench took each of its 24 entries from four starts; the demonstrations of
  ``make eco-bench-faults`` ran in the bench's own build, not at gate level.
- ``make eco-bench-faults`` is not part of CI.
- The top's and the ECO's recorded virus power was computed, not written by a whole run; the whole runs
  then compared against it.

