// -----------------------------------------------------------------------------
// gf_divider.sv
// Two interleaved radix-4 dividers for the filter slope
// -----------------------------------------------------------------------------

module gf_divider (
  input  logic        clk_step,
  input  logic [1:0]  cycle,
  input  logic        unit,
  input  logic [31:0] dividend,
  input  logic        dividend_negative,
  input  logic [25:0] divisor,
  output logic [12:0] magnitude,
  output logic        negative
);

  // Quotient of dividend*32/divisor in seven radix-4 digits. A unit loads in
  // cycle 0 of its step and retires one digit in each of the next seven
  // cycles, so the two units take turns a step apart. Unless saturated the
  // quotient is below 8192, which keeps the first partial remainder
  // dividend/512 below the divisor and every digit within 0 to 3.

  logic [12:0] unit_magnitude [2];
  logic        unit_negative  [2];

  for (genvar index = 0; index < 2; index++) begin : g_unit
    logic [25:0] divisor_q;
    logic [27:0] triple_q;
    logic [25:0] remainder_q;
    logic [12:0] quotient_q;
    logic [13:0] low_bits_q;
    logic        saturated_q;
    logic        negative_q;
    logic        load;

    logic [27:0] shifted;
    logic [28:0] minus_one;
    logic [28:0] minus_two;
    logic [28:0] minus_three;
    logic [25:0] next_remainder;
    logic [1:0]  digit;

    assign load = (cycle == 2'd0) && (unit == 1'(index));

    // ---- Digit select --------------------------------------------------------

    assign shifted     = {remainder_q, low_bits_q[13:12]};
    assign minus_one   = {1'b0, shifted} - {3'b000, divisor_q};
    assign minus_two   = {1'b0, shifted} - {2'b00, divisor_q, 1'b0};
    assign minus_three = {1'b0, shifted} - {1'b0, triple_q};

    always_comb begin
      if (!minus_three[28]) begin
        next_remainder = minus_three[25:0];
        digit          = 2'd3;
      end else if (!minus_two[28]) begin
        next_remainder = minus_two[25:0];
        digit          = 2'd2;
      end else if (!minus_one[28]) begin
        next_remainder = minus_one[25:0];
        digit          = 2'd1;
      end else begin
        next_remainder = shifted[25:0];
        digit          = 2'd0;
      end
    end

    // ---- Load and digit steps ------------------------------------------------

    always_ff @(posedge clk_step) begin
      if (load) begin
        divisor_q   <= divisor;
        triple_q    <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
        remainder_q <= {3'b000, dividend[31:9]};
        low_bits_q  <= {dividend[8:0], 5'd0};
        quotient_q  <= 13'd0;
        saturated_q <= ({2'b00, dividend[31:8]} >= divisor);
        negative_q  <= dividend_negative;
      end else begin
        remainder_q <= next_remainder;
        low_bits_q  <= {low_bits_q[11:0], 2'b00};
        quotient_q  <= {quotient_q[10:0], digit};
      end
    end

    assign unit_magnitude[index] = saturated_q ? 13'd8191 : quotient_q;
    assign unit_negative[index]  = negative_q;
  end

  // The unit about to load holds the finished quotient
  assign magnitude = unit_magnitude[unit];
  assign negative  = unit_negative[unit];

endmodule
