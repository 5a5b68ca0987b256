// -----------------------------------------------------------------------------
// cabrera_hist.sv
// Histogram and depth-upsampling engine, top level
// -----------------------------------------------------------------------------

module cabrera_hist (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        clk_pix,
  input  logic        rst_pix_n,

  input  logic        evt0_valid,
  input  logic [23:0] evt0_data,
  output logic        evt0_ready,
  input  logic        evt1_valid,
  input  logic [23:0] evt1_data,
  output logic        evt1_ready,
  input  logic        evt2_valid,
  input  logic [23:0] evt2_data,
  output logic        evt2_ready,
  input  logic        evt3_valid,
  input  logic [23:0] evt3_data,
  output logic        evt3_ready,

  input  logic [95:0] byp_in,
  output logic [95:0] byp_out,

  output logic [15:0] pix_data,
  output logic        pix_line,
  output logic        pix_frame,
  output logic        clk_pix_fwd,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // ---- Resets -----------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;
  logic pix_rst_n;
  logic apb_rst_core_n;
  logic pix_rst_core_n;
  logic core_rst_pix_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .rst_n_out (apb_rst_n)
  );

  reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_n_in  (rst_pix_n),
    .rst_n_out (pix_rst_n)
  );

  // The handshake's clk_core end follows the APB reset, and the two ends of
  // the pixel FIFO each watch the other's reset.
  sync_2ff u_apb_reset_core (
    .clk (clk_core),
    .d   (apb_rst_n),
    .q   (apb_rst_core_n)
  );

  sync_2ff u_pix_reset_core (
    .clk (clk_core),
    .d   (pix_rst_n),
    .q   (pix_rst_core_n)
  );

  sync_2ff u_core_reset_pix (
    .clk (clk_pix),
    .d   (core_rst_n),
    .q   (core_rst_pix_n)
  );

  // ---- Partitions -------------------------------------------------------------

  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_rvalid;
  logic [127:0] cfg_rdata;
  logic [3:0]   return_valid;
  logic [127:0] return_data;
  logic         expo_on;
  logic [3:0]   idle;
  logic [3:0]   rdo_cmd_valid;
  logic [1:0]   rdo_cmd_op;
  logic [5:0]   rdo_cmd_arg;
  logic [3:0]   rdo_valid;
  logic [127:0] rdo_data;
  logic [3:0]   rdo_done;

  hist_quad u_quad0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .evt_valid     (evt0_valid),
    .evt_data      (evt0_data),
    .evt_ready     (evt0_ready),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[0]),
    .cfg_rdata     (cfg_rdata[31:0]),
    .expo_on       (expo_on),
    .idle          (idle[0]),
    .rdo_cmd_valid (rdo_cmd_valid[0]),
    .rdo_cmd_op    (rdo_cmd_op),
    .rdo_cmd_arg   (rdo_cmd_arg),
    .rdo_valid     (rdo_valid[0]),
    .rdo_data      (rdo_data[31:0]),
    .rdo_done      (rdo_done[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  hist_quad u_quad1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .evt_valid     (evt1_valid),
    .evt_data      (evt1_data),
    .evt_ready     (evt1_ready),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[1]),
    .cfg_rdata     (cfg_rdata[63:32]),
    .expo_on       (expo_on),
    .idle          (idle[1]),
    .rdo_cmd_valid (rdo_cmd_valid[1]),
    .rdo_cmd_op    (rdo_cmd_op),
    .rdo_cmd_arg   (rdo_cmd_arg),
    .rdo_valid     (rdo_valid[1]),
    .rdo_data      (rdo_data[63:32]),
    .rdo_done      (rdo_done[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  hist_quad u_quad2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .evt_valid     (evt2_valid),
    .evt_data      (evt2_data),
    .evt_ready     (evt2_ready),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[2]),
    .cfg_rdata     (cfg_rdata[95:64]),
    .expo_on       (expo_on),
    .idle          (idle[2]),
    .rdo_cmd_valid (rdo_cmd_valid[2]),
    .rdo_cmd_op    (rdo_cmd_op),
    .rdo_cmd_arg   (rdo_cmd_arg),
    .rdo_valid     (rdo_valid[2]),
    .rdo_data      (rdo_data[95:64]),
    .rdo_done      (rdo_done[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  hist_quad u_quad3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .evt_valid     (evt3_valid),
    .evt_data      (evt3_data),
    .evt_ready     (evt3_ready),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[3]),
    .cfg_rdata     (cfg_rdata[127:96]),
    .expo_on       (expo_on),
    .idle          (idle[3]),
    .rdo_cmd_valid (rdo_cmd_valid[3]),
    .rdo_cmd_op    (rdo_cmd_op),
    .rdo_cmd_arg   (rdo_cmd_arg),
    .rdo_valid     (rdo_valid[3]),
    .rdo_data      (rdo_data[127:96]),
    .rdo_done      (rdo_done[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // Top chains 16 to 23 are stitched after synthesis
  logic unused_scan;
  assign unused_scan     = ^scan_in[23:16];
  assign scan_out[23:16] = 8'd0;

  // ---- Bypass -----------------------------------------------------------------

  byp_pipe u_byp (
    .clk     (clk_core),
    .byp_in  (byp_in),
    .byp_out (byp_out)
  );

  // ---- Register access --------------------------------------------------------

  logic        req;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        expo_request;
  logic [15:0] eps;
  logic        exposing;
  logic        readout_busy;
  logic        partitions_ready;
  logic        frame_abandoned;
  logic        frame_sent;

  apb_slave u_apb (
    .clk         (clk_apb),
    .rst_n       (apb_rst_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  core_regs u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .handshake_rst_n  (apb_rst_core_n),
    .scan_en          (scan_en),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error),
    .expo_request     (expo_request),
    .eps              (eps),
    .exposing         (exposing),
    .readout_busy     (readout_busy),
    .partitions_ready (partitions_ready),
    .frame_abandoned  (frame_abandoned),
    .frame_sent       (frame_sent),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (return_valid),
    .cfg_rdata        (return_data)
  );

  // ---- Configuration return stage ---------------------------------------------

  // Each partition's read return is registered beside its north edge before
  // it crosses the band to the registers. Unstaged, the return from the far
  // partitions missed setup at the slow corner. A partition drives zero data
  // outside its valid cycle, so the data stage needs no enable.
  for (genvar n = 0; n < 4; n++) begin : g_return
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        return_valid[n] <= 1'b0;
      end else begin
        return_valid[n] <= cfg_rvalid[n];
      end
    end

    always_ff @(posedge clk_core) begin
      return_data[32*n +: 32] <= cfg_rdata[32*n +: 32];
    end
  end

  // ---- Frame processing -------------------------------------------------------

  logic        frame_abort;
  logic        word_valid;
  logic        word_last;
  logic [31:0] word_data;
  logic        code_valid;
  logic [15:0] code;
  logic        filter_frame_start;
  logic        depth_room;
  logic        int_valid;
  logic        int_room;
  logic        filter_busy;
  logic        filter_frame_done;
  logic        frame_cut;
  logic        pix_drained;
  logic        out_valid;
  logic [15:0] out_data;
  logic        out_line_start;
  logic        out_frame_start;
  logic        out_ready;

  frame_ctrl u_frame (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .expo_request       (expo_request),
    .exposing           (exposing),
    .readout_busy       (readout_busy),
    .partitions_ready   (partitions_ready),
    .frame_abandoned    (frame_abandoned),
    .frame_sent         (frame_sent),
    .expo_on            (expo_on),
    .idle               (idle),
    .rdo_cmd_valid      (rdo_cmd_valid),
    .rdo_cmd_op         (rdo_cmd_op),
    .rdo_cmd_arg        (rdo_cmd_arg),
    .rdo_valid          (rdo_valid),
    .rdo_data           (rdo_data),
    .rdo_done           (rdo_done),
    .frame_abort        (frame_abort),
    .word_valid         (word_valid),
    .word_last          (word_last),
    .word_data          (word_data),
    .code_valid         (code_valid),
    .filter_frame_start (filter_frame_start),
    .depth_room         (depth_room),
    .int_valid          (int_valid),
    .int_room           (int_room),
    .filter_busy        (filter_busy),
    .filter_frame_done  (filter_frame_done),
    .frame_cut          (frame_cut),
    .pix_drained        (pix_drained)
  );

  depth_extract u_depth (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .abort      (frame_abort),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .code_valid (code_valid),
    .code       (code)
  );

  guided_filter u_filter (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .eps             (eps),
    .frame_start     (filter_frame_start),
    .abort           (frame_abort),
    .depth_valid     (code_valid),
    .depth_code      (code),
    .depth_room      (depth_room),
    .int_valid       (int_valid),
    .int_data        (word_data),
    .int_room        (int_room),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_line_start  (out_line_start),
    .out_frame_start (out_frame_start),
    .out_ready       (out_ready),
    .frame_done      (filter_frame_done),
    .busy            (filter_busy)
  );

  // ---- Pixel output -----------------------------------------------------------

  pix_out u_pix (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .rst_pix_core_n (pix_rst_core_n),
    .scan_en        (scan_en),
    .wr_valid       (out_valid),
    .wr_data        (out_data),
    .wr_line_start  (out_line_start),
    .wr_frame_start (out_frame_start),
    .wr_ready       (out_ready),
    .frame_cut      (frame_cut),
    .drained        (pix_drained),
    .clk_pix        (clk_pix),
    .rst_pix_n      (pix_rst_n),
    .rst_core_pix_n (core_rst_pix_n),
    .pix_data       (pix_data),
    .pix_line       (pix_line),
    .pix_frame      (pix_frame),
    .clk_pix_fwd    (clk_pix_fwd)
  );

endmodule
