# ==========================================================================
# slot_r51.toml: sign-off of the user slot, release 5.1
# ==========================================================================
include = "signoff/slot_lp.limits.toml"
design  = "designs/slot_r51.json"

# ==========================================================================
# Build outputs
# ==========================================================================
[files]
synth = "build/slot_r51/synth/slot_r51.v"
def   = "build/slot_r51/results/6_final.def"
gds   = "build/slot_r51/results/6_final.gds"

# ==========================================================================
# Release 5.1 targets
# ==========================================================================
# Release 5.0's goals, unchanged: 0.2 ns of setup at the slow corner and
# 50 ps of hold at the fast corner in both modes, at both levels. The
# workload's power is a goal of the limits.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.20

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.20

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
sdc  = ["constraints/g150/slot_func.sdc"]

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
files = ["build/r51/src/tb/slot_coef_tb.sv"]

# The slot against the model at every R from 2 to 16, with stops, restarts,
# changes of R and resets in traffic: the gates open and close with runs,
# and the locked bench runs R = 2, 5 and 16 alone.
[[extra_bench]]
top      = "slot_rate_tb"
files    = ["tests/sp/slot_rate_tb.sv"]
plusargs = ["+part=1", "+part=2"]

# The slot beside release 2.1's, cycle by cycle, with every output
# compared; make lp-lockstep writes the reference's sources. Its second top,
# tests/lp/lockstep_inner.sv, which compares the gated registers too, reads
# the slot's inner names, which a mutant build lacks, so that part runs as
# a project check (make lp-lockstep-sim).
[[extra_bench]]
top   = "lockstep_tb"
files = ["build/lp/lockstep/ref/round_saturate.sv", "build/lp/lockstep/ref/nco.sv",
         "build/lp/lockstep/ref/complex_mixer.sv", "build/lp/lockstep/ref/cic_decimator.sv",
         "build/lp/lockstep/ref/fir_decimator.sv", "build/lp/lockstep/ref/fir_interpolator.sv",
         "build/lp/lockstep/ref/cic_interpolator.sv", "build/lp/lockstep/ref/sram_2p_256x32.sv",
         "build/lp/lockstep/ref/sram_1p_256x32.sv", "build/lp/lockstep/ref/slot.sv",
         "build/r51/src/tests/lp/lockstep_tb.sv"]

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
# The top's share of each 6.667 ns core cycle, as the slot's SDC explains;
# the top times the rest of every spine path against the slot's timing
# views.
[[timing.port]]
name      = ["in_i", "in_q", "in_frame"]
modes     = ["func"]
input_ns  = [0.0, 4.0]                  # select register and spine wire

[[timing.port]]
name      = ["rst_n", "cfg_*", "coef_req", "coef_write", "coef_addr", "coef_wdata"]
modes     = ["func"]
input_ns  = [0.0, 2.65]                 # register file; logic before the slot's registers

[[timing.port]]
name      = ["out_i", "out_q"]
modes     = ["func"]
output_ns = [0.0, 4.0]                  # spine wire into the spine register

[[timing.port]]
name      = ["coef_ack", "coef_rdata", "stat_running", "stat_clip"]
modes     = ["func"]
output_ns = [0.0, 3.3]                  # into the register file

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
