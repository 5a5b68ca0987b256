// -----------------------------------------------------------------------------
// hist_quad.sv
// Quadrant histogram partition
// -----------------------------------------------------------------------------

module hist_quad #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        evt_valid,
  input  logic [23:0] evt_data,
  output logic        evt_ready,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  input  logic        expo_on,
  output logic        idle,

  input  logic        rdo_cmd_valid,
  input  logic [1:0]  rdo_cmd_op,
  input  logic [5:0]  rdo_cmd_arg,
  output logic        rdo_valid,
  output logic [31:0] rdo_data,
  output logic        rdo_done,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // ---- Reset pin register ---------------------------------------------------

  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // ---- Event input ----------------------------------------------------------

  logic        expo_on_q;
  logic        count_event;
  logic        count_discard;
  logic        count_drop;
  logic        clear_counts;
  logic        clear_done;
  logic        in_valid;
  logic [23:0] in_data;
  logic        in_counted;
  logic        in_ready;
  logic        in_empty;

  evt_in u_evt_in (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .rst_pin_n     (rst_core_n),
    .scan_en       (scan_en),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready),
    .expo_on       (expo_on),
    .clear_done    (clear_done),
    .clear_counts  (clear_counts),
    .expo_on_q     (expo_on_q),
    .count_event   (count_event),
    .count_discard (count_discard),
    .head_valid    (in_valid),
    .head_data     (in_data),
    .head_counted  (in_counted),
    .head_ready    (in_ready),
    .empty         (in_empty)
  );

  // ---- Configuration --------------------------------------------------------

  logic [11:0] gate_lo;
  logic [11:0] gate_hi;
  logic [2:0]  bin_shift;
  logic        offset_write;
  logic [5:0]  offset_write_zone;
  logic [11:0] offset_write_data;
  logic        offset_read;
  logic [5:0]  offset_read_zone;
  logic [11:0] offset_read_data;

  quad_cfg u_cfg (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .gate_lo           (gate_lo),
    .gate_hi           (gate_hi),
    .bin_shift         (bin_shift),
    .offset_write      (offset_write),
    .offset_write_zone (offset_write_zone),
    .offset_write_data (offset_write_data),
    .offset_read       (offset_read),
    .offset_read_zone  (offset_read_zone),
    .offset_read_data  (offset_read_data),
    .count_event       (count_event),
    .count_drop        (count_drop),
    .count_discard     (count_discard),
    .clear_counts      (clear_counts)
  );

  // ---- Zone decode ----------------------------------------------------------

  logic [3:0]  bank_full;
  logic [3:0]  bank_push;
  logic [16:0] bank_entry;
  logic        decode_empty;

  zone_decode u_decode (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_counted        (in_counted),
    .in_ready          (in_ready),
    .bin_shift         (bin_shift),
    .gate_lo           (gate_lo),
    .gate_hi           (gate_hi),
    .offset_write      (offset_write),
    .offset_write_zone (offset_write_zone),
    .offset_write_data (offset_write_data),
    .offset_read       (offset_read),
    .offset_read_zone  (offset_read_zone),
    .offset_read_data  (offset_read_data),
    .clear_counts      (clear_counts),
    .bank_full         (bank_full),
    .bank_push         (bank_push),
    .bank_entry        (bank_entry),
    .drop              (count_drop),
    .empty             (decode_empty)
  );

  // ---- Banks ----------------------------------------------------------------

  logic [3:0]        head_valid;
  logic [3:0][16:0]  head_entry;
  logic [3:0]        head_pop;
  logic [3:0]        drain_valid;
  logic              drain_send;
  logic [8:0]        drain_addr;
  logic [3:0]        drain_word_valid;
  logic [3:0][31:0]  drain_word;
  logic [3:0]        bank_busy;
  logic [3:0]        mem_read;
  logic [3:0][8:0]   mem_read_addr;
  logic [3:0][31:0]  mem_read_data;
  logic [3:0]        mem_write;
  logic [3:0][8:0]   mem_write_addr;
  logic [3:0][31:0]  mem_write_data;

  bank_fifo #(.FIFO_DEPTH(FIFO_DEPTH)) u_fifo0 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (bank_push[0]),
    .push_entry (bank_entry),
    .full       (bank_full[0]),
    .head_valid (head_valid[0]),
    .head_entry (head_entry[0]),
    .pop        (head_pop[0])
  );

  bank_fifo #(.FIFO_DEPTH(FIFO_DEPTH)) u_fifo1 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (bank_push[1]),
    .push_entry (bank_entry),
    .full       (bank_full[1]),
    .head_valid (head_valid[1]),
    .head_entry (head_entry[1]),
    .pop        (head_pop[1])
  );

  bank_fifo #(.FIFO_DEPTH(FIFO_DEPTH)) u_fifo2 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (bank_push[2]),
    .push_entry (bank_entry),
    .full       (bank_full[2]),
    .head_valid (head_valid[2]),
    .head_entry (head_entry[2]),
    .pop        (head_pop[2])
  );

  bank_fifo #(.FIFO_DEPTH(FIFO_DEPTH)) u_fifo3 (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (bank_push[3]),
    .push_entry (bank_entry),
    .full       (bank_full[3]),
    .head_valid (head_valid[3]),
    .head_entry (head_entry[3]),
    .pop        (head_pop[3])
  );

  bank_ctrl u_ctrl0 (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid[0]),
    .head_entry       (head_entry[0]),
    .head_pop         (head_pop[0]),
    .drain_valid      (drain_valid[0]),
    .drain_send       (drain_send),
    .drain_addr       (drain_addr),
    .drain_word_valid (drain_word_valid[0]),
    .drain_word       (drain_word[0]),
    .busy             (bank_busy[0]),
    .mem_read         (mem_read[0]),
    .mem_read_addr    (mem_read_addr[0]),
    .mem_read_data    (mem_read_data[0]),
    .mem_write        (mem_write[0]),
    .mem_write_addr   (mem_write_addr[0]),
    .mem_write_data   (mem_write_data[0])
  );

  bank_ctrl u_ctrl1 (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid[1]),
    .head_entry       (head_entry[1]),
    .head_pop         (head_pop[1]),
    .drain_valid      (drain_valid[1]),
    .drain_send       (drain_send),
    .drain_addr       (drain_addr),
    .drain_word_valid (drain_word_valid[1]),
    .drain_word       (drain_word[1]),
    .busy             (bank_busy[1]),
    .mem_read         (mem_read[1]),
    .mem_read_addr    (mem_read_addr[1]),
    .mem_read_data    (mem_read_data[1]),
    .mem_write        (mem_write[1]),
    .mem_write_addr   (mem_write_addr[1]),
    .mem_write_data   (mem_write_data[1])
  );

  bank_ctrl u_ctrl2 (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid[2]),
    .head_entry       (head_entry[2]),
    .head_pop         (head_pop[2]),
    .drain_valid      (drain_valid[2]),
    .drain_send       (drain_send),
    .drain_addr       (drain_addr),
    .drain_word_valid (drain_word_valid[2]),
    .drain_word       (drain_word[2]),
    .busy             (bank_busy[2]),
    .mem_read         (mem_read[2]),
    .mem_read_addr    (mem_read_addr[2]),
    .mem_read_data    (mem_read_data[2]),
    .mem_write        (mem_write[2]),
    .mem_write_addr   (mem_write_addr[2]),
    .mem_write_data   (mem_write_data[2])
  );

  bank_ctrl u_ctrl3 (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid[3]),
    .head_entry       (head_entry[3]),
    .head_pop         (head_pop[3]),
    .drain_valid      (drain_valid[3]),
    .drain_send       (drain_send),
    .drain_addr       (drain_addr),
    .drain_word_valid (drain_word_valid[3]),
    .drain_word       (drain_word[3]),
    .busy             (bank_busy[3]),
    .mem_read         (mem_read[3]),
    .mem_read_addr    (mem_read_addr[3]),
    .mem_read_data    (mem_read_data[3]),
    .mem_write        (mem_write[3]),
    .mem_write_addr   (mem_write_addr[3]),
    .mem_write_data   (mem_write_data[3])
  );

  // ---- Bank macros ----------------------------------------------------------

  // Port A writes and port B reads
  sram_2p_512x32 u_bank0 (
    .a_clk  (clk_core),
    .a_men  (mem_write[0]),
    .a_wen  (mem_write[0]),
    .a_ren  (1'b0),
    .a_addr (mem_write_addr[0]),
    .a_din  (mem_write_data[0]),
    .a_bm   ({32{1'b1}}),
    .a_dout (),
    .b_clk  (clk_core),
    .b_men  (mem_read[0]),
    .b_wen  (1'b0),
    .b_ren  (mem_read[0]),
    .b_addr (mem_read_addr[0]),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (mem_read_data[0])
  );

  sram_2p_512x32 u_bank1 (
    .a_clk  (clk_core),
    .a_men  (mem_write[1]),
    .a_wen  (mem_write[1]),
    .a_ren  (1'b0),
    .a_addr (mem_write_addr[1]),
    .a_din  (mem_write_data[1]),
    .a_bm   ({32{1'b1}}),
    .a_dout (),
    .b_clk  (clk_core),
    .b_men  (mem_read[1]),
    .b_wen  (1'b0),
    .b_ren  (mem_read[1]),
    .b_addr (mem_read_addr[1]),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (mem_read_data[1])
  );

  sram_2p_512x32 u_bank2 (
    .a_clk  (clk_core),
    .a_men  (mem_write[2]),
    .a_wen  (mem_write[2]),
    .a_ren  (1'b0),
    .a_addr (mem_write_addr[2]),
    .a_din  (mem_write_data[2]),
    .a_bm   ({32{1'b1}}),
    .a_dout (),
    .b_clk  (clk_core),
    .b_men  (mem_read[2]),
    .b_wen  (1'b0),
    .b_ren  (mem_read[2]),
    .b_addr (mem_read_addr[2]),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (mem_read_data[2])
  );

  sram_2p_512x32 u_bank3 (
    .a_clk  (clk_core),
    .a_men  (mem_write[3]),
    .a_wen  (mem_write[3]),
    .a_ren  (1'b0),
    .a_addr (mem_write_addr[3]),
    .a_din  (mem_write_data[3]),
    .a_bm   ({32{1'b1}}),
    .a_dout (),
    .b_clk  (clk_core),
    .b_men  (mem_read[3]),
    .b_wen  (1'b0),
    .b_ren  (mem_read[3]),
    .b_addr (mem_read_addr[3]),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (mem_read_data[3])
  );

  // ---- Readout and idle -----------------------------------------------------

  logic events_empty;

  assign events_empty = in_empty && decode_empty && (&(~head_valid)) && !(|bank_busy);

  readout_seq u_readout (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .rdo_cmd_valid    (rdo_cmd_valid),
    .rdo_cmd_op       (rdo_cmd_op),
    .rdo_cmd_arg      (rdo_cmd_arg),
    .rdo_valid        (rdo_valid),
    .rdo_data         (rdo_data),
    .rdo_done         (rdo_done),
    .expo_on_q        (expo_on_q),
    .events_empty     (events_empty),
    .idle             (idle),
    .clear_done       (clear_done),
    .drain_valid      (drain_valid),
    .drain_send       (drain_send),
    .drain_addr       (drain_addr),
    .drain_word_valid (drain_word_valid),
    .drain_word       (drain_word)
  );

endmodule
