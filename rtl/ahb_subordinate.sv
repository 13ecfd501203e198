// ==========================================================================
// ahb_subordinate.sv: AHB-Lite subordinate and hclk side of bridge
// ==========================================================================

module ahb_subordinate (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        request,
  output logic [10:0] held_address,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DATA,
    S_PEND,
    S_WAIT,
    S_ERROR1,
    S_ERROR2
  } bus_state_t;

  bus_state_t  state_q;
  bus_state_t  state_next;
  logic        request_q;
  logic        request_next;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [2:0]  settle_q;
  logic        settled;

  logic [10:0] held_address_q;
  logic        held_write_q;
  logic [31:0] held_wdata_q;
  logic [31:0] hrdata_q;

  logic        acknowledge_sync;
  logic        core_up;
  logic        transfer;
  logic        mapped;
  logic        refused;
  logic        accept;
  logic        complete;

  // ==========================================================================
  // Crossings from the core domain
  // ==========================================================================

  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // shows the core as up after a fabric reset, so that a transfer in the
  // first cycle is accepted; the settle time below lets the true state arrive
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready),
    .q     (core_up)
  );

  // A request cut short by a fabric reset can still be served, and its
  // acknowledge can arrive up to about five hclk cycles later. The first
  // request after the reset waits seven cycles so that it cannot take that
  // acknowledge for its own.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_q <= '0;
    end else if (!settled) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  assign settled = settle_q == 3'd7;

  // ==========================================================================
  // Address phase checks
  // ==========================================================================

  // NONSEQ and SEQ are served alike
  assign transfer = hsel && hready && htrans[1];

  // verilator lint_off UNUSEDSIGNAL
  logic unused_htrans;
  assign unused_htrans = htrans[0];
  // verilator lint_on UNUSEDSIGNAL

  // ID to DAC_CTRL, slot registers, coefficient words
  assign mapped = (haddr[15:13] == 3'b000)
               && (haddr[12]
               || ((haddr[11:5] == 7'h00) && (haddr[4:2] <= 3'd4))
               || ((haddr[11:7] == 5'b00010) && (haddr[4:2] <= 3'd4)));

  assign refused = (hsize != 3'd2) || (haddr[1:0] != 2'b00) || !mapped || !core_up;

  assign accept   = ((state_q == S_IDLE) || (state_q == S_ERROR2)) && transfer && !refused;
  assign complete = (state_q == S_WAIT) && acknowledge_sync;

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  always_comb begin
    state_next   = state_q;
    request_next = request_q;

    case (state_q)
      S_IDLE,
      S_ERROR2: begin
        if (transfer) begin
          state_next = refused ? S_ERROR1 : S_DATA;
        end else begin
          state_next = S_IDLE;
        end
      end

      S_DATA,
      S_PEND: begin
        if (!core_up) begin
          state_next = S_ERROR1;
        end else if (settled && !acknowledge_sync) begin
          state_next   = S_WAIT;
          request_next = 1'b1;
        end else begin
          state_next = S_PEND;
        end
      end

      // an acknowledge that has arrived wins over a core reset seen later
      S_WAIT: begin
        if (acknowledge_sync) begin
          state_next   = response_error ? S_ERROR1 : S_IDLE;
          request_next = 1'b0;
        end else if (!core_up) begin
          state_next   = S_ERROR1;
          request_next = 1'b0;
        end
      end

      S_ERROR1: begin
        state_next = S_ERROR2;
      end

      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q     <= S_IDLE;
      request_q   <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      state_q     <= state_next;
      request_q   <= request_next;
      hreadyout_q <= (state_next == S_IDLE) || (state_next == S_ERROR2);
      hresp_q     <= (state_next == S_ERROR1) || (state_next == S_ERROR2);
    end
  end

  // Held transfer registers have no reset: a fabric reset must not change
  // them under a request that the core may still be serving.
  always_ff @(posedge hclk) begin
    if (accept) begin
      held_address_q <= haddr[12:2];
      held_write_q   <= hwrite;
    end
    if (state_q == S_DATA) begin
      held_wdata_q <= hwdata;
    end
    if (complete) begin
      hrdata_q <= response_rdata;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign hreadyout    = hreadyout_q;
  assign hresp        = hresp_q;
  assign hrdata       = hrdata_q;
  assign request      = request_q;
  assign held_address = held_address_q;
  assign held_write   = held_write_q;
  assign held_wdata   = held_wdata_q;

endmodule
