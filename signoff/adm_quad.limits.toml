# Calpe-ADM partition (one port quad): limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                       # twice the partition's estimate of 24,000

# Clocks on port clk
[[timing.clock]]
name = "core_clk"
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]
modes = ["func"]

[[timing.clock]]
name = "shift_clk"
period_ns = 6.4
uncertainty_ns = [0.008, 0.025]
modes = ["shift"]

[limits]
ir_drop_pct = 0.6                   # partition share of 2.4% (3% at 1.25 times peak power)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 54% utilization of the measured cell and memory area
[[goal]]
figure = "die_area_um2"
max = 10030
