// ==========================================================================
// ahb_registers.sv: AHB-Lite subordinate, bridge and register file
// ==========================================================================

module ahb_registers (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [15:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       lane_up,
  input  logic [3:0]       lane_busy,
  input  logic [3:0]       unfit_set,
  input  logic [3:0]       slip_set,
  input  logic [3:0]       slot_running,
  input  logic [3:0]       slot_clip,
  output logic [3:0]       lane_enable,
  output logic [3:0]       window,
  output logic             realign,
  output logic [15:0]      frame_len,
  output logic [2:0]       dac_shift,
  output logic [3:0]       slot_enable,
  output logic [3:0][1:0]  slot_lane,
  output logic [3:0][4:0]  slot_rate,
  output logic [3:0][31:0] down_freq,
  output logic [3:0][31:0] up_freq,
  output logic [3:0]       coef_req,
  output logic             coef_write,
  output logic [7:0]       coef_addr,
  output logic [31:0]      coef_wdata,
  input  logic [3:0]       coef_ack,
  input  logic [3:0][31:0] coef_rdata
);

  // hclk side
  logic        request;
  logic [10:0] held_address;
  logic        held_write;
  logic [31:0] held_wdata;

  // core side
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        access;
  logic [31:0] register_rdata;
  logic        reject;

  ahb_subordinate u_ahb_subordinate (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .core_ready     (core_ready),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  register_bridge u_register_bridge (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .core_ready     (core_ready),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .access         (access),
    .register_rdata (register_rdata),
    .reject         (reject),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_ack       (coef_ack),
    .coef_rdata     (coef_rdata)
  );

  register_file u_register_file (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .access       (access),
    .write        (held_write),
    .address      (held_address),
    .wdata        (held_wdata),
    .rdata        (register_rdata),
    .reject       (reject),
    .lane_up      (lane_up),
    .lane_busy    (lane_busy),
    .unfit_set    (unfit_set),
    .slip_set     (slip_set),
    .slot_running (slot_running),
    .slot_clip    (slot_clip),
    .lane_enable  (lane_enable),
    .window       (window),
    .realign      (realign),
    .frame_len    (frame_len),
    .dac_shift    (dac_shift),
    .slot_enable  (slot_enable),
    .slot_lane    (slot_lane),
    .slot_rate    (slot_rate),
    .down_freq    (down_freq),
    .up_freq      (up_freq)
  );

endmodule
