Release 1.1
===========

Release 1.1 is release 1.0 with event counters that stop at 0xFFFF and hold until a core reset (Acrux-RSB
interface specification, section Registers). It is made as an ECO on release 1.0's routed top
(``eco/saturating_counters``, Acrux-RSB ECO procedure). Its run is final_2ffa83e: one run on commit
2ffa83e that rebuilt release 1.0 with ``make signoff`` and then built and signed off the ECO with
``make eco-layout eco-views``, ``make eco-signoff`` and ``make eco-checks``. The build folder held
release 1.0's results from run release_1_0_03 (commit 607da5b), whose inputs commit 2ffa83e leaves
unchanged, so ``make`` reused the layouts of both levels and reran every sign-off and own check; the
ECO itself was rebuilt from its patches, since the bench patch had changed. The run before it,
final_720d886 (commit 720d886), signed off the ECO without the directed run of the counter limit and
wrote the ECO's record in ``runs/signoff.csv``, which this run compared against. Power and drop rest on
the register file's typical-only view and are estimates.

Verdicts
--------

::

    SIGNOFF PASS rsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acrux_rsb: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS acrux_rsb_eco: 32 passed; not applicable: antenna, faults

Lines of the ECO's sign-off report (``report.json`` of the run):

::

    frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes
    frozen listed: 0 frozen.except names that match no change
    goals cells_added: 985 (at most 1169)
    goals cells_removed: 1067 (at most 1525)
    goals cells_resized: 0 (at most 0)
    goals cells_moved: 0 (at most 0)
    goals nets_rerouted: 3254 (at most 4947)
    slack setup/func/SS: 0.087409 ns (at least 0), u_slice4/evt_duplicate to u_port4.event_count_q[7]$_DFFE_PP_/D
    slack hold/func/FF: 0.011709 ns (at least 0), u_port2.u_wupd_queue.store_q[64]$_DFFE_PP_/QN to u_port6...
    routing opens: 0 of 43637 signal nets open; rules: 0 violations; shorts: 0 shorts
    lvs wells: 0 n-wells reach no tap; opens: 0 of 43639 nets open
    ir drop/VDD: 1.3911 % (at most 2.1); drop/VSS: 1.6826 % (at most 2.1)
    bench run/test=saturate: BENCH PASS; gatesim final/test=saturate: passes from seed1, seed2, seed3, ones
    record measured: 0 recorded figures were not measured; each of the 22 figures equals its record

The routed ECO layout is ``doc/images/acrux_rsb_eco_routed.png`` (``make eco-image``); made again from
this run's layout, it is byte for byte the committed picture.

Release 1.0's figures in this run equal those of release_1_0_03 (setup +99.5 ps, hold +11.6 ps at FF,
467.6 mW on the virus, 42,832 placed cells, 409,838 um of wire).

Targets
-------

Every figure comes from run final_2ffa83e on commit 2ffa83e. Rows not given here are release 1.0's (run
record Release 1.0, section Targets).

