# Pumlumon-MTU slice partition: the specification's limits
kind = "block"
kit  = "asap7"
cells = 136000                      # ceiling: twice the 68,000-instance estimate

[limits]
ir_drop_pct = 0.5                   # the slice's share of the 2% rail budget

[timing]
max_slew_ns  = 0.160                # data nets; clock nets are held to 0.070 by the SDC
max_delay_ns = 0.74                 # longest bound on a crossing or asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407                  # 1.35 GHz
uncertainty_ns = [0.010, 0.0222]    # hold 10 ps, setup 3% of the period

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                     # 200 MHz
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # 100 MHz scan shift
uncertainty_ns = [0.010, 0.300]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 4.0, fakeregfile_64x64 = 3.0 }

[[goal]]
figure = "bench_classified_lanes_per_cycle"
min = 16

[[goal]]
figure = "die_area_um2"
max = 23700                         # outline at 58% starting utilization, frozen with the RTL: 216.756 x 109.080 um
