// -----------------------------------------------------------------------------
// readout_seq.sv
// Bank drain and clear sequencer, partition idle
// -----------------------------------------------------------------------------

module readout_seq (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             rdo_cmd_valid,
  input  logic [1:0]       rdo_cmd_op,
  input  logic [5:0]       rdo_cmd_arg,
  output logic             rdo_valid,
  output logic [31:0]      rdo_data,
  output logic             rdo_done,

  input  logic             expo_on_q,
  input  logic             events_empty,
  output logic             idle,
  output logic             clear_done,

  output logic [3:0]       drain_valid,
  output logic             drain_send,
  output logic [8:0]       drain_addr,
  input  logic [3:0]       drain_word_valid,
  input  logic [3:0][31:0] drain_word
);

  localparam logic [1:0] OP_HIST  = 2'd0;
  localparam logic [1:0] OP_INT   = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // ---- Command pin registers ------------------------------------------------

  logic       command_q;
  logic [1:0] command_op_q;
  logic [5:0] command_arg_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q <= 1'b0;
    end else begin
      command_q <= rdo_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op_q  <= rdo_cmd_op;
    command_arg_q <= rdo_cmd_arg;
  end

  // ---- Idle and command acceptance ------------------------------------------

  logic busy_q;
  logic idle_now;
  logic accept;

  assign idle_now = !expo_on_q && events_empty && !busy_q;
  assign accept   = command_q && idle_now;

  // ---- Sequencer ------------------------------------------------------------

  logic       issuing_q;
  logic       post_reset_q;
  logic [1:0] op_q;
  logic [5:0] row_q;
  logic [8:0] step_q;
  logic       last_step;
  logic       last_q;
  logic [3:0] tail_q;
  logic [3:0] step_banks;
  logic [8:0] step_addr;

  always_comb begin
    case (op_q)
      OP_HIST:  last_step = step_q[6:0] == 7'd127;
      OP_INT:   last_step = step_q[3:0] == 4'd15;
      OP_CLEAR: last_step = step_q == 9'd511;
      default:  last_step = 1'b1;
    endcase
  end

  // Op 0 steps through {zone column, word}, op 1 through {zone column, half}
  always_comb begin
    case (op_q)
      OP_HIST: begin
        step_banks = 4'b0001 << step_q[5:4];
        step_addr  = {1'b0, row_q[5:3], step_q[6], step_q[3:0]};
      end
      OP_INT: begin
        step_banks = 4'b0001 << step_q[2:1];
        step_addr  = {1'b1, row_q[5:3], step_q[3], row_q[2:0], step_q[0]};
      end
      OP_CLEAR: begin
        step_banks = 4'b1111;
        step_addr  = step_q;
      end
      default: begin
        step_banks = 4'b0000;
        step_addr  = step_q;
      end
    endcase
  end

  // After reset the sequencer clears every bank before events are taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q       <= 1'b1;
      issuing_q    <= 1'b1;
      post_reset_q <= 1'b1;
      op_q         <= OP_CLEAR;
      row_q        <= 6'd0;
      step_q       <= 9'd0;
    end else begin
      if (accept) begin
        busy_q    <= 1'b1;
        issuing_q <= 1'b1;
        op_q      <= command_op_q;
        row_q     <= command_arg_q;
        step_q    <= 9'd0;
      end else if (issuing_q) begin
        issuing_q <= !last_step;
        step_q    <= step_q + 9'd1;
      end
      if (tail_q[3]) begin
        busy_q       <= 1'b0;
        post_reset_q <= 1'b0;
      end
    end
  end

  // ---- Bank requests --------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 4'b0000;
      last_q      <= 1'b0;
    end else begin
      drain_valid <= issuing_q ? step_banks : 4'b0000;
      last_q      <= issuing_q && last_step;
    end
  end

  always_ff @(posedge clk) begin
    drain_send <= op_q != OP_CLEAR;
    drain_addr <= step_addr;
  end

  // ---- Completion -----------------------------------------------------------

  // The last request reaches rdo_valid four cycles after it is registered.
  // idle looks at the busy flag's next value so that it rises with rdo_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q     <= 4'd0;
      rdo_done   <= 1'b0;
      clear_done <= 1'b0;
      idle       <= 1'b0;
    end else begin
      tail_q     <= {tail_q[2:0], last_q};
      rdo_done   <= tail_q[3] && !post_reset_q;
      clear_done <= clear_done || (tail_q[3] && post_reset_q);
      idle       <= !expo_on_q && events_empty && !(busy_q && !tail_q[3]) && !command_q;
    end
  end

  // ---- Readout port ---------------------------------------------------------

  logic [31:0] word_merge;

  always_comb begin
    word_merge = 32'd0;
    for (int bank = 0; bank < 4; bank++) begin
      word_merge = word_merge | (drain_word[bank] & {32{drain_word_valid[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_valid <= 1'b0;
    end else begin
      rdo_valid <= |drain_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    rdo_data <= word_merge;
  end

endmodule
