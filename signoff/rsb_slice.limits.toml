# rsb_slice: the slice of the retransmit scoreboard, hardened once and placed eight times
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
period_ns = 1.25
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[[goal]]
figure = "die_area_um2"        # the frozen outline, 135.54 x 92.34 um, at 54% starting utilization
max = 12516
