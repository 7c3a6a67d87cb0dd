# Targets of the ECO, from the synthesized patch (make eco-edit writes its figures to edit/patch.txt) before the
# layout was changed: 384 registers change, their new cones hold 974 cells and 974 nets with 1,940 pins on nets of
# the release layout, and their release cones hold 1,525 cells. New cells may grow by a fifth for repair buffers,
# only cells of the release cones may go, no release cell may move or change size, and the router may touch half
# as many nets again as the patch connects to (1.5 x (974 + 1,940 + 384)).

[[goal]]
figure = "cells_added"
max = 1169

[[goal]]
figure = "cells_removed"
max = 1525

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4947