.. list-table::
   :header-rows: 1
   :widths: 26 14 32 18 10

   * - target
     - limit
     - measured
     - run (commit)
     - state
   * - ECO whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 32 checks; record of final_720d886 compared, 22 figures equal
     - final_2ffa83e (2ffa83e)
     - met
   * - release 1.0 still signs off
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS rsb_slice (29), acrux_rsb (31)
     - final_2ffa83e (2ffa83e)
     - met
   * - frozen: ports, pins, pin order, outline, clock tree, placement
     - 0 changes
     - 0 changes
     - final_2ffa83e (2ffa83e)
     - met
   * - cells added, removed
     - at most 1,169 and 1,525
     - 985, 1,067
     - final_2ffa83e (2ffa83e)
     - met
   * - cells moved, resized
     - 0
     - 0, 0
     - final_2ffa83e (2ffa83e)
     - met
   * - nets rerouted
     - at most 4,947
     - 3,254
     - final_2ffa83e (2ffa83e)
     - met
   * - top setup at SS
     - >= 0
     - +87.4 ps (+99.5 ps before)
     - final_2ffa83e (2ffa83e)
     - met
   * - top hold, every corner
     - >= 0
     - +11.7 ps (FF)
     - final_2ffa83e (2ffa83e)
     - met
   * - IR drop at 1x virus (top's share)
     - 2.1%
     - 1.39% VDD, 1.68% VSS
     - final_2ffa83e (2ffa83e)
     - met (estimate)
   * - scan shift on the ECO layout
     - 0 failing chains
     - 0 of 17 chains fail
     - final_2ffa83e (2ffa83e), make eco-checks
     - met
   * - four-state reset on the ECO layout
     - 0
     - 0 unknown control outputs, RTL and netlist
     - final_2ffa83e (2ffa83e), make eco-checks
     - met
   * - flat timing of the ECO layout
     - >= 0
     - setup +62.8 ps SS, hold +30.1 ps SS and +10.6 ps FF, root gates >= +70.2 ps
     - final_2ffa83e (2ffa83e), make eco-checks
     - met
   * - idle against full load on the ECO layout
     - <= 15%
     - 3.74 of 71.7 mW, 5.22%
     - final_2ffa83e (2ffa83e), make eco-checks
     - met (estimate)
   * - IR drop at 1.25x virus on the ECO layout
     - <= 3% per rail
     - 1.96% VDD, 2.33% VSS
     - final_2ffa83e (2ffa83e), make eco-checks
     - met (estimate)
   * - directed run to 0xFFFF in the ECO's bench
     - in the bench, passing
     - ``saturate`` passes in 108,699 cycles: 9.6 s on the RTL, 93 to 101 s in each of 8 gate-level
       runs; fails on release 1.0's RTL and on a 0xFFFE limit (by hand)
     - final_2ffa83e (2ffa83e)
     - met
   * - ECO, patch to GDS
     -
     - 80 s beside release 1.0's sign-off, 68 s in final_720d886 (about 162 s for the top from
       synthesis)
     - final_2ffa83e (2ffa83e)
     - recorded

The patch
---------

``make eco-edit`` simulated the release's and the patched synthesized netlists (24,466 and 24,415 cells)
and found that exactly the 384 registers of ``u_port*.event_count_q`` change their next state. Synthesis
had restructured much else, so only a match by function could reuse release logic. The new cones hold
974 cells and 974 nets and join release nets at 1,940 pins. The release cones of the 384 registers hold
1,525 cells. The targets were set from these figures before the layout was changed (Acrux-RSB ECO
procedure, section Targets). The measured figures are in this record's section Targets.

Of the 985 cells added, 974 are the patch's and 11 come from repair. Each removed cell is a release gate
left without load, and each is listed. Release cells were held during repair and locked during
legalization, so none was resized or moved. The ECO deleted the wires of 2,137 nets with a new, moved or
removed pin, and the router moved others.

Fill cells are not counted by the frozen check. 955 of the 81,790 fill cells stood where new cells were
placed and were not put back, and 2,103 new fill cells closed the gaps.

Timing
------

Worst slack of sign-off's func mode, before (release 1.0 in this run) and after the ECO:

====== ============ ============ ============ ============
corner setup before setup after  hold before  hold after
====== ============ ============ ============ ============
SS     +99.5 ps     +87.4 ps     +30.9 ps     +30.9 ps
TT     +236.6 ps    +236.3 ps    +19.9 ps     +19.9 ps
FF     +304.3 ps    +304.3 ps     +11.6 ps     +11.7 ps
====== ============ ============ ============ ============

The worst path at SS is now a counter's: ``u_slice4/evt_duplicate`` to ``u_port4.event_count_q[7]``,
from the slice's event pin through the release's buffers and five new gates. The other corners' worst
paths are the release's.

