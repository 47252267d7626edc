# Dunnart-BCE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                    # twice the top level's own estimate of 10,000

[limits]
ir_drop_pct = 1.5                # the top's share of 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_slew_ns = 0.200

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0714               # 933.3 MHz, a third of 2.8 GHz
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["be_*"]
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 4.0

[[goal]]
figure = "die_area_um2"
max = 68889.0                    # frozen outline 589.248 x 116.910 um (5.04:1)
