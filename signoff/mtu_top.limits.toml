# Pumlumon-MTU top level: the specification's limits
kind = "block"
kit  = "asap7"
cells = 60000                       # ceiling: twice the 30,000-instance estimate of the top's own logic

[limits]
ir_drop_pct = 1.5                   # the top's share of the 2% rail budget

[timing]
max_slew_ns  = 0.160                # data nets; clock nets are held to 0.070 by the SDC
max_delay_ns = 0.74                 # longest bound on a crossing or asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407                  # 1.35 GHz
uncertainty_ns = [0.010, 0.0222]    # hold 10 ps, setup 3% of the period

[[timing.clock]]
name = "trace_clk"
modes = ["func"]
period_ns = 1.0                     # 1.0 GHz
uncertainty_ns = [0.010, 0.030]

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

[[timing.port]]
name = "obs*"
modes = ["func"]
input_ns = [0.0, 0.405]             # observation ports; the clusters are far away

[[timing.port]]
name = "trace_tready"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "trace_t*"
modes = ["func"]
output_ns = [0.0, 0.400]            # AXI4-Stream trace port

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]               # configuration ring, into the hub

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]              # configuration ring, out of the hub

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 4.0 }  # drain buffer; the slices count their own

[[goal]]
figure = "bench_classified_lanes_per_cycle"
min = 16

[[goal]]
figure = "die_area_um2"
max = 143700                        # outline frozen with the RTL: 515.376 x 278.640 um, channels at most 10 um
