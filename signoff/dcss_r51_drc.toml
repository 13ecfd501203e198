# ==========================================================================
# dcss_r51_drc.toml: the top of release 5.1, DRC with the extra rules
# ==========================================================================
include = "signoff/dcss_lp.limits.toml"
design  = "designs/dcss_r51.json"

# The delivered slot views; CI's early run names the slot's stage views.
[vars]
slot_views = "build/slot_r51/delivered"

# ==========================================================================
# Build outputs
# ==========================================================================
[files]
synth = "build/dcss_r51/synth/dcss_r51.v"
def   = "build/dcss_r51/results/6_final.def"
gds   = "build/dcss_r51/results/6_final.gds"

# ==========================================================================
# Release 5.1 targets
# ==========================================================================
# Release 5.0's goals, unchanged, as the slot's.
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
sdc  = ["constraints/g150/dcss_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcss_shift.sdc"]

# ==========================================================================
# Decks
# ==========================================================================
# The top's GDS once with the kit's extra rules, which the release runs
# of dcss_r51 leave out (over an hour on one core): make r51-drc-extra runs
# the drc check alone from this file, outside the release runs.
[decks]
extra_rules = true

# ==========================================================================
# Hardened slot and memories
# ==========================================================================
# The slot's timing views are those written on its own sign-off run's
# extraction, which are the ones handed off (make slot_r51-delivered).
[[macro]]
name = "slot"
lef  = "build/slot_r51/results/slot.lef"
gds  = "build/slot_r51/results/6_final.gds"
lib  = { slow = "$slot_views/slot_slow.lib", typical = "$slot_views/slot_typ.lib", fast = "$slot_views/slot_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"   # u_dec_state, u_int_state in each slot

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"   # u_coef in each slot

# ==========================================================================
# Crossings
# ==========================================================================
# lane clocks to core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_buffer*write_gray_q"]
to     = ["u_lane_aligner*u_gray_sync*stage1_q"]
reason = "registered 5-bit Gray write pointer of each lane, two stages on core_clk in the aligner"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_buffer*g_entry*word_q"]
to     = ["u_input_crossbar*select_q", "u_lane_aligner*frame_q"]
reason = "buffer entries, read at the read pointer only once the synchronized write pointer shows them written"

# hclk to core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_registers*u_ahb_subordinate*request_q"]
to     = ["u_ahb_registers*u_request_sync*stage1_q"]
reason = "four-phase request level of the register bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers*u_ahb_subordinate*held_address_q",
          "u_ahb_registers*u_ahb_subordinate*held_write_q",
          "u_ahb_registers*u_ahb_subordinate*held_wdata_q"]
reason = "held transfer, stable while the request is high and read only in the core's access cycle"

# core_clk to hclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_registers*u_register_bridge*acknowledge_q"]
to     = ["u_ahb_registers*u_acknowledge_sync*stage1_q"]
reason = "four-phase acknowledge level of the register bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_registers*u_register_bridge*core_ready_q"]
to     = ["u_ahb_registers*u_core_ready_sync*stage1_q"]
reason = "core reset state, low from the core reset until six cycles after its release"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers*u_register_bridge*response_rdata_q",
          "u_ahb_registers*u_register_bridge*response_error_q"]
reason = "response of the access, loaded before the acknowledge rises and read once the synchronized acknowledge is seen"

# A lane reset enters the lane's core side through a two-stage
# synchronizer on core_clk, reset by the core's own synchronized reset.
[[crossing]]
scheme = "synchroniser"
from   = ["lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
to     = ["u_lane*_core_release_sync*stage1_q"]
modes  = ["func"]
reason = "lane reset into the core domain, asserted and released in step with core_clk"

# asynchronous reset ports
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through two-stage reset synchronizers on each clock that the reset serves"

# ==========================================================================
# Netlist
# ==========================================================================
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which complete at once with OKAY"

# ==========================================================================
# Scan
# ==========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched during placement; the RTL only declares the ports"
