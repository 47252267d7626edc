# Tracker partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                    # twice the tracker's estimate of 19,000

[limits]
ir_drop_pct = 1.0                # the tracker's share of 2.5% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 0.9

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
max = 12152.8                    # frozen outline 130.464 x 93.150 um, 52% utilization
