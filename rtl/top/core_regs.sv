// -----------------------------------------------------------------------------
// core_regs.sv
// Core register file and partition configuration bus
// -----------------------------------------------------------------------------

module core_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         handshake_rst_n,
  input  logic         scan_en,

  input  logic         req,
  input  logic         req_write,
  input  logic [9:0]   req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,

  output logic         expo_request,
  output logic [15:0]  eps,
  input  logic         exposing,
  input  logic         readout_busy,
  input  logic         partitions_ready,
  input  logic         frame_abandoned,
  input  logic         frame_sent,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [7:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE      = 32'h4348_0100;
  localparam logic [7:0]  PART_GATE     = 8'h40;
  localparam logic [7:0]  PART_SHIFT    = 8'h41;
  localparam logic [7:0]  PART_EVENTS   = 8'h42;
  localparam logic [7:0]  PART_CLEAR    = 8'h45;

  // Local word addresses (byte address / 4)
  localparam logic [2:0]  REG_ID        = 3'd0;
  localparam logic [2:0]  REG_CTRL      = 3'd1;
  localparam logic [2:0]  REG_STATUS    = 3'd2;
  localparam logic [2:0]  REG_GATE      = 3'd3;
  localparam logic [2:0]  REG_SHIFT     = 3'd4;
  localparam logic [2:0]  REG_EPS       = 3'd5;
  localparam logic [2:0]  REG_FRAMES    = 3'd6;
  localparam logic [2:0]  REG_CLEAR     = 3'd7;

  logic         req_seen;
  logic         ack_q;
  logic [31:0]  ack_rdata_q;
  logic         ack_error_q;
  logic         waiting_q;
  logic [3:0]   remaining_q;
  logic [3:0]   remaining_next;

  logic         expo_q;
  logic [11:0]  gate_lo_q;
  logic [11:0]  gate_hi_q;
  logic [2:0]   shift_q;
  logic [15:0]  eps_q;
  logic [15:0]  frames_q;
  logic         abandoned_q;

  logic [3:0]   cfg_valid_q;
  logic         cfg_write_q;
  logic [7:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic [3:0]   cfg_rvalid_q;
  logic [31:0]  cfg_rdata_q;
  logic [31:0]  cfg_rdata_any;

  logic         pending;
  logic         start;
  logic         is_local;
  logic         is_counter;
  logic         is_offset;
  logic [2:0]   local_index;
  logic [1:0]   partition;
  logic [1:0]   counter_index;
  logic [3:0]   partition_mask;
  logic         remote;
  logic [3:0]   remote_mask;
  logic [7:0]   remote_addr;
  logic [31:0]  local_rdata;
  logic         write_ctrl;
  logic         write_status;
  logic         write_gate;
  logic         write_shift;
  logic         write_eps;
  logic         finish_remote;
  logic         respond;
  logic         respond_error;
  logic         cfg_clk;
  logic         response_clk;
  logic         cfg_rdata_clk;

  // ---- Request decode ---------------------------------------------------------

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  assign pending        = handshake_rst_n && (req_seen != ack_q) && !waiting_q;
  assign start          = pending && rst_n;

  assign is_local       = (req_addr[9:3] == 7'd0);
  assign is_counter     = (req_addr[9:4] == 6'b000100) && (req_addr[1:0] != 2'd3);
  assign is_offset      = (req_addr[9:8] == 2'b01);
  assign local_index    = req_addr[2:0];
  assign partition      = is_offset ? req_addr[7:6] : req_addr[3:2];
  assign counter_index  = req_addr[1:0];
  assign partition_mask = 4'b0001 << partition;

  assign write_ctrl     = start && is_local && req_write && (local_index == REG_CTRL);
  assign write_status   = start && is_local && req_write && (local_index == REG_STATUS);
  assign write_gate     = start && is_local && req_write && (local_index == REG_GATE);
  assign write_shift    = start && is_local && req_write && (local_index == REG_SHIFT);
  assign write_eps      = start && is_local && req_write && (local_index == REG_EPS);

  // Partition traffic: GATE, BIN_SHIFT and COUNT_CLEAR writes go to all four,
  // counter reads and offset accesses to the addressed one. Writes to the
  // read-only counters are completed here without a partition access.
  always_comb begin
    remote      = 1'b0;
    remote_mask = partition_mask;
    remote_addr = {2'b00, req_addr[5:0]};
    if (is_local && req_write) begin
      remote_mask = 4'b1111;
      case (local_index)
        REG_GATE:  begin remote = 1'b1; remote_addr = PART_GATE;  end
        REG_SHIFT: begin remote = 1'b1; remote_addr = PART_SHIFT; end
        REG_CLEAR: begin remote = 1'b1; remote_addr = PART_CLEAR; end
        default:   remote = 1'b0;
      endcase
    end else if (is_counter && !req_write) begin
      remote      = 1'b1;
      remote_addr = PART_EVENTS + {6'd0, counter_index};
    end else if (is_offset) begin
      remote      = 1'b1;
    end
  end

  always_comb begin
    local_rdata = 32'd0;
    if (is_local) begin
      case (local_index)
        REG_ID:     local_rdata = ID_VALUE;
        REG_CTRL:   local_rdata = {31'd0, expo_q};
        REG_STATUS: local_rdata = {28'd0, abandoned_q, partitions_ready, readout_busy, exposing};
        REG_GATE:   local_rdata = {4'd0, gate_hi_q, 4'd0, gate_lo_q};
        REG_SHIFT:  local_rdata = {29'd0, shift_q};
        REG_EPS:    local_rdata = {16'd0, eps_q};
        REG_FRAMES: local_rdata = {16'd0, frames_q};
        default:    local_rdata = 32'd0;
      endcase
    end
  end

  // ---- Handshake core end -----------------------------------------------------

  // This end is reset only by the APB reset, so a clk_core reset can never
  // fake an acknowledge. While clk_core's logic is in reset every request
  // is still answered once, with the error bit.
  assign remaining_next = remaining_q & ~cfg_rvalid_q;
  assign finish_remote  = waiting_q && rst_n && (remaining_next == 4'd0);
  assign respond_error  = handshake_rst_n && !rst_n && (req_seen != ack_q);
  assign respond        = (start && !remote) || finish_remote || respond_error;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      ack_q       <= 1'b0;
      ack_error_q <= 1'b0;
      waiting_q   <= 1'b0;
      remaining_q <= 4'd0;
    end else begin
      if (respond) begin
        ack_q       <= !ack_q;
        ack_error_q <= respond_error;
        waiting_q   <= 1'b0;
      end else if (start) begin
        waiting_q   <= 1'b1;
        remaining_q <= remote_mask;
      end else if (waiting_q) begin
        remaining_q <= remaining_next;
      end
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (respond_error) begin
      ack_rdata_q <= 32'd0;
    end else if (waiting_q) begin
      ack_rdata_q <= cfg_rdata_q;
    end else begin
      ack_rdata_q <= local_rdata;
    end
  end

  // ---- Local registers --------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expo_q      <= 1'b0;
      gate_lo_q   <= 12'd0;
      gate_hi_q   <= 12'd0;
      shift_q     <= 3'd0;
      eps_q       <= 16'd1;
      frames_q    <= 16'd0;
      abandoned_q <= 1'b0;
    end else begin
      if (write_ctrl) begin
        expo_q <= req_wdata[0];
      end
      if (write_gate) begin
        gate_lo_q <= req_wdata[11:0];
        gate_hi_q <= req_wdata[27:16];
      end
      if (write_shift) begin
        shift_q <= req_wdata[2:0];
      end
      if (write_eps) begin
        eps_q <= (req_wdata[15:0] == 16'd0) ? 16'd1 : req_wdata[15:0];
      end
      if (frame_sent) begin
        frames_q <= frames_q + 16'd1;
      end
      if (frame_abandoned) begin
        abandoned_q <= 1'b1;
      end else if (write_status && req_wdata[3]) begin
        abandoned_q <= 1'b0;
      end
    end
  end

  // ---- Partition configuration bus --------------------------------------------

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (start && remote),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= req_write;
    cfg_addr_q  <= remote_addr;
    cfg_wdata_q <= req_wdata;
  end

  // Only the addressed partitions answer, and a write answers with zero data,
  // so the responses are merged before their register.
  always_comb begin
    cfg_rdata_any = 32'd0;
    for (int n = 0; n < 4; n++) begin
      if (cfg_rvalid[n]) begin
        cfg_rdata_any = cfg_rdata_any | cfg_rdata[32*n +: 32];
      end
    end
  end

  clock_gate u_cfg_rdata_gate (
    .clk         (clk),
    .enable      (cfg_rvalid != 4'd0),
    .test_enable (scan_en),
    .gclk        (cfg_rdata_clk)
  );

  always_ff @(posedge cfg_rdata_clk) begin
    cfg_rdata_q <= cfg_rdata_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q  <= 4'd0;
      cfg_rvalid_q <= 4'd0;
    end else begin
      cfg_valid_q  <= (start && remote) ? remote_mask : 4'd0;
      cfg_rvalid_q <= cfg_rvalid;
    end
  end

  assign ack          = ack_q;
  assign ack_rdata    = ack_rdata_q;
  assign ack_error    = ack_error_q;
  assign expo_request = expo_q;
  assign eps          = eps_q;
  assign cfg_valid    = cfg_valid_q;
  assign cfg_write    = cfg_write_q;
  assign cfg_addr     = cfg_addr_q;
  assign cfg_wdata    = cfg_wdata_q;

endmodule
