// -----------------------------------------------------------------------------
// depth_extract.sv
// Zone peak search and centroid depth code
// -----------------------------------------------------------------------------

module depth_extract (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        code_valid,
  output logic [15:0] code
);

  // ---- Peak search ------------------------------------------------------------

  // Two bins arrive per word, the even bin in the low half. The peak is the
  // lowest bin holding the maximum, so a later bin replaces it only when
  // strictly larger. Its right neighbour may arrive with the next word.

  logic [3:0]  word_index_q;
  logic [15:0] previous_q;
  logic [15:0] peak_q;
  logic [4:0]  peak_bin_q;
  logic [15:0] left_q;
  logic [15:0] right_q;
  logic        right_open_q;

  logic [15:0] even_bin;
  logic [15:0] odd_bin;
  logic        odd_wins;
  logic        even_beats_peak;
  logic        odd_beats_peak;
  logic        take_even;
  logic        take_odd;
  logic [15:0] peak_next;
  logic [4:0]  peak_bin_next;
  logic [15:0] left_next;
  logic [15:0] right_next;
  logic        right_open_next;

  assign even_bin        = word_data[15:0];
  assign odd_bin         = word_data[31:16];
  assign odd_wins        = (odd_bin > even_bin);
  assign even_beats_peak = (even_bin > peak_q);
  assign odd_beats_peak  = (odd_bin > peak_q);
  assign take_odd        = odd_wins && odd_beats_peak;
  assign take_even       = !odd_wins && even_beats_peak;

  always_comb begin
    peak_next       = peak_q;
    peak_bin_next   = peak_bin_q;
    left_next       = left_q;
    right_next      = right_q;
    right_open_next = 1'b0;
    if (take_odd) begin
      peak_next       = odd_bin;
      peak_bin_next   = {word_index_q, 1'b1};
      left_next       = even_bin;
      right_next      = 16'd0;
      right_open_next = 1'b1;
    end else if (take_even) begin
      peak_next       = even_bin;
      peak_bin_next   = {word_index_q, 1'b0};
      left_next       = previous_q;
      right_next      = odd_bin;
    end else if (right_open_q) begin
      right_next      = even_bin;
    end
  end

  // ---- Zone snapshot ----------------------------------------------------------

  logic        snap_valid_q;
  logic [15:0] snap_peak_q;
  logic [4:0]  snap_bin_q;
  logic [15:0] snap_left_q;
  logic [15:0] snap_right_q;

  // ---- Divider ----------------------------------------------------------------

  // code = 2048*p + floor(2048*(right - left) / sum). The fraction lies
  // within plus and minus 1024, since sum >= 2*|right - left|, so eleven
  // restoring steps on the magnitude give it, and a negative fraction
  // rounds down by adding one when the remainder is not zero.
  logic        divide_q;
  logic [3:0]  step_q;
  logic [17:0] sum_q;
  logic [18:0] remainder_q;
  logic [10:0] quotient_q;
  logic        negative_q;
  logic        empty_q;
  logic [4:0]  bin_q;
  logic        finish_q;
  logic        code_valid_q;
  logic [15:0] code_q;

  logic [17:0] sum_init;
  logic [16:0] difference;
  logic        difference_negative;
  logic [16:0] magnitude;
  logic [18:0] doubled;
  logic [18:0] reduced;
  logic        fits;
  logic [15:0] fraction;
  logic [15:0] centroid;

  assign sum_init            = {2'b00, snap_left_q} + {2'b00, snap_peak_q} + {2'b00, snap_right_q};
  assign difference          = {1'b0, snap_right_q} - {1'b0, snap_left_q};
  assign difference_negative = difference[16];
  assign magnitude           = difference_negative ? (~difference + 17'd1) : difference;

  assign doubled             = {remainder_q[17:0], 1'b0};
  assign reduced             = doubled - {1'b0, sum_q};
  assign fits                = !reduced[18];

  assign fraction            = negative_q ? ~{5'd0, quotient_q} : {5'd0, quotient_q};
  assign centroid            = {bin_q, 11'd0} + fraction + {15'd0, negative_q && (remainder_q == 19'd0)};

  // ---- Clock gate -------------------------------------------------------------

  logic unit_clk;
  logic active;

  assign active = !rst_n || abort || word_valid || snap_valid_q || divide_q || finish_q || code_valid_q;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // ---- Registers --------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (!rst_n || abort) begin
      word_index_q <= 4'd0;
      previous_q   <= 16'd0;
      peak_q       <= 16'd0;
      peak_bin_q   <= 5'd0;
      left_q       <= 16'd0;
      right_q      <= 16'd0;
      right_open_q <= 1'b0;
      snap_valid_q <= 1'b0;
      divide_q     <= 1'b0;
      finish_q     <= 1'b0;
      code_valid_q <= 1'b0;
    end else begin
      snap_valid_q <= word_valid && word_last;
      finish_q     <= divide_q && (step_q == 4'd0);
      code_valid_q <= finish_q;

      if (word_valid) begin
        if (word_last) begin
          word_index_q <= 4'd0;
          previous_q   <= 16'd0;
          peak_q       <= 16'd0;
          peak_bin_q   <= 5'd0;
          left_q       <= 16'd0;
          right_q      <= 16'd0;
          right_open_q <= 1'b0;
        end else begin
          word_index_q <= word_index_q + 4'd1;
          previous_q   <= odd_bin;
          peak_q       <= peak_next;
          peak_bin_q   <= peak_bin_next;
          left_q       <= left_next;
          right_q      <= right_next;
          right_open_q <= right_open_next;
        end
      end

      if (snap_valid_q) begin
        divide_q <= 1'b1;
      end else if (step_q == 4'd0) begin
        divide_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (word_valid && word_last) begin
      snap_peak_q  <= peak_next;
      snap_bin_q   <= peak_bin_next;
      snap_left_q  <= left_next;
      snap_right_q <= right_next;
    end

    if (snap_valid_q) begin
      step_q      <= 4'd10;
      sum_q       <= sum_init;
      remainder_q <= {2'b00, magnitude};
      quotient_q  <= 11'd0;
      negative_q  <= difference_negative;
      empty_q     <= (snap_peak_q == 16'd0);
      bin_q       <= snap_bin_q;
    end else if (divide_q) begin
      step_q      <= step_q - 4'd1;
      remainder_q <= fits ? reduced : doubled;
      quotient_q  <= {quotient_q[9:0], fits};
    end

    if (finish_q) begin
      if (empty_q) begin
        code_q <= 16'd0;
      end else if (centroid == 16'd0) begin
        code_q <= 16'd1;
      end else begin
        code_q <= centroid;
      end
    end
  end

  assign code_valid = code_valid_q;
  assign code       = code_q;

endmodule
