# Targets of the metal-only change, from its patch on spares (make metal-edit writes its figures to edit/patch.txt)
# before the layout was changed: three nets of the start get a new function from 28 spare gates and one spare flop,
# and the edit touches 62 nets, its new ones included. No cell may be added, removed, moved or resized, and the
# router may touch no other net.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 62
