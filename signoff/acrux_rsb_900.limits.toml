# acrux_rsb_900: the top of the 900 MHz speed grade, eight rsb_slice_900 blocks on the same centre spine and outline
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.1              # the top's share of 3% per rail at 1.25 times the power virus (2.4% at 1x), the slice has 0.3

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.111           # crossings between hclk and core_clk, and the asynchronous reset inputs

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111              # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# the neighbours' delays are wire and launch time, which a faster grade does not shorten
[[timing.port]]
name = ["nack*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["wupd*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["fetch*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_nack_gfps"     # accepted NACK rate of the sustained workload at 1.111 ns, three per cycle, from its FIGURE nack_gfps line
min = 2.69

[[goal]]
figure = "die_area_um2"        # the outline of the 800 MHz part, 602.64 x 229.5 um, so that the grade drops into its place
max = 138306
