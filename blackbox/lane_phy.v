// ==========================================================================
// lane_phy.v: black box of one lane's receive PHY
// ==========================================================================
// Instance u_lane_phyN drives the block's laneN_ ports: lane_i to laneN_i,
// lane_q to laneN_q, and so on for frame, valid, clk and rst_n. Its pll_clk
// is the PLL's phy_clkN.

(* blackbox *)
module lane_phy (
  input         pll_clk,
  input         rx_p,
  input         rx_n,
  output        lane_clk,
  output        lane_rst_n,
  output [11:0] lane_i,
  output [11:0] lane_q,
  output        lane_frame,
  output        lane_valid
);
endmodule
