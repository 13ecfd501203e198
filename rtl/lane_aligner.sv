// ==========================================================================
// lane_aligner.sv: read pointer placement and marker alignment
// ==========================================================================

module lane_aligner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_rst_n,
  input  logic [3:0][4:0]  write_gray,
  input  logic [3:0][15:0] entry_frame,
  input  logic [3:0]       lane_enable,
  input  logic [3:0]       window,
  input  logic             realign,
  input  logic [15:0]      frame_len,
  output logic [3:0][3:0]  read_address,
  output logic [3:0]       lane_up,
  output logic [3:0]       lane_busy,
  output logic [3:0]       unfit_set,
  output logic [3:0]       slip_set
);

  localparam int HOLD_MAX = 7;

  typedef enum logic [2:0] {
    S_OFF,
    S_START,
    S_TRACK,
    S_PLACED,
    S_SEARCH,
    S_HOLD,
    S_UP,
    S_UNFIT
  } lane_state_t;

  // ==========================================================================
  // Shared window timer and frame position
  // ==========================================================================

  logic [20:0] window_count_q;
  logic [20:0] window_mask;
  logic        window_tick;

  logic [15:0] position_q;
  logic        position_wrap;
  logic [16:0] join_distance;
  logic        join_fits;
  logic [2:0]  join_hold;

  logic [3:0]  waiting;
  logic [3:0]  ready;
  logic [3:0]  hold_expired;
  logic        any_up;
  logic        group_complete;
  logic        group_timeout;
  logic        group_retry;
  logic        group_release;
  logic        retried_q;

  // lanes that start tracking in the same window end it together
  assign window_mask = (21'd1 << (5'd6 + 5'(window))) - 21'd1;
  assign window_tick = (window_count_q & window_mask) == window_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count_q <= '0;
    end else begin
      window_count_q <= window_count_q + 21'd1;
    end
  end

  // group alignment and its H_max limit
  assign any_up         = |lane_up;
  assign group_complete = (waiting != '0) && ((waiting & ~ready) == '0);
  assign group_timeout  = |hold_expired;

  // An early lane whose marker passed just before the search began would
  // miss the group, so the first timeout drops the holds and the group
  // searches the next frame. Lanes still without a marker then are unfit.
  assign group_retry   = !group_complete && group_timeout && !retried_q;
  assign group_release = group_complete || (group_timeout && retried_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retried_q <= 1'b0;
    end else if (group_release || (waiting == '0)) begin
      retried_q <= 1'b0;
    end else if (group_retry) begin
      retried_q <= 1'b1;
    end
  end

  // position of the words in the select registers; the released group
  // loads the word after its markers, so it counts on from 1
  assign position_wrap = position_q >= frame_len - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
    end else if (group_release && !any_up) begin
      position_q <= 16'd1;
    end else if (position_wrap) begin
      position_q <= '0;
    end else begin
      position_q <= position_q + 16'd1;
    end
  end

  // hold that a joining lane needs to bring its marker to position 0
  assign join_distance = {1'b0, frame_len} - {1'b0, position_q};
  assign join_fits     = (position_q == '0) || (!join_distance[16] && (join_distance[15:0] <= 16'(HOLD_MAX)));
  assign join_hold     = (position_q == '0) ? 3'd0 : join_distance[2:0];

  // ==========================================================================
  // Lane read state, each on its own core-side lane reset
  // ==========================================================================

  for (genvar n = 0; n < 4; n++) begin : g_lane
    lane_state_t       state_q;
    lane_state_t       state_next;
    logic [4:0]        gray_sync;
    logic [4:0]        write_pointer;
    logic [4:0]        read_pointer_q;
    logic [4:0]        read_pointer_next;
    logic signed [4:0] fill;
    logic signed [4:0] fill_low;
    logic signed [4:0] fill_min_q;
    logic signed [4:0] fill_min_next;
    logic              armed_q;
    logic              armed_next;
    logic [2:0]        hold_q;
    logic [2:0]        hold_next;
    logic [2:0]        hold_target_q;
    logic [2:0]        hold_target_next;
    logic              joining_q;
    logic              joining_next;
    logic              frame_q;
    logic              unfit_now;
    logic [4:0]        fill_offset;
    logic              fill_bad;
    logic              marker_bad;

    // write pointer crossing
    sync_2ff #(
      .WIDTH (5)
    ) u_gray_sync (
      .clk   (clk),
      .rst_n (lane_rst_n[n]),
      .d     (write_gray[n]),
      .q     (gray_sync)
    );

    for (genvar b = 0; b < 5; b++) begin : g_bit
      assign write_pointer[b] = ^gray_sync[4:b];
    end

    // fill and its minimum over the window
    assign fill     = write_pointer - read_pointer_q;
    assign fill_low = (fill < fill_min_q) ? fill : fill_min_q;

    // checks while up
    assign fill_offset = fill - {2'b00, hold_q};
    assign fill_bad    = fill_offset > 5'd5;
    assign marker_bad  = frame_q != (position_q == '0);

    // alignment steps
    always_comb begin
      state_next        = state_q;
      read_pointer_next = read_pointer_q + 5'd1;
      fill_min_next     = fill_min_q;
      armed_next        = armed_q;
      hold_next         = hold_q;
      hold_target_next  = hold_target_q;
      joining_next      = joining_q;
      unfit_now         = 1'b0;

      case (state_q)
        S_OFF: begin
          read_pointer_next = write_pointer - 5'd8;
          armed_next        = 1'b0;
          state_next        = S_START;
        end

        // wait until the write pointer is seen to move, so that a lane
        // whose write side leaves reset later does not lower F_min
        S_START: begin
          read_pointer_next = write_pointer - 5'd8;
          fill_min_next     = 5'sd15;
          armed_next        = armed_q || window_tick;
          if (fill == 5'sd9) begin
            state_next = S_TRACK;
          end
        end

        S_TRACK: begin
          fill_min_next = fill_low;
          armed_next    = armed_q || window_tick;
          if (armed_q && window_tick) begin
            read_pointer_next = read_pointer_q + 5'd1 + fill_low;
            state_next        = S_PLACED;
          end
        end

        // the frame bit register still shows the word before the move
        S_PLACED: begin
          state_next = S_SEARCH;
        end

        // a marker seen in the frame bit register was read one cycle ago,
        // so holding keeps the pointer on the word after it
        S_SEARCH: begin
          if (frame_q) begin
            hold_next = 3'd0;
            if (any_up) begin
              if (!join_fits) begin
                state_next = S_UNFIT;
                unfit_now  = 1'b1;
              end else if (join_hold == 3'd0) begin
                state_next = S_UP;
              end else begin
                state_next        = S_HOLD;
                read_pointer_next = read_pointer_q;
                hold_next         = 3'd1;
                hold_target_next  = join_hold;
                joining_next      = 1'b1;
              end
            end else if (group_release) begin
              state_next = S_UP;
            end else if (!group_retry) begin
              state_next        = S_HOLD;
              read_pointer_next = read_pointer_q;
              hold_next         = 3'd1;
              joining_next      = 1'b0;
            end
          end else if (!any_up && group_timeout && retried_q) begin
            state_next = S_UNFIT;
            unfit_now  = 1'b1;
          end
        end

        // a retry steps the pointer on by the cycles it was held
        S_HOLD: begin
          if (joining_q ? (hold_q == hold_target_q) : group_release) begin
            state_next = S_UP;
          end else if (!joining_q && group_retry) begin
            state_next        = S_SEARCH;
            read_pointer_next = read_pointer_q + 5'd1 + {2'b00, hold_q};
          end else begin
            read_pointer_next = read_pointer_q;
            hold_next         = hold_q + 3'd1;
          end
        end

        default: begin
        end
      endcase

      if (!lane_enable[n] || realign) begin
        state_next = S_OFF;
      end
    end

    always_ff @(posedge clk or negedge lane_rst_n[n]) begin
      if (!lane_rst_n[n]) begin
        state_q        <= S_OFF;
        read_pointer_q <= '0;
        fill_min_q     <= '0;
        armed_q        <= 1'b0;
        hold_q         <= '0;
        hold_target_q  <= '0;
        joining_q      <= 1'b0;
        frame_q        <= 1'b0;
      end else begin
        state_q        <= state_next;
        read_pointer_q <= read_pointer_next;
        fill_min_q     <= fill_min_next;
        armed_q        <= armed_next;
        hold_q         <= hold_next;
        hold_target_q  <= hold_target_next;
        joining_q      <= joining_next;
        frame_q        <= entry_frame[n][read_pointer_q[3:0]];
      end
    end

    // group membership
    assign waiting[n]      = (state_q == S_PLACED) || (state_q == S_SEARCH) || ((state_q == S_HOLD) && !joining_q);
    assign ready[n]        = ((state_q == S_HOLD) && !joining_q) || ((state_q == S_SEARCH) && frame_q);
    assign hold_expired[n] = (state_q == S_HOLD) && !joining_q && (hold_q == 3'(HOLD_MAX));

    // lane outputs
    assign read_address[n] = read_pointer_q[3:0];
    assign lane_up[n]      = state_q == S_UP;
    assign lane_busy[n]    = (state_q == S_START) || (state_q == S_TRACK) || (state_q == S_PLACED)
                          || (state_q == S_SEARCH) || (state_q == S_HOLD);
    assign unfit_set[n]    = unfit_now;
    assign slip_set[n]     = (state_q == S_UP) && (fill_bad || marker_bad);
  end

endmodule
