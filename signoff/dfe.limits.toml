kind = "block"
kit = "ihp-sg13g2"

# twice the estimated 33,000 cells
cells = 66000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock 137.5 MHz, configuration clock 50 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# sample input from the recovery block in the notch
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]

# slicer error to carrier recovery in the notch
[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 2.9]

# soft symbol and decision to the demapper
[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 3.6]

# register port on the configuration clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# one symbol per 8-cycle slot at 137.5 MHz
[[goal]]
figure = "bench_throughput_msym_s"
min = 17.1875

# outline fixed at RTL freeze: die 2,100.48 x 1,508.22 um, cells and SRAMs at 52% of the L
[[goal]]
figure = "die_area_um2"
min = 3160000
max = 3170000
