Slice sign-off on the 32-queue layout
=====================================

These were the first whole sign-off runs of the slice, on the routed layout of slice_route_10 (RTL commit
08ea4c6) and then of slice_route_11, which differs only in the names of the scan port buffers. Each
run took about eight minutes with eight jobs. Timing through the register files rests on their
typical-only view and is an estimate.

Parasitics of the scan port buffers
-----------------------------------

The first run failed ``parasitics`` at every corner::

    FAIL  parasitics   0 of 3 items passed, 78 s
            fail SS: 32 of 25219 loaded nets have no or partial parasitics (unrouted or open?):
            scan_in[3], scan_in[4], scan_in[5], scan_in[6], scan_in[7] and 27 more

Every one of the 32 nets ends on a buffer that the scan stitch script adds at a scan port
(``scan_in[3]_buffer`` and the like), and every net was routed. The extracted SPEF wrote the buffers with
escaped brackets (``scan_in\[3\]_buffer``) and their output nets without (``scan_in[3]_net``, which
reads as bit 3 of a bus), so the timer matched neither to the netlist. The stitch script now names the
buffers and nets without brackets (``scan_in_3_buffer``, ``scan_in_3_net``), and the second run passed
``parasitics`` with no other figure moved.

The bench does not build
------------------------

Both runs failed ``bench``, ``mutants``, ``gatesim``, ``power`` and ``ir`` on one fault. The bench's
build, which adds sign-off's probe module bound into ``rsb_slice``, gives C++ that does not compile::

    ERROR bench        0 of 1 items passed, 108 s
            error run: make exited with 2: Vbench___024root__0.cpp:515:79: error:
            '__Vfork_1__sync' was not declared in this scope

The fork in task ``power_up`` of the top testbench is declared in one generated function and joined in
another. The same sources, built by the ``coverage`` check without the probe, compile and pass all
twelve runs with BENCH PASS, and ``coverage`` passes with 100% of lines and branches. Built by hand with the
same command, sources and probe, but without the option ``--output-split-cfuncs 1000`` that sign-off
adds, the bench compiles and the virus run ends with BENCH PASS (5,523 cycles). The fault lies in the
simulator's code generation under the sign-off build, so the five checks stand in signoff/pending as
faults of the command. A rerun of ``bench`` and ``parasitics`` alone, with the pending list in place,
gave ``OPEN bench`` and ``PASS parasitics 3 of 3``. No power or IR drop figure exists for the slice until the bench builds.

Record of figures
-----------------

The first run also failed ``record``, because runs/signoff.csv had no row for the slice. The second run
was made with ``--record``, which wrote the eleven main figures there.

Verdicts
--------

Lines of the second run::

    PASS  parasitics   3 of 3 items passed, 82 s
    PASS  slack        36 of 36 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 89 s
    PASS  routing      5 of 5 items passed, 292 s
    PASS  coverage     3 of 3 items passed, 442 s
    PASS  rtl          6 of 6 items passed, 448 s
    PASS  drc          3 of 3 items passed, 495 s
    SIGNOFF FAIL rsb_slice (not signed off): 22 passed; failed: bench, mutants, gatesim, power, ir

The worst setup path at SS runs from the state macro's read data into a bitmap bank's write data, the
bitmap loop of the plan::

    u_state.u_ram0.u_macro/rclk        0.3026
    u_state.u_ram0.u_macro/rdata_out[19] (fakeregfile_128x64)  0.5424
    ... 13 cells of the window check and merge ...
    u_bitmap.u_bank1.u_macro/wdata_in[54]  1.3461 arrival, 1.4436 required, 0.0975 slack (MET)

The worst hold path at FF is a scan link, ``reloads[70]`` QN to ``reloads[30]`` SI, with 11.3 ps.

Runs with the pending list
--------------------------

A third whole run, on the working tree, failed ``coverage`` on the idle run of the top testbench
(``BENCH FAIL idle cycle 3654 ... test setup``), which was being edited there and was not committed.
Coverage alone on an export of the committed tree (commit 0c87254) passed 3 of 3, and so did a fourth
whole run on that export, which ended::

    PASS  record       13 of 13 items passed, 0 s
    SIGNOFF OPEN rsb_slice (not signed off): 23 passed; open: bench, mutants, gatesim, power, ir

Results
-------

============================== ======================== ========================
Figure                         first run                second run
============================== ======================== ========================
layout                         slice_route_10           slice_route_11
setup slack (SS, func)         +97.5 ps                 +97.5 ps
hold slack (FF, func)          +11.3 ps                 +11.3 ps
clock latency, skew (SS)       216 ps, 26.6 ps          216 ps, 26.6 ps
port skew                      8.1 ps                   8.1 ps
clock slew                     25.9 ps                  25.9 ps
placed cells, area             24,409, 3,764 um2        24,409, 3,764 um2
utilization                    59.9%                    59.9%
wire length                    186 mm                   186 mm
drc, router violations         0, 0                     0, 0
nets without parasitics        32                       0
failed checks                  7                        5 (all on the bench's build)
============================== ======================== ========================

Not measured: power, IR drop, gate-level simulation and mutants, for the reason above. The drc check ran
on 36 of the die's 140 windows, and 16,037 markers lie in rules that stock blocks break too.
