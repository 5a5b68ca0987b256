// -----------------------------------------------------------------------------
// gf_divider.sv
// Radix-4 divider for the filter slope, two digits a cycle
// -----------------------------------------------------------------------------

module gf_divider (
  input  logic        clk_step,
  input  logic [1:0]  cycle,
  input  logic [31:0] dividend,
  input  logic        dividend_negative,
  input  logic [25:0] divisor,
  output logic [12:0] magnitude,
  output logic        negative
);

  // Quotient of dividend*32/divisor in eight radix-4 digits over cycles 0..3.
  // The quotient is below 8192 unless saturated, so the remainder before the
  // top digit is below divisor/8: the top digit is always 0 and the second
  // stays below 3, which lets cycle 0 run before the triple divisor exists.

  logic [27:0] triple_q;
  logic [25:0] remainder_q;
  logic [12:0] quotient_q;
  logic [6:0]  low_bits_q;
  logic        saturated_q;

  logic [27:0] double_divisor;
  logic [24:0] top_partial;
  logic [25:0] top_remainder;
  logic [1:0]  top_digit;
  logic [1:0]  bits_high;
  logic [1:0]  bits_low;
  logic [25:0] middle_remainder;
  logic [1:0]  middle_digit;
  logic [25:0] final_remainder;
  logic [1:0]  final_digit;

  function automatic logic [27:0] digit_step(
    input logic [25:0] partial,
    input logic [1:0]  next_bits,
    input logic [25:0] base,
    input logic [27:0] triple
  );
    logic [27:0] shifted;
    logic [25:0] minus_one;
    logic [25:0] minus_two;
    logic [25:0] minus_three;
    shifted     = {partial, next_bits};
    minus_one   = 26'(shifted - {2'b00, base});
    minus_two   = 26'(shifted - {1'b0, base, 1'b0});
    minus_three = 26'(shifted - triple);
    if (shifted >= triple) begin
      digit_step = {minus_three, 2'd3};
    end else if (shifted >= {1'b0, base, 1'b0}) begin
      digit_step = {minus_two, 2'd2};
    end else if (shifted >= {2'b00, base}) begin
      digit_step = {minus_one, 2'd1};
    end else begin
      digit_step = {shifted[25:0], 2'd0};
    end
  endfunction

  // ---- Cycle 0: second digit against divisor and twice divisor -------------

  assign double_divisor = {1'b0, divisor, 1'b0};
  assign top_partial    = dividend[31:7];

  always_comb begin
    if ({3'b000, top_partial} >= double_divisor) begin
      top_remainder = 26'({3'b000, top_partial} - double_divisor);
      top_digit     = 2'd2;
    end else if ({1'b0, top_partial} >= divisor) begin
      top_remainder = 26'({1'b0, top_partial} - divisor);
      top_digit     = 2'd1;
    end else begin
      top_remainder = {1'b0, top_partial};
      top_digit     = 2'd0;
    end
  end

  // ---- Cycles 1 to 3: two digits each ---------------------------------------

  always_comb begin
    unique case (cycle)
      2'd1:    {bits_high, bits_low} = low_bits_q[6:3];
      2'd2:    {bits_high, bits_low} = {low_bits_q[2:0], 1'b0};
      default: {bits_high, bits_low} = 4'd0;
    endcase
  end

  assign {middle_remainder, middle_digit} = digit_step(remainder_q, bits_high, divisor, triple_q);
  assign {final_remainder, final_digit}   = digit_step(middle_remainder, bits_low, divisor, triple_q);

  always_ff @(posedge clk_step) begin
    if (cycle == 2'd0) begin
      triple_q    <= {2'b00, divisor} + double_divisor;
      remainder_q <= top_remainder;
      quotient_q  <= {11'd0, top_digit};
      low_bits_q  <= dividend[6:0];
      saturated_q <= ({2'b00, dividend[31:8]} >= divisor);
      negative    <= dividend_negative;
    end else begin
      remainder_q <= final_remainder;
      quotient_q  <= {quotient_q[8:0], middle_digit, final_digit};
    end
  end

  assign magnitude = saturated_q ? 13'd8191 : quotient_q;

endmodule
