Slice clock tree and routing
============================

These runs took the placed slice of slice_place_02 (RTL caf6b07) through the clock tree, global and
detailed routing and the final layout, and read its timing with sign-off's ``slack``, ``electrical`` and
``clocks`` checks on extracted parasitics at SS, TT and FF in both modes. Timing through the register
files rests on their typical-only view and is an estimate.

Register files on the clock tree
--------------------------------

The register files leave the clock net before the tree is built. Hung afterwards straight on the leaf net
nearest each of them, they loaded weak leaf buffers through long wires: the register files were clocked
up to 800 ps late, the flops on the same leaves 630 ps late, and hold repair stopped at its limit of 3,933
buffers with setup at -11 ps. Each register file now gets a BUFx4 of its own beside its clock pins,
driven from the net one level above its nearest leaf, so that it is clocked about as the flops are.

======================== =================== ===================
Figure                   hung on leaves      own buffer
======================== =================== ===================
hold buffers at the tree 3,933 (limit)       729
worst setup after repair -11.2 ps            +40.1 ps
hold after repair        misses left         met with 10 ps
======================== =================== ===================

The tree has 220 buffers, a latency of 216 to 236 ps and a skew of 17 to 22 ps at SS.

Pins of the register files
--------------------------

The first routes left 461 to 1,420 violations, nearly all M4 spacing and end-of-line faults at the pin
edges of four of the twelve register files (``u_state.u_ram0``, ``u_state.u_ram1``,
``u_bitmap.u_bank4``, ``u_bitmap.u_bank5``). Moving the M5 straps, keeping the channels free of logic,
buffering shared pin nets and a wider row halo changed nothing. The routed DEF showed the cause. The
router enters each pin with a V4 via on the nearest M5 track. Where that track lay inside the 24 nm pin,
the via's M4 patch pointed into the macro, 10 to 20 nm from the macro's own M4 supply stripes, which end
48 nm from the edge. On the eight clean macros the track lay on the pin's outer edge or outside it. The
macro script now puts every pin edge on an M5 track, and the route closed with no violation.

=========================== ====================================================
Edge on the M5 grid (nm)    result at that macro
=========================== ====================================================
0 to 6 outside the pin      clean (``u_bitmap.u_bank1``, ``u_bitmap.u_bank3``)
2 to 12 inside the pin      violations at every pin (the four macros above)
=========================== ====================================================

Port hold
---------

Sign-off then found hold misses at the scan inputs: first at ``scan_in[0]``, which had no port buffer
because the RTL reads it nowhere (-19.6 ps, and the electrical check's port buffer fault), then at other
scan inputs by up to 18 ps. Port budgets count from the register nearest the mean clock arrival, and the
register chosen when the flow reads the constraints after the tree is not the one that sign-off chooses
on the extracted layout. The stitch script now buffers a scan input that has no buffer, and the flow's
copy of the constraints pads input hold by 40 ps (sign-off reads the budget of 0). A padding of 25 ps
left 11 ps of hold miss at FF. A hold buffer on a state macro's field mask net then broke the slew limit
(345 ps against 320), so the limits are repaired once more after global routing.

Final figures
-------------

============================ =====================================
Figure                       slice_route_09
============================ =====================================
outline                      135.54 x 85.05 um
cells (taps and fill aside)  19,311 and 12 register files
hold buffers                 1,265 at the tree, 410 after routing
router violations            0
wire length                  172 mm
setup slack (sign-off)       +63.6 ps
hold slack (sign-off)        +10.5 ps
slack, electrical, clocks    pass in func and shift at SS, TT, FF
============================ =====================================

Not run yet: drc, lvs, antenna, grid, ir, power, the equivalence of the routed netlist, and a whole
sign-off run. The input hold padding costs about 400 hold buffers. A flow that reads the constraints again
after routing, so that the reference register follows the tree, would need fewer.
