Release 1.1
===========

Release 1.1 is release 1.0 with event counters that stop at 0xFFFF and hold until a core reset (Acrux-RSB
interface specification, section Registers). It is made as an ECO on release 1.0's routed top
(``eco/saturating_counters``, Acrux-RSB ECO procedure). Its run is final_720d886: one run on commit
720d886 that rebuilt release 1.0 with ``make signoff`` and then built and signed off the ECO with
``make eco-layout eco-views``, ``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` and ``make eco-checks``.
The build folder held release 1.0's results from run release_1_0_03 (commit 607da5b), whose inputs
commit 720d886 leaves unchanged, so ``make`` reused the layouts of both levels and reran every sign-off
and own check. Power and drop rest on the register file's typical-only view and are estimates.

Verdicts
--------

::

    SIGNOFF PASS rsb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acrux_rsb: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS acrux_rsb_eco: 31 passed; not applicable: antenna, faults, record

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

The routed ECO layout is ``doc/images/acrux_rsb_eco_routed.png`` (``make eco-image``).

Release 1.0's figures in this run equal those of release_1_0_03 (setup +99.5 ps, hold +11.6 ps at FF,
467.6 mW on the virus, 42,832 placed cells, 409,838 um of wire).

The patch
---------

``make eco-edit`` simulated the release's and the patched synthesized netlists (24,466 and 24,415 cells)
and found that exactly the 384 registers of ``u_port*.event_count_q`` change their next state. Synthesis
had restructured much else, so only a match by function could reuse release logic. The new cones hold
974 cells and 974 nets and join release nets at 1,940 pins. The release cones of the 384 registers hold
1,525 cells. The targets were set from these figures before the layout was changed (Acrux-RSB ECO
procedure, section Targets).

=================== ======== ======================= ===================================================
figure              measured target                  note
=================== ======== ======================= ===================================================
cells added         985      at most 1,169           the patch's 974 cells and 11 from repair
cells removed       1,067    at most 1,525           release gates left without load, each listed
cells resized       0        0                       release cells held during repair
cells moved         0        0                       release cells locked during legalization
nets rerouted       3,254    at most 4,947           the ECO deleted the wires of 2,137 nets with a new,
                                                     moved or removed pin; the router moved others
=================== ======== ======================= ===================================================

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
patched copy and synthesis                     12          file times of this run
functional patch (``eco/cones.py``)            10          file times of this run
ECO script: edit, place, repair, route, fill   25          ``time.txt`` of this run (24 s in the script)
final report and GDS merge                     21          file times of this run
ECO, patch to GDS                              68
release 1.0's top, synthesis to GDS            about 162   synthesis 11 s and the flow's steps 139 s and
                                                           12 s of GDS merge in release_1_0_03
============================================== =========== ==============================================

The ECO's whole sign-off took 42 minutes (6:43 to 7:25 UTC, beside release 1.0's own checks), and the own checks on the ECO layout about 30 minutes, most of
it in the power runs.

Own checks on the ECO layout
----------------------------

=============================== ============================================ =================
check                           result                                       limit
=============================== ============================================ =================
scan shift                      0 of 17 chains fail                          0
four-state reset                0 unknown control outputs, RTL and netlist   0
flat timing                     setup +62.8 ps SS, hold +30.1 ps SS and      0
                                +10.6 ps FF, root gates >= +70.2 ps
idle power                      3.74 of 71.7 mW, 5.22% (estimate)            15%
IR drop at 1.25 times the virus 1.96% VDD, 2.33% VSS (estimate)              3%
=============================== ============================================ =================

What failed or went unchecked
-----------------------------

- The directed run that takes a counter of each event to 0xFFFF is not in the ECO's bench. A first
  version failed: its discard stream reached 4,252 of 65,535 discards in 262,147 cycles, because a slice
  picks a node almost as soon as it is queued. A second version holds the fetch ports, so that stale
  nodes are discarded without a fetch while the other connection's NACKs arrive, and it passes on the
  patched RTL in 108,667 cycles (65,629 discards at cycle 105,991, the counters read 0xFFFF twice and
  0 after a core reset). It took 1,534 s in the simulator, as the reference model slows with tens of
  thousands of queued nodes, which is beyond the 20 minutes that sign-off gives each gate-level run. It
  is kept as ``eco/saturating_counters/pending/saturate_run.patch``, which make does not apply. It was
  not run on the release 1.0 RTL, where it must fail, nor against a mutant of the limit.
- The ECO's bench therefore never takes a counter near 0xFFFF, so a fault in the saturation logic
  would pass the bench. The RTL check proves the final netlist equal to the patched RTL, and the patch
  itself is the one line of ``rtl.patch``. The mutant run drew no mutant in the new condition.
- The ECO's record in ``runs/signoff.csv`` was written by this run (``--record``), since no earlier
  whole run of the ECO existed; the next ``make eco-signoff`` compares with it.
- The sub-make that writes the ECO's views warns that the ECO's rules override two of the top's rules
  for the same files, and drops a circular dependency; the views were written and read back, 9 of 9.
