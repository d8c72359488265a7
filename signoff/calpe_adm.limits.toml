# Calpe-ADM top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000                       # twice the top's own estimate of 12,000

[timing]
max_delay_ns = 0.8                  # one core period on any crossing or asynchronous input

# Clocks
[[timing.clock]]
name = "core_clk"
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]
modes = ["func", "shift"]

[[timing.clock]]
name = "fabric_clk"
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]
modes = ["func"]

[[timing.clock]]
name = "shift_clk*"
period_ns = 6.4
uncertainty_ns = [0.008, 0.025]
modes = ["shift"]

# Port budgets
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rel*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 1.8                   # top share of 2.4% (3% at 1.25 times peak power)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput and latency from the workload run
[[goal]]
figure = "bench_descriptors_per_kcycle"
min = 1000

[[goal]]
figure = "bench_decision_latency_cycles"
max = 12

# Outline at RTL freeze: eight partitions at 54%, 10.4 um channels, the
# routed north strip, 6:1
[[goal]]
figure = "die_area_um2"
max = 118400
