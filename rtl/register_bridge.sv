// ==========================================================================
// register_bridge.sv: core side of the request/acknowledge bridge
// ==========================================================================

module register_bridge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             request,
  input  logic [10:0]      held_address,
  input  logic             held_write,
  input  logic [31:0]      held_wdata,
  output logic             acknowledge,
  output logic             core_ready,
  output logic [31:0]      response_rdata,
  output logic             response_error,
  output logic             access,
  input  logic [31:0]      register_rdata,
  input  logic             reject,
  output logic [3:0]       coef_req,
  output logic             coef_write,
  output logic [7:0]       coef_addr,
  output logic [31:0]      coef_wdata,
  input  logic [3:0]       coef_ack,
  input  logic [3:0][31:0] coef_rdata
);

  typedef enum logic [1:0] {
    S_WAIT_LOW,
    S_IDLE,
    S_COEF,
    S_ACK
  } bridge_state_t;

  bridge_state_t state_q;
  bridge_state_t state_next;
  logic          request_sync;
  logic          acknowledge_q;
  logic [2:0]    ready_count_q;
  logic          core_ready_q;

  logic          coefficient;
  logic          coef_start;
  logic          coef_done;
  logic          complete;
  logic          coef_load;
  logic          coef_clk;
  logic [3:0]    coef_req_q;
  logic [1:0]    coef_slot_q;
  logic          coef_write_q;
  logic [7:0]    coef_addr_q;
  logic [31:0]   coef_wdata_q;
  logic [31:0]   response_rdata_q;
  logic          response_error_q;

  // ==========================================================================
  // Request crossing and core reset state
  // ==========================================================================

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Ready rises six cycles after the reset ends. With the two hclk stages
  // this keeps transfers within 4 hclk cycles of the core reset release on
  // ERROR and serves them from 8 cycles on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count_q <= '0;
      core_ready_q  <= 1'b0;
    end else if (!core_ready_q) begin
      ready_count_q <= ready_count_q + 3'd1;
      core_ready_q  <= ready_count_q == 3'd5;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // the held transfer registers are read only in the cycle of access
  assign access      = (state_q == S_IDLE) && request_sync;
  assign coefficient = held_address[10];
  assign coef_start  = access && coefficient && !reject;
  assign coef_done   = (state_q == S_COEF) && coef_ack[coef_slot_q];
  assign complete    = (access && !coef_start) || coef_done;

  // a request still high from before the reset is not served
  always_comb begin
    state_next = state_q;
    case (state_q)
      S_WAIT_LOW: begin
        if (!request_sync) begin
          state_next = S_IDLE;
        end
      end
      S_IDLE: begin
        if (coef_start) begin
          state_next = S_COEF;
        end else if (access) begin
          state_next = S_ACK;
        end
      end
      S_COEF: begin
        if (coef_done) begin
          state_next = S_ACK;
        end
      end
      default: begin
        if (!request_sync) begin
          state_next = S_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= S_WAIT_LOW;
      acknowledge_q <= 1'b0;
      coef_req_q    <= '0;
      coef_slot_q   <= '0;
    end else begin
      state_q       <= state_next;
      acknowledge_q <= state_next == S_ACK;
      coef_req_q    <= coef_start ? 4'(1 << held_address[9:8]) : 4'b0000;
      if (coef_start) begin
        coef_slot_q <= held_address[9:8];
      end
    end
  end

  // coefficient access words, clocked only when an access starts; the gate
  // also opens in reset so that a simulation without a reset edge clears them
  assign coef_load = coef_start || !rst_n;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_load),
    .test_enable (test_enable),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write_q <= 1'b0;
      coef_addr_q  <= '0;
      coef_wdata_q <= '0;
    end else begin
      coef_write_q <= held_write;
      coef_addr_q  <= held_address[7:0];
      coef_wdata_q <= held_wdata;
    end
  end

  // Response registers have no reset and load only when an access
  // completes, which is always before the acknowledge rises.
  always_ff @(posedge clk) begin
    if (complete) begin
      response_rdata_q <= coef_done ? coef_rdata[coef_slot_q] : register_rdata;
      response_error_q <= !coef_done && reject;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign acknowledge    = acknowledge_q;
  assign core_ready     = core_ready_q;
  assign response_rdata = response_rdata_q;
  assign response_error = response_error_q;
  assign coef_req       = coef_req_q;
  assign coef_write     = coef_write_q;
  assign coef_addr      = coef_addr_q;
  assign coef_wdata     = coef_wdata_q;

endmodule