A first ECO held every release net during repair, so the new cones joined the release's reset branch
next to the counters with no buffer; that net then drove 362 pins with a 1,039 ps slew and the top's
view timing missed setup by 45.9 ps at SS. The nets that the edit joins are now left free for repair,
which buffered them, and the new logic is repaired to a setup margin of 60 ps. A dev run on the same
release database (with these settings) and this run gave the same layout, and its list of removed gates
equals the committed one.

Time
----

============================================== =========== ==============================================
step                                           seconds     from
============================================== =========== ==============================================
patched copy and synthesis                     16          file times of this run
functional patch (``eco/cones.py``)            13          file times of this run
ECO script: edit, place, repair, route, fill   28          ``time.txt`` of this run
final report and GDS merge                     23          file times of this run
ECO, patch to GDS                              80          beside release 1.0's top sign-off
release 1.0's top, synthesis to GDS            about 162   synthesis 11 s and the flow's steps 139 s and
                                                           12 s of GDS merge in release_1_0_03
============================================== =========== ==============================================

Final_720d886 took 68 s for the same steps. The ECO's whole sign-off took 46 minutes (10:18 to 11:03
UTC); its eight gate-level runs of ``saturate`` took 93 to 101 s each.

Directed run
------------

The bench patch's run ``saturate`` drives a duplicate stream into slice 1 (one PSN whose bit stays set
with no node behind it), a stream of NACKs outside the window into slice 2 (a connection that is not
open) and a discard stream into slice 3 (two connections that take turns; each is opened again after a
phase of 100 NACKs while the fetch ports are held, so its queued nodes are discarded without a fetch).
Each stream gives its slice one event a cycle.

=========================================== =========================================================
figure                                      value
=========================================== =========================================================
first read, at cycle 106,025                105,437 duplicates, 105,437 outsides, at least 65,629
                                            discards; the three counters read 0x0000FFFF
second read, at cycle 107,079               106,491, 106,491 and at least 66,296; 0x0000FFFF again
after a core reset                          the three counters read 0
length                                      108,699 cycles
simulator time, RTL                         9.6 s (sign-off's bench, this run)
simulator time, netlists                    93 to 101 s for each of the eight gate-level runs
                                            (synthesized and final netlist, four starts, this run)
=========================================== =========================================================

Before the core reset, the run checks every counter of the eight slices against the reference model,
which counts the duplicate stream exactly. The run was seen to fail on two wrong designs, each built by
hand with the bench of commit 2ffa83e's patch and sign-off's simulator flags, outside ``make``:

=================================== ================================================= ==============
RTL                                 counters at the first read (slices 1, 2, 3)       result
=================================== ================================================= ==============
release 1.0 (counters wrap)         0x9BA8, 0x9BBA, 0x00E9                            13 BENCH FAIL
limit at 0xFFFE                     0xFFFE, 0xFFFE, 0xFFFE                            13 BENCH FAIL
=================================== ================================================= ==============

Sign-off allows twelve bench runs, so the bench patch runs ``reset_core`` and ``reset_ahb`` as one entry:
the second starts after a core reset, with the seed that its own run had.

What failed or went unchecked
-----------------------------

- The directed run failed twice before it passed. Its first discard stream reached 4,252 of 65,535
  discards in 262,147 cycles, because a slice picks a node almost as soon as it is queued; the stream
  now holds the fetch ports. The second version passed on the patched RTL but took 1,534 s in the
  simulator, beyond the 20 minutes that sign-off gives each gate-level run. The cause was the duplicate
  stream's setup: its window update came 13 cycles after the NACK, inside the 44-cycle NACK order gap,
  so the reference model could not take the node as surely queued and kept an open node for each of
  the stream's 105,000 NACKs, each checked against all before it. The update now comes after the gap,
  and the model counts the stream as sure duplicates (7 s). Final_720d886 signed off the ECO without
  this run.
- The demonstrations on the release 1.0 RTL and on the 0xFFFE limit were run by hand, not by a make
  target; the mutant run drew no mutant in the new condition.
- The sub-make that writes the ECO's views warns that the ECO's rules override two of the top's rules
  for the same files, and drops a circular dependency; the views were written and read back, 9 of 9.
