# ==========================================================================
# slot_r2.toml: sign-off of the user slot partition, release 2.0
# ==========================================================================
include = "signoff/slot.limits.toml"
design  = "designs/slot_r2.json"

# ==========================================================================
# Build outputs
# ==========================================================================
[files]
synth = "build/slot_r2/synth/slot_r2.v"
def   = "build/slot_r2/results/6_final.def"
gds   = "build/slot_r2/results/6_final.gds"

# ==========================================================================
# Release 2.0 targets
# ==========================================================================
# Set before the first layout of release 2.0: release 1.0 reached +0.577 ns
# of setup and +0.067 ns of hold (run 10), and release 2.0 adds spare
# cells, so the targets keep most of that margin.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.45

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.45

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.05

# ==========================================================================
# Modes
# ==========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/slot_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/slot_shift.sdc"]

# ==========================================================================
# Memories
# ==========================================================================
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"   # u_dec_state, u_int_state

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"   # u_coef

# ==========================================================================
# Extra bench
# ==========================================================================
# The register file never lets a request reach an enabled slot, so only a
# bench at the slot's own ports can check that the slot ignores one.
[[extra_bench]]
top   = "slot_coef_tb"
files = ["build/r2/src/tb/slot_coef_tb.sv"]

# ==========================================================================
# Scan
# ==========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched during placement; the RTL only declares the ports"

# ==========================================================================
# Netlist
# ==========================================================================
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slot has no test clock mux or reset bypass; the pin stays so that every level has the interface's ports"

# ==========================================================================
# Port budgets
# ==========================================================================
# The top's share of each core cycle, as the slot's SDC explains; the top
# times the rest of every spine path against the slot's timing views.
[[timing.port]]
name      = ["in_i", "in_q", "in_frame"]
modes     = ["func"]
input_ns  = [0.0, 4.5]                  # select register and spine wire

[[timing.port]]
name      = ["rst_n", "cfg_*", "coef_req", "coef_write", "coef_addr", "coef_wdata"]
modes     = ["func"]
input_ns  = [0.0, 3.0]                  # register file; logic before the slot's registers

[[timing.port]]
name      = ["out_i", "out_q"]
modes     = ["func"]
output_ns = [0.0, 4.5]                  # spine wire into the spine register

[[timing.port]]
name      = ["coef_ack", "coef_rdata", "stat_running", "stat_clip"]
modes     = ["func"]
output_ns = [0.0, 3.75]                 # into the register file

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 50]                    # scan ports
output_pct = [0, 50]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0
