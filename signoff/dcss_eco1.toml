# ==========================================================================
# dcss_eco1.toml: sign-off of the top after functional ECO 1
# ==========================================================================
include = ["signoff/dcss.limits.toml", "signoff/dcss_eco1_except.toml"]
design  = "designs/dcss_eco1.json"

# ==========================================================================
# Build outputs
# ==========================================================================
[files]
synth = "build/dcss_eco1/patched/dcss/synth/dcss.v"
def   = "build/dcss_eco1/results/6_final.def"
gds   = "build/dcss_eco1/results/6_final.gds"

# ==========================================================================
# Frozen release 1.0
# ==========================================================================
# The ECO starts from release 1.0's routed top. Its except list, generated
# from the edits, names the gates that only the replaced cones used.
[frozen]
start  = "build/dcss/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO sweeps the gates of the lane aligner's replaced next-state cones, which nothing else reads"

# Targets of the planned change, set from the edits before the layout: 464
# copied gates and 403 dead ones, 44 register inputs moved, 1,172 nets
# touched (464 new, 251 with new loads, 660 of the dead gates, 44 old
# register inputs). Up to 80 more cells may come from the timing repair,
# and the router may rework neighbouring wires, for about as many nets
# again. No release 1.0 cell may move.
[[goal]]
figure = "cells_added"
max = 545

[[goal]]
figure = "cells_removed"
max = 403

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2350

# ==========================================================================
# Modes
# ==========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/dcss_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcss_shift.sdc"]

# ==========================================================================
# Decks
# ==========================================================================
# The kit's extra rules run on one core and take over an hour on the
# 6.7 mm2 top, so the top runs the main rules only, as a release of over
# 10,000 cells does. Each slot's GDS passes the extra rules in its own run.
[decks]
extra_rules = false

# ==========================================================================
# Hardened slot and memories
# ==========================================================================
[[macro]]
name = "slot"
lef  = "build/slot/results/slot.lef"
gds  = "build/slot/results/6_final.gds"
lib  = { slow = "build/slot/results/slot_slow.lib", typical = "build/slot/results/slot_typ.lib", fast = "build/slot/results/slot_fast.lib" }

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
