# Counter bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                    # twice the bank's estimate of 20,000

[limits]
ir_drop_pct = 1.0                # the bank's share of 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.6

[timing]
max_slew_ns = 0.200

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0714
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

[[goal]]
figure = "die_area_um2"
max = 10462.7                    # frozen outline 112.320 x 93.150 um, 54% utilization
