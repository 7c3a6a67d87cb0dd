# rsb_slice_900: the slice of the 900 MHz speed grade, on the slice's frozen outline and pins
kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 cells of one slice

[limits]
ir_drop_pct = 0.3              # the slice's share of 3% per rail at 1.25 times the power virus (2.4% at 1x), the top has 2.1

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111              # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[[goal]]
figure = "die_area_um2"        # the outline of the 800 MHz part, 135.54 x 92.34 um, so that the grade drops into its place
max = 12516
