Slice sign-off of the function and power checks
===============================================

These runs took the checks that the bench's build had blocked (bench, mutants, gatesim, power and ir)
on the routed slice of run ``slice_route_11``. Power and drop rest on the register file's typical-only
view and on 1.2 mW for each register file, so they are estimates.

The bench's build
-----------------

The earlier runs stopped in the C++ that the simulator wrote for the bench under sign-off's build
options, at the fork in the power-up task::

    Vbench___024root__0.cpp:515:79: error: '__Vfork_1__sync' was not declared in this scope

The build splits the long initial block of the bench into several functions, and the fork's
synchronization variable was declared in the first and used in the second. The same build, run by hand
from the copy of the sources and the probe module that sign-off uses, reproduced it in 20 seconds. The
two release branches of the power-up task became processes of their own that wait on a request flag,
and the task now waits for both to finish. The build then compiled and all twelve runs passed (commit
d7ae597). The rows that listed this as a fault of the command were removed, since the cause lay in the
bench's form.

Gate-level runs
---------------

The first gate-level run failed every run at cycle 2::

    BENCH FAIL random cycle 2 (2.50 ns): fetch port 0: connection 1125 psn 4678bb class 13 first
    valid at cycle 0 has no queued NACK

A netlist started from random flop values shows that start state at the fetch ports until the
power-up reset has reached their output flops, which the interface specification allows (section Port
states during and after reset). The bench judged the ports from cycle 0. It now ignores them until the
power-up reset has been released (commit f359b6d), and the next run passed 24 of 24 items on the
synthesized and final netlists.

Results
-------

=========== ==================================== ====================================
check       slice_power_01 (d7ae597)             slice_signoff_06 (f359b6d)
=========== ==================================== ====================================
bench       PASS, 15 of 15                       not run
gatesim     FAIL, 0 of 24                        PASS, 24 of 24
mutants     19 of 30 caught (63%), control pass  not run
power       PASS, 59.06 mW on the virus          not run
ir          VDD 0.568%, VSS 0.582% (limit 0.3)   not run
=========== ==================================== ====================================

The worst drop sits on the bitmap banks of the macro row (3.98 mV at ``u_bitmap.u_bank6``, 4.07 mV at
``u_bitmap.u_bank3``), with the slice fed over its 17 M6 pin shapes of each net. The mutant survivors
are listed in the pending list and are the next work of the bench.
