kind = "block"
kit = "asap7"

# twice the planned 47,000 placed instances
cells = 94000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0

# fabric and register-port clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# engine ports, adjacent clusters
[[timing.port]]
name = ["eng_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["walk_*", "inv_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# read-return through-bus
[[timing.port]]
name = ["bus_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.5]

# register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# peak throughput and hit latency, from the testbench
[[goal]]
figure = "bench_micro_lookups_per_cycle"
min = 8.0

[[goal]]
figure = "bench_shared_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_micro_hit_latency_cycles"
max = 3

[[goal]]
figure = "bench_shared_hit_latency_cycles"
max = 7

# outline at 52% starting utilization of the frozen netlist (49,418.7 um2 as first routed), with 1% for the
# changes that closure may call for
[[goal]]
figure = "die_area_um2"
max = 49900
