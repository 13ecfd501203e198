// ==========================================================================
// lane_pll.v: black box of the lane PHYs' PLL
// ==========================================================================

(* blackbox *)
module lane_pll (
  input  ref_clk,
  output phy_clk0,
  output phy_clk1,
  output phy_clk2,
  output phy_clk3
);
endmodule
