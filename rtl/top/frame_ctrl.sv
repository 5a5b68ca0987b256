// -----------------------------------------------------------------------------
// frame_ctrl.sv
// Exposure, partition readout and frame sequencing
// -----------------------------------------------------------------------------

module frame_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         expo_request,
  output logic         exposing,
  output logic         readout_busy,
  output logic         partitions_ready,
  output logic         frame_abandoned,
  output logic         frame_sent,

  output logic         expo_on,
  input  logic [3:0]   idle,
  output logic [3:0]   rdo_cmd_valid,
  output logic [1:0]   rdo_cmd_op,
  output logic [5:0]   rdo_cmd_arg,
  input  logic [3:0]   rdo_valid,
  input  logic [127:0] rdo_data,
  input  logic [3:0]   rdo_done,

  output logic         frame_abort,
  output logic         word_valid,
  output logic         word_last,
  output logic [31:0]  word_data,
  input  logic         code_valid,

  output logic         filter_frame_start,
  input  logic         depth_room,
  output logic         int_valid,
  input  logic         int_room,
  input  logic         filter_busy,
  input  logic         filter_frame_done,

  input  logic         frame_cut,
  input  logic         pix_drained
);

  localparam logic [1:0] OP_HIST  = 2'd0;
  localparam logic [1:0] OP_INT   = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // Covers the partition round trip: command or expo_on register, pin
  // register, idle register and the top's idle register.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  typedef enum logic [3:0] {
    S_INIT,
    S_IDLE,
    S_EXPOSE,
    S_QUIESCE,
    S_START,
    S_STEP,
    S_WAIT,
    S_NEXT,
    S_ABORT,
    S_CLEAR,
    S_CLEAR_WAIT
  } state_t;

  state_t       state_q;
  logic [2:0]   settle_q;
  logic         expo_q;
  logic [3:0]   cmd_valid_q;
  logic [1:0]   cmd_op_q;
  logic [5:0]   cmd_arg_q;
  logic         cmd_active_q;
  logic [1:0]   active_q;
  logic         east_q;
  logic         step_hist_q;
  logic [4:0]   hist_next_q;
  logic [7:0]   int_row_q;
  logic [3:0]   word_count_q;
  logic [3:0]   outstanding_q;
  logic [3:0]   done_mask_q;
  logic         cut_q;
  logic         tail_q;
  logic         abort_q;
  logic         abandoned_q;
  logic         frame_start_q;
  logic         frame_sent_q;

  logic [3:0]   idle_q;
  logic [3:0]   done_q;
  logic [3:0]   valid_q;
  logic [31:0]  data_q [4];
  logic         quad0_valid_q;
  logic         quad0_done_q;
  logic [31:0]  quad0_data_q;

  logic         word_valid_q;
  logic         word_last_q;
  logic         int_valid_q;
  logic [31:0]  word_data_q;

  logic         settled;
  logic         all_idle;
  logic         in_readout;
  logic         cut_start;
  logic         do_hist;
  logic         do_int;
  logic [4:0]   hist_limit;
  logic         room;
  logic         issue;
  logic [1:0]   issue_quad;
  logic [1:0]   step_op;
  logic [5:0]   step_arg;
  logic         step_top;
  logic         forward;
  logic         forward_hist;
  logic         last_zone_word;
  logic         active_done;
  logic         quad0_clk;
  logic         word_clk;

  // ---- Readout bus register group ---------------------------------------------

  // Partition 0 lies farthest from this group, so its bus gets one more
  // register stage on the way.
  clock_gate u_quad0_gate (
    .clk         (clk),
    .enable      (rdo_valid[0]),
    .test_enable (scan_en),
    .gclk        (quad0_clk)
  );

  always_ff @(posedge quad0_clk) begin
    quad0_data_q <= rdo_data[31:0];
  end

  for (genvar n = 0; n < 4; n++) begin : g_bus
    logic        bus_valid;
    logic [31:0] bus_data;
    logic        bus_clk;
    logic [31:0] bus_q;

    if (n == 0) begin : g_far
      assign bus_valid = quad0_valid_q;
      assign bus_data  = quad0_data_q;
    end else begin : g_near
      assign bus_valid = rdo_valid[n];
      assign bus_data  = rdo_data[32*n +: 32];
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (bus_valid),
      .test_enable (scan_en),
      .gclk        (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_q <= bus_data;
    end

    assign data_q[n] = bus_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad0_valid_q <= 1'b0;
      quad0_done_q  <= 1'b0;
      valid_q       <= 4'd0;
      done_q        <= 4'd0;
      idle_q        <= 4'd0;
    end else begin
      quad0_valid_q <= rdo_valid[0];
      quad0_done_q  <= rdo_done[0];
      valid_q       <= {rdo_valid[3:1], quad0_valid_q};
      done_q        <= {rdo_done[3:1], quad0_done_q};
      idle_q        <= idle;
    end
  end

  // ---- Step selection ---------------------------------------------------------

  // Histograms run one zone row ahead of the intensity rows, so the filter
  // holds the depth of the zone row below before it needs it.
  assign hist_limit = {1'b0, int_row_q[6:3]} + 5'd1;
  assign do_hist    = !hist_next_q[4] && (hist_next_q <= hist_limit);
  assign do_int     = !do_hist && !int_row_q[7];
  assign step_top   = do_hist ? hist_next_q[3] : int_row_q[6];
  assign step_op    = do_hist ? OP_HIST : OP_INT;
  assign step_arg   = do_hist ? {hist_next_q[2:0], 3'b000} : int_row_q[5:0];

  // A zone row of codes is checked for room only once the codes of the row
  // before have all reached the filter.
  assign room       = do_hist ? (depth_room && (outstanding_q == 4'd0)) : int_room;

  assign settled     = (settle_q == 3'd0);
  assign all_idle    = (idle_q == 4'b1111);
  assign active_done = done_q[active_q];
  assign in_readout  = (state_q == S_START) || (state_q == S_STEP) || (state_q == S_WAIT) || (state_q == S_NEXT);
  assign cut_start   = frame_cut && !cut_q;

  assign issue       = ((state_q == S_STEP) && (do_hist || do_int) && room && settled && !cut_start)
                    || ((state_q == S_NEXT) && !east_q && settled && idle_q[active_q] && !cut_start);
  assign issue_quad  = (state_q == S_STEP) ? {step_top, 1'b0} : {active_q[1], 1'b1};

  // ---- Sequencer --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= S_INIT;
      settle_q      <= SETTLE_CYCLES;
      expo_q        <= 1'b0;
      cmd_valid_q   <= 4'd0;
      cmd_active_q  <= 1'b0;
      active_q      <= 2'd0;
      east_q        <= 1'b0;
      step_hist_q   <= 1'b0;
      hist_next_q   <= 5'd0;
      int_row_q     <= 8'd0;
      done_mask_q   <= 4'd0;
      cut_q         <= 1'b0;
      tail_q        <= 1'b0;
      abort_q       <= 1'b0;
      abandoned_q   <= 1'b0;
      frame_start_q <= 1'b0;
      frame_sent_q  <= 1'b0;
    end else begin
      cut_q         <= frame_cut;
      tail_q        <= filter_frame_done || (tail_q && !pix_drained);
      cmd_valid_q   <= 4'd0;
      abort_q       <= 1'b0;
      abandoned_q   <= 1'b0;
      frame_start_q <= 1'b0;
      frame_sent_q  <= filter_frame_done;

      if (!settled) begin
        settle_q <= settle_q - 3'd1;
      end
      if (code_valid) begin
        settle_q <= SETTLE_CYCLES;
      end

      if (cmd_active_q && active_done) begin
        cmd_active_q <= 1'b0;
      end

      if (issue) begin
        cmd_valid_q  <= 4'b0001 << issue_quad;
        cmd_op_q     <= step_op;
        cmd_arg_q    <= step_arg;
        cmd_active_q <= 1'b1;
        active_q     <= issue_quad;
        east_q       <= issue_quad[0];
        state_q      <= S_WAIT;
        if (state_q == S_STEP) begin
          step_hist_q <= do_hist;
        end
      end

      // A cut at the pixel port abandons the frame in the filter. A frame
      // still being read out also leaves words in the partitions, which are
      // then cleared before the next exposure. The frame stays in progress
      // until its last word has left the pixel FIFO.
      if (cut_start && (in_readout || filter_busy || tail_q)) begin
        abort_q     <= 1'b1;
        abandoned_q <= 1'b1;
      end

      if (cut_start && in_readout) begin
        state_q <= S_ABORT;
      end else begin
        case (state_q)
          S_INIT: begin
            if (settled && all_idle) begin
              state_q <= S_IDLE;
            end
          end

          S_IDLE: begin
            if (expo_request) begin
              expo_q  <= 1'b1;
              state_q <= S_EXPOSE;
            end
          end

          S_EXPOSE: begin
            if (!expo_request) begin
              expo_q   <= 1'b0;
              settle_q <= SETTLE_CYCLES;
              state_q  <= S_QUIESCE;
            end
          end

          S_QUIESCE: begin
            if (settled && all_idle && !filter_busy && !frame_cut) begin
              frame_start_q <= 1'b1;
              hist_next_q   <= 5'd0;
              int_row_q     <= 8'd0;
              state_q       <= S_START;
            end
          end

          S_START: begin
            state_q <= S_STEP;
          end

          S_STEP: begin
            if (!do_hist && !do_int) begin
              state_q <= S_IDLE;
            end
          end

          S_WAIT: begin
            if (active_done) begin
              settle_q <= SETTLE_CYCLES;
              state_q  <= S_NEXT;
            end
          end

          S_NEXT: begin
            if (east_q && settled && idle_q[active_q]) begin
              if (step_hist_q) begin
                hist_next_q <= hist_next_q + 5'd1;
              end else begin
                int_row_q <= int_row_q + 8'd1;
              end
              state_q <= S_STEP;
            end
          end

          S_ABORT: begin
            if (!cmd_active_q || active_done) begin
              settle_q <= SETTLE_CYCLES;
              state_q  <= S_CLEAR;
            end
          end

          S_CLEAR: begin
            if (settled && all_idle) begin
              cmd_valid_q <= 4'b1111;
              cmd_op_q    <= OP_CLEAR;
              cmd_arg_q   <= 6'd0;
              done_mask_q <= 4'd0;
              state_q     <= S_CLEAR_WAIT;
            end
          end

          S_CLEAR_WAIT: begin
            if ((done_mask_q | done_q) == 4'b1111) begin
              settle_q <= SETTLE_CYCLES;
              state_q  <= S_INIT;
            end else begin
              done_mask_q <= done_mask_q | done_q;
            end
          end

          default: begin
            state_q <= S_INIT;
          end
        endcase
      end
    end
  end

  // ---- Word routing -----------------------------------------------------------

  assign forward        = (state_q == S_WAIT || state_q == S_NEXT) && valid_q[active_q];
  assign forward_hist   = forward && step_hist_q;
  assign last_zone_word = (word_count_q == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q  <= 1'b0;
      word_last_q   <= 1'b0;
      int_valid_q   <= 1'b0;
      word_count_q  <= 4'd0;
      outstanding_q <= 4'd0;
    end else begin
      word_valid_q <= forward_hist;
      word_last_q  <= forward_hist && last_zone_word;
      int_valid_q  <= forward && !step_hist_q;
      if (issue) begin
        word_count_q <= 4'd0;
      end else if (forward_hist) begin
        word_count_q <= word_count_q + 4'd1;
      end
      if (abort_q) begin
        outstanding_q <= 4'd0;
      end else if (word_last_q && !code_valid) begin
        outstanding_q <= outstanding_q + 4'd1;
      end else if (!word_last_q && code_valid) begin
        outstanding_q <= outstanding_q - 4'd1;
      end
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data_q <= data_q[active_q];
  end

  // ---- Outputs ----------------------------------------------------------------

  assign exposing           = expo_q;
  assign readout_busy       = in_readout || (state_q == S_QUIESCE) || (state_q == S_ABORT) || (state_q == S_CLEAR)
                           || (state_q == S_CLEAR_WAIT) || filter_busy;
  assign partitions_ready   = (state_q == S_IDLE);
  assign frame_abandoned    = abandoned_q;
  assign frame_sent         = frame_sent_q;
  assign expo_on            = expo_q;
  assign rdo_cmd_valid      = cmd_valid_q;
  assign rdo_cmd_op         = cmd_op_q;
  assign rdo_cmd_arg        = cmd_arg_q;
  assign frame_abort        = abort_q;
  assign word_valid         = word_valid_q;
  assign word_last          = word_last_q;
  assign word_data          = word_data_q;
  assign filter_frame_start = frame_start_q;
  assign int_valid          = int_valid_q;

endmodule
