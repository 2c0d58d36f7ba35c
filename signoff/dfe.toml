include = ["signoff/dfe.limits.toml", "signoff/dfe.power.toml"]
design = "design.json"
patience = 4

[vars]
build = "build/dfe"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# release 2.0 recovers the clock power that release 1.4.1's patched tree cost: at least 15%
# below its 18.68 mW (sign-off's figure on run 28's final database)
[[goal]]
figure = "clock_power_mw"
max = 15.88

# the kit's functional model under a wrapper that checks the clock edge at the macro pins and logs
# every access for the bench
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/models/dfe_macro_log.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# crossings between cfg_clk and core_clk, by the register file's four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.cfg_run", "u_regfile.core_quiet", "u_regfile.reload_grant", "u_regfile.reload_req", "u_regfile.take_ack", "u_regfile.take_req"]
reason = "handshake requests and acknowledges, each from a flip-flop through a dfe_sync of two stages"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.held_qam", "u_regfile.held_freeze", "u_regfile.held_blind", "u_regfile.held_mu_ffe", "u_regfile.held_mu_fbe", "u_regfile.held_thresh", "u_regfile.held_overflow_clear"]
reason = "held values, stable from request to take and loaded into the core copies only under the synchronized take or reload request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.snapshot_dd", "u_regfile.snapshot_init_done", "u_regfile.snapshot_overflow", "u_regfile.snapshot_power"]
to = ["reg_rdata"]
reason = "status snapshot, taken in the core at the request and loaded into reg_rdata only under the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.settled", "u_core_reset.release_copy"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through dfe_reset_sync, whose two synchronizer stages feed one release flop for each lane, the hub and the register file, all loaded at the same edge"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_regfile.u_cfg_reset_sync.meta", "u_regfile.u_cfg_reset_sync.release_copy"]
modes = ["func"]
reason = "configuration reset, asserted asynchronously and released through dfe_reset_sync"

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
built = "$build/dfe.power.toml"

# coverage points out of reach
[[coverage.exclude]]
module = "dfe_error"
text = ["instant <= scaled > 20'd65535"]
reason = "z lies within -2 to 2 and the outer level is 0.75 or more, so the decision-directed error is at most 1.25 per part and its power at most 3.125 (51200 in U2.14), below the clamp at 65535"

[[coverage.exclude]]
module = "dfe_feedback"
text = ["if (value > 24'sd524287)", "else if (value < -24'sd524288)"]
reason = "A clamps only when the lane sum and feedback taps 2 to 8 reach 32 in one part, which needs about fifteen coefficient parts at the 2.0 rail lined up with full-scale samples and outer decisions. The updates descend on an error that z holds to 1.25, so a coefficient reaches its rail only while the cursor, with a reach of about 2, cancels its term. Steering one part there takes the fullscale case thousands of symbols, so no run of the bench can build fifteen."
