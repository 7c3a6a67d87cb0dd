# Targets of the metal-only change, from its patch on spares (make metal-edit writes its figures to edit/patch.txt)
# before the layout was changed: five nets of the start get a new function from 63 spare gates and one spare flop,
# proved equal to the patched netlist at 354 registers, and the edit touches 112 nets, its new ones included. No
# cell may be added, removed, moved or resized, and the router may touch no other net.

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
max = 112
