Trial synthesis and the number of queues
========================================

The first synthesis of the full slice set ``QUEUES``. Both counts come from the slice's own synthesis
script at the slow corner, with registers kept by name, and exclude nothing but the twelve register
files, which count as one cell each.

======= ============= ========== ============== ========================================
QUEUES  RTL commit    cells      registers      cell area (um2, register files included)
======= ============= ========== ============== ========================================
16      caf6b07       15,845     3,930          5,886
32      caf6b07       21,077     4,622          6,410
======= ============= ========== ============== ========================================

The planned slice is about 24,000 cells, and 32 queues come nearest, so the package was set to 32 in
commit 08ea4c6. The per-queue head, tail and count registers and the wider round robin account for
the difference. Throughput does not depend on the number of queues. The testbench was run at 32
queues only.

At 32 queues the slice placed with 22,647 cells and routed with 24,409 (run ``slice_route_10``), and
the top's own logic synthesized with the slices as black boxes to about 24,400 cells, against 16,000
planned and 32,000 allowed. Its FIFOs account for most of it, since every NACK credit of a slice port
costs 328 registers (top design description, section FIFO depths).
