include = ["signoff/dfe.limits.toml", "signoff/dfe.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/dfe/1_synth.v"
odb = "build/dfe/6_final.odb"
gds = "build/dfe/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and are stitched into eight chains after placement"

# drivers and loads by interface: the recovery block in the notch is next to the sample and
# error pins, the demapper is across the die, and the register bus runs to the chip's control block
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "cfg_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "reg_*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "err_*"
load_ff = 10

[[timing.port]]
name = "sym_*"
load_ff = 40

# scan ports stay timed in functional mode, against the clock of their chain
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 20

# shift at 25 MHz: a quarter of the period for the tester, functional budgets kept
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "err_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# the feed points follow the outline, so make power-sources writes them from the routed database
[[rebuilt]]
committed = "signoff/dfe.power.toml"
built = "build/dfe/dfe.power.toml"
