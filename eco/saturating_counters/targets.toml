# Targets of the ECO, from the synthesized patch (make eco-edit writes its figures to edit/patch.txt) before the
# layout was changed, set again on release 1.4's routed top with its spare cells: 384 registers change, their new
# cones hold 1,079 cells and 1,079 nets with 1,938 pins on nets of the release layout, and their release cones hold
# 1,521 cells. New cells may grow by a fifth for repair buffers, only cells of the release cones may go, no release
# cell may move or change size, and the router may touch half as many nets again as the patch connects to
# (1.5 x (1,079 + 1,938 + 384)). On release 1.2's top the figures were 934, 1,873 and 1,532, and on release 1.0's
# 974, 1,940 and 1,525.

[[goal]]
figure = "cells_added"
max = 1294

[[goal]]
figure = "cells_removed"
max = 1521

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5101
