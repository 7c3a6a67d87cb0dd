Acrux-RSB ECO procedure
=======================

A change to a released Acrux-RSB is made as an ECO on the release's routed top. The release's RTL,
bench, constraints and flow stay as they are, so ``make signoff`` still rebuilds the release, and the
slice and its views are the release's. Each change is a folder ``eco/NAME`` that holds its patches and
its targets, and ``make eco-signoff`` builds it on top of the release's build (``ECO=NAME`` selects the
folder, ``saturating_counters`` by default). Only the change's top-level logic may differ from the
release. A change inside the slice cannot be made this way.

Files of a change
-----------------

=================== ===============================================================================
file                content
=================== ===============================================================================
``rtl.patch``       the RTL change, for ``patch -p1`` on a copy of ``rtl/``
``tb.patch``        the bench and reference-model change, and the bench's list of runs in the design
                    description, on a copy of ``tb/`` and ``designs/``
``registers``       name patterns of the registers whose next state the change alters
``targets.toml``    goals on the frozen check's figures, set from the synthesized patch
``removed.toml``    the release gates that the ECO removes, written by the ECO script and committed
``faults/*.patch``  wrong versions of the RTL change, each of which the bench patch must fail
=================== ===============================================================================

The sign-off configuration of a change (``signoff/acrux_rsb_eco.toml`` for release 1.1) includes the
locked limits of the top, the targets and the removed gates. It takes the patched copy's design
description, the netlist of the ECO's functional edit as the synthesized netlist, so that equivalence
compares the final netlist with the edit and the RTL check compares it with the patched RTL, and a
``[frozen]`` table against the release's routed top that keeps ports, pins, pin order, outline, clock
tree and placement. The committed ``removed.toml`` must equal the one the ECO writes.

Steps
-----

``make eco-src`` copies ``rtl/``, ``tb/`` and ``designs/`` to ``build/eco/NAME/src`` and applies the
patches. ``make eco-synth`` runs the release's synthesis script, constraints and slice view on the
patched RTL.

``make eco-edit`` (``eco/cones.py``) simulates the release's synthesized netlist and the new one on 5,120
random patterns at the registers, ports and slice outputs, with some patterns mostly high and some
mostly low so that wide gates switch. A register whose next state differs in any pattern has changed,
and the changed registers must be exactly those that ``registers`` names, or the step fails. Synthesis
restructures much of the netlist after any change, so cones are matched by function, not by structure.
The new cones of the changed registers are taken from the new netlist down to register outputs, ports,
slice pins and nets of the release cones that compute the same values and that the routed database
still has. Such a net is reused only where the routed netlist, simulated on the same patterns, still
gives it that value, since repair rebuilds and remaps gates under their names. On release 1.2's first
top, two such gates had been remapped, and the check was added after the ECO's counters counted in the
virus run. The step writes these cones as a Tcl edit of plain commands.

``make eco-layout`` (``eco/eco.tcl``) works on a copy of the release's routed database.

1. The fill cells are taken out and kept, and the global router is started in its incremental mode.
2. The edit adds the new cells and nets. A leaf is joined to the copy of its net, through the
   release's buffers, whose driver is nearest the register that the new cell feeds. Each changed
   register's data pin is moved to its new cone.
3. Gates of the release cones that drive nothing are removed, repeatedly, and listed.
4. Each new cell starts at its register and is legalized with every release cell locked.
5. Electrical, setup (60 ps margin) and hold (15 ps, as in the flow) repair run with every release
   cell held, and every release net held but those that the edit joins.
6. The wires of every net with a new, moved or removed pin are deleted, and the global and detailed
   routers route those nets again.
7. The kept fill cells go back where no new cell stands, and the gaps are filled anew.

The stock flow's final report then extracts the layout and writes the netlist, DEF and SPEF, and its GDS
step merges the slices. ``make eco-views`` writes and reads back the top's hand-off views of the ECO
layout with the release's rules and scripts. It runs them in a second make with the change's build folder
as the top's, in which the ECO's own rules for the synthesized netlist and the layout are left out, so
that each file has one rule. ``make eco-checks`` runs the own checks that apply to the top on the ECO
layout: scan shift, four-state reset, flat timing, idle power and IR drop at 1.25 times the power virus.

Targets
-------

The targets of a change come from the figures of its synthesized patch (``build/eco/NAME/edit/
patch.txt``), before its layout exists. The added cells may exceed the patch's cells by a fifth for
repair buffers, only cells of the release cones may be removed, no release cell may move or change
size, and the rerouted nets may number 1.5 times the nets that the patch creates or joins, counted as
its new nets, its pins on release nets and its changed registers.

Limits
------

Cones are matched by simulation. Two nets that differ only in patterns that none of the 5,120 draws
hits would be taken as equal, and a register that changes only in such patterns would be missed.
Sign-off's RTL check compares the final netlist with the patched RTL, by proof where it can, so such an
error shows there rather than in the ECO's own steps. The function match also reuses only nets of the release cones, so a change whose new
logic equals logic elsewhere in the design copies that logic.

Release 1.1
-----------

Release 1.1 is the change ``saturating_counters``: each ``COUNT[s][e]`` counter stops at 0xFFFF and holds
until a core reset (Acrux-RSB interface specification, section Registers). The RTL patch adds the limit
to the counter's increment in ``rsb_slice_port``, and the bench patch makes the reference model and the
counter check follow it. The figures below come from run final_720d886 on commit 720d886.

=============================== ===================================================
figure                          value
=============================== ===================================================
registers changed               384 (``u_port*.event_count_q``), as named
patch                           974 cells, 974 nets, 1,940 pins on release nets
cells added, removed            985, 1,067
cells moved, resized            0, 0
nets rerouted                   3,254
setup at SS, before and after   +99.5 ps, +87.4 ps
hold at FF, before and after    +11.6 ps, +11.7 ps
ECO from patch to GDS           68 s, against about 162 s for the top from synthesis
=============================== ===================================================

The bench patch also adds the directed test ``saturate``. It drives a stream of duplicates into slice 1,
of NACKs outside the window into slice 2 and of discards into slice 3, each at one event a cycle, until
each stream has surely passed 65,535 events, and reads the three counters at 0xFFFF, again after about
1,000 more events, and at 0 after a core reset; before that reset, every counter of the eight slices is
checked against the reference model. It takes about 108,700 cycles.

Sign-off allows twelve bench runs, and the release uses all twelve, so ``saturate`` runs as a second
phase of the run ``reset_both`` (``+test=reset_both,saturate``). The phase starts once ``reset_both`` has
made all its checks, with a core reset and the seed that a run of its own would have. The other eleven
entries are the release's, and every run starts from power-up with the release's seed and checks. Up to
the end of its checks, ``reset_both`` gives the same transfers in the same cycles as alone. That run
prints no figure but its cycle count, and sign-off records only the power run's (``virus``).

``make eco-bench-faults`` shows that the bench patch catches a wrong change. It builds the bench on two
wrong copies, one with the release's RTL (counters that wrap) and one with each fault patch in place of
the RTL patch (``faults/limit_fffe.patch`` stops the counters at 0xFFFE), runs ``saturate`` alone on
each, and passes only if each run prints BENCH FAIL lines. It takes about 6 minutes, so it is not part of
continuous integration.

Metal-only changes
------------------

From release 1.4 the base layers of both levels hold spare cells (Acrux-RSB design specification, section
Spare cells), and a change to the top can be made in the metal layers alone: no cell is added, removed,
moved or resized, fill included, and every wire on M6 and above stays as it is. Such a change is a folder
``eco/NAME`` like any other, with a file ``base`` that names the change it is made on (its patches apply
first), and it starts from that change's routed layout. ``make metal-signoff`` builds it, with
``METAL_ECO=NAME`` (``bus_errors`` by default) and ``ECO`` naming the base.

=================== ===============================================================================
file                content
=================== ===============================================================================
``base``            the change that this one is made on, such as ``saturating_counters``
``rtl.patch``       the RTL change, on the copy that the base's patches made
``tb.patch``        the bench change, on the same copy
``registers``       name patterns of the registers whose next state changes, and of new registers
``targets.toml``    goals on the frozen check's figures: no cell added, removed, moved or resized, and
                    the rerouted nets at most the nets that the patch touches
``frozen.toml``     the spare flops that the change puts on a clock tree, written by the mapping and
                    committed
``faults/*.patch``  wrong versions of the RTL change, each of which the bench patch must fail
=================== ===============================================================================

The procedure for the next fix:

1. Write the change into the interface specification and the RTL and bench patches; check the bench
   patch with ``make metal-bench`` and ``make metal-bench-faults``.
2. ``make metal-edit`` (``eco/spare_map.py``) synthesizes the doubly patched RTL with the release's
   script, simulates the start's routed netlist and the new netlist on 16,384 random patterns, in blocks
   in which each bus has a density of its own so that wide decodes switch, and finds the registers whose
   next state changes, which must be those that ``registers`` names. It then looks for start nets whose
   loads, given a new function, mend those registers: each candidate in their cones is forced to 0 and to
   1, and a net qualifies where every register that it reaches takes its new next state at one of the two
   values in every pattern. The net that mends the most registers is taken, its new function is the net
   of the new netlist that fits it with the least logic, and the search repeats on what is left. New
   registers take a spare flop, clocked from the leaf net of the nearest register on the same clock
   without a clock gate. The new logic, cut at start nets of the same function or its complement, is
   mapped by synthesis onto the spares' gate types (NAND2, NOR2, XOR2, AOI22, OAI22 and INV) and bound to
   the free spares nearest the moved pins. A start net whose wiring reaches M6 or above is never a cut,
   since its wiring would have to change. The edit, connections only, is simulated again on the start and
   must give every register the new netlist's next state, or the step fails. It writes the edit, the
   figures of the patch (``patch.txt``) and ``frozen.toml``.
3. Set ``targets.toml`` from ``patch.txt`` before the layout, and commit ``frozen.toml``.
4. ``make metal-layout`` (``eco/metal.tcl``) applies the edit to the start's DEF and stops if a cell
   changed or a net changed without being listed. A changed net that only gains pins keeps its wire and
   gets branches; every other changed net is routed anew and must have no wire above M5. Every other
   net is made a special net with its shapes as special wires, so that the router neither moves nor
   reroutes it, and the changed nets are routed on M2 to M5, with antennas cured by metal alone. The
   changed nets' entries are then spliced into a copy of the start's DEF, which is read back and checked
   for the edit's connections, no violation on a changed net and no wiring fault. The stock flow's final
   report and GDS step follow, as for a functional ECO.
5. ``make metal-views``, ``make metal-signoff`` (``signoff/acrux_rsb_metal_eco.toml``) and
   ``make metal-checks``, which add to the own checks of a functional ECO the hold at FF and the clock
   slew at TT of the spare flops put to use.

Limits of a metal-only change: a spare flop is not a scan flop and joins no scan chain, so the new
register is not tested by scan; a fix must find its logic within reach of free spares of the right types;
a net that loses pins and has wire above M5 cannot be rerouted, so such a net is never cut and its loads
are mended behind it; and the simulation that finds the changed registers and the mended nets can miss a
change that no pattern excites. Sign-off's RTL check, which compares the final netlist with the doubly
patched RTL by proof, stands behind the last.

Release 1.4
-----------

Release 1.4 makes ``saturating_counters`` again on the top with spare cells, and ``bus_errors`` on that as a
metal-only change (Acrux-RSB interface specification, sections Registers and Responses). The figures below come
from run final_r14_4cd10c1 on commit 4cd10c1.

=============================== ================================= =================================
figure                          saturating_counters (functional)  bus_errors (metal-only)
=============================== ================================= =================================
registers changed               384, as named                     36 and one new register, as named
patch                           1,079 cells, 1,938 pins on        five nets given a new function,
                                release nets                      63 spare gates and one spare flop
cells added, removed            1,095, 926                        0, 0
cells moved, resized            0, 0                              0, 0
nets rerouted                   3,075                             112
masks changed                   every layer                       M1 to M5, VIA12 to VIA45
setup at SS                     +126.5 ps                         +126.5 ps
hold at FF                      +12.6 ps                          +12.6 ps
edit to GDS                     about 1 minute                    23 s to route, about 6 minutes
                                                                  from synthesis with the proof
=============================== ================================= =================================
