// -----------------------------------------------------------------------------
// guided_filter.sv
// Guided depth upsampling filter with line buffers
// -----------------------------------------------------------------------------

module guided_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] eps,
  input  logic        frame_start,
  input  logic        abort,
  input  logic        depth_valid,
  input  logic [15:0] depth_code,
  output logic        depth_room,
  input  logic        int_valid,
  input  logic [31:0] int_data,
  output logic        int_room,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_line_start,
  output logic        out_frame_start,
  input  logic        out_ready,
  output logic        frame_done,
  output logic        busy
);

  // One pixel takes one step of four cycles. An element (pass, column) enters
  // the column stage in a step. Pass R computes slope and offset of row R and
  // the output of row R-2. Every shared unit is used in one fixed cycle of the
  // step, so the cycle offsets below are relative to an element's first cycle:
  //
  //   0-3   column sums of rows R-2..R+2        27     smoothing column sums
  //   4-9   first 5x5 window sums               28-31  second window sums
  //   8-11  variance, covariance, |C|           33-35  mean slope * guide
  //   12-19 slope division                      38-40  divide by 800, saturate
  //   20-25 offset, divide by 800               46     output pair write
  //   22-26 slope and offset buffer read, write
  //
  // An external line buffer write freezes the whole pipeline for its cycle.

  localparam logic [15:0] DIVIDE_25   = 16'd41943;
  localparam logic [22:0] OFFSET_BIAS = 23'd1638400;
  localparam logic [12:0] EPS_SCALE   = 13'd625;

  // ---- Functions -----------------------------------------------------------

  function automatic logic [6:0] clamp_row(input logic [7:0] pass, input int offset);
    int row;
    row = int'(pass) + offset;
    if (row < 0) begin
      clamp_row = 7'd0;
    end else if (row > 127) begin
      clamp_row = 7'd127;
    end else begin
      clamp_row = 7'(row);
    end
  endfunction

  // Element index minus a distance below 128, in (pass, column)
  function automatic logic [14:0] step_back(input logic [7:0] pass, input logic [6:0] column, input logic [6:0] distance);
    if (column >= distance) begin
      step_back = {pass, column - distance};
    end else begin
      step_back = {pass - 8'd1, column - distance};
    end
  endfunction

  function automatic logic [3:0] edge_of(input logic [6:0] column);
    edge_of = {column == 7'd3, column == 7'd2, column == 7'd1, column == 7'd0};
  endfunction

  // Floor division by 25 for values below 2**23: multiply by 41943 = (2**20-1)/25
  function automatic logic [18:0] divide_25(input logic [38:0] product);
    divide_25 = 19'((product + {20'd0, product[38:20]} + 39'd1) >> 20);
  endfunction

  // ---- Input registers -----------------------------------------------------

  logic        frame_open;
  logic        running;
  logic [1:0]  init_count;
  logic [15:0] depth_queue [2];
  logic [1:0]  depth_count;
  logic        write_intensity;
  logic        write_depth;
  logic        external_write;
  logic        running_next;
  logic        advance_next;
  logic        advance;
  logic        clear;

  // Line buffer 0 port A is driven from registers, so each of its cycles is
  // decided one cycle ahead: an external write, or a pipeline cycle that
  // advances and may make its own access
  assign clear           = abort || frame_start;
  assign write_intensity = int_valid;
  assign write_depth     = !int_valid && (depth_count != 2'd0);
  assign external_write  = write_intensity || write_depth;
  assign advance_next    = running_next && !external_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      depth_count <= 2'd0;
    end else begin
      if (depth_valid && !write_depth) begin
        depth_count <= depth_count + 2'd1;
      end else if (!depth_valid && write_depth) begin
        depth_count <= depth_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_depth) begin
      depth_queue[0] <= depth_queue[1];
    end
    if (depth_valid) begin
      if (depth_count == 2'd0 || (depth_count == 2'd1 && write_depth)) begin
        depth_queue[0] <= depth_code;
      end else begin
        depth_queue[1] <= depth_code;
      end
    end
  end

  // ---- Frame counters ------------------------------------------------------

  logic [7:0] rows_in;
  logic [4:0] words_in;
  logic [4:0] zones_in;
  logic [3:0] codes_in;
  logic [7:0] next_pass;
  logic [7:0] pass_base;
  logic [7:0] zone_base;
  logic [7:0] lines_done;
  logic [7:0] lines_sent;
  logic       sender_done;

  assign pass_base  = (next_pass == 8'd0) ? 8'd0 : next_pass - 8'd1;
  assign zone_base  = (pass_base < 8'd3) ? 8'd0 : ((pass_base - 8'd3) >> 3);

  // Room leaves one further row whose words may still be on their way
  assign int_room   = frame_open && (rows_in < 8'd128) && (rows_in <= pass_base + 8'd3);
  assign depth_room = frame_open && (zones_in < 5'd16) && ({3'd0, zones_in} <= zone_base + 8'd2);
  assign busy       = frame_open;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rows_in  <= 8'd0;
      words_in <= 5'd0;
      zones_in <= 5'd0;
      codes_in <= 4'd0;
    end else begin
      if (write_intensity) begin
        words_in <= words_in + 5'd1;
        if (words_in == 5'd31) begin
          rows_in <= rows_in + 8'd1;
        end
      end
      if (write_depth) begin
        codes_in <= codes_in + 4'd1;
        if (codes_in == 4'd15) begin
          zones_in <= zones_in + 5'd1;
        end
      end
    end
  end

  // ---- Frame control -------------------------------------------------------

  assign running_next = !clear && !sender_done && (running || (init_count == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      frame_open <= 1'b0;
      running    <= 1'b0;
      init_count <= 2'd0;
    end else if (frame_start) begin
      frame_open <= 1'b1;
      running    <= 1'b0;
      init_count <= 2'd1;
    end else begin
      if (init_count != 2'd0) begin
        init_count <= init_count + 2'd1;
      end
      if (init_count == 2'd3) begin
        running    <= 1'b1;
      end
      if (sender_done) begin
        frame_open <= 1'b0;
        running    <= 1'b0;
      end
    end
  end

  // ---- Step and group sequencing -------------------------------------------

  logic [1:0] cycle;
  logic [3:0] at_cycle;
  logic [1:0] step;
  logic [3:0] position;
  logic       step_end;

  logic       current_valid;
  logic [7:0] current_pass;
  logic [4:0] current_group;
  logic       following_valid;
  logic [7:0] following_pass;
  logic [4:0] following_group;
  logic [6:0] pass_last_row;
  logic       pass_ready;

  assign position    = {step, cycle};
  assign step_end    = advance && at_cycle[3];

  // Pass R needs intensity rows to R+2, their depth zone rows, and the
  // output line that row R-2 overwrites already sent
  assign pass_last_row = clamp_row(next_pass, 2);
  assign pass_ready    = (next_pass == 8'd130)
                      || ((rows_in > {1'b0, pass_last_row})
                       && (zones_in > {1'b0, pass_last_row[6:3]})
                       && ((next_pass < 8'd4) || (lines_sent >= next_pass - 8'd3)));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cycle           <= 2'd0;
      at_cycle        <= 4'b0001;
      step            <= 2'd0;
      current_valid   <= 1'b0;
      current_pass    <= 8'd0;
      current_group   <= 5'd0;
      following_valid <= 1'b0;
      following_pass  <= 8'd0;
      following_group <= 5'd0;
      next_pass       <= 8'd0;
    end else if (advance) begin
      cycle    <= cycle + 2'd1;
      at_cycle <= {at_cycle[2:0], at_cycle[3]};
      if (at_cycle[3]) begin
        step <= step + 2'd1;
      end

      if ((step == 2'd0) && at_cycle[0]) begin
        if (current_valid && (current_pass <= 8'd129) && (current_group != 5'd31)) begin
          following_valid <= 1'b1;
          following_pass  <= current_pass;
          following_group <= current_group + 5'd1;
        end else if ((next_pass <= 8'd130) && pass_ready) begin
          following_valid <= 1'b1;
          following_pass  <= next_pass;
          following_group <= 5'd0;
          next_pass       <= next_pass + 8'd1;
        end else begin
          following_valid <= 1'b0;
        end
      end

      if ((step == 2'd3) && at_cycle[3]) begin
        current_valid  <= following_valid;
        current_pass   <= following_pass;
        current_group  <= following_group;
      end
    end
  end

  // ---- Stage tags ----------------------------------------------------------

  logic [10:1] stage_valid;
  logic [7:0]  stage_pass   [1:10];
  logic [4:0]  stage_group  [1:10];
  logic [6:0]  stage_column [1:10];
  logic [6:0] current_column;

  assign current_column = {current_group, step};

  // An element moves one stage per step, so the low column bits of stage k
  // are the step counter minus k and need no register
  for (genvar k = 1; k < 11; k++) begin : g_stage_column
    assign stage_column[k] = {stage_group[k], step - 2'(k)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= '0;
    end else if (step_end) begin
      stage_valid <= {stage_valid[9:1], current_valid};
    end
  end

  // ---- Clock gates ---------------------------------------------------------

  logic [3:0] clk_phase;
  logic       clk_advance;
  logic       clk_column;
  logic       clk_push_column;
  logic       clk_push_product;
  logic       clk_push_smooth;
  logic       clk_code_load;
  logic       clk_group;
  logic       clk_multiply;
  logic       clk_eps;
  logic [7:0] clk_landing;
  logic [7:0] landing;
  logic       smooth_first_valid;

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && at_cycle[phase]),
      .test_enable (scan_en),
      .gclk        (clk_phase[phase])
    );
  end

  always_ff @(posedge clk_phase[3]) begin
    stage_pass[1]  <= current_pass;
    stage_group[1] <= current_group;
    for (int k = 2; k < 11; k++) begin
      stage_pass[k]  <= stage_pass[k - 1];
      stage_group[k] <= stage_group[k - 1];
    end
  end

  clock_gate u_gate_advance (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (clk_advance)
  );

  clock_gate u_gate_column (
    .clk         (clk),
    .enable      (advance && !at_cycle[3]),
    .test_enable (scan_en),
    .gclk        (clk_column)
  );

  clock_gate u_gate_push_column (
    .clk         (clk),
    .enable      (advance && at_cycle[3] && current_valid),
    .test_enable (scan_en),
    .gclk        (clk_push_column)
  );

  clock_gate u_gate_push_product (
    .clk         (clk),
    .enable      (advance && at_cycle[1] && stage_valid[1]),
    .test_enable (scan_en),
    .gclk        (clk_push_product)
  );

  clock_gate u_gate_push_smooth (
    .clk         (clk),
    .enable      (advance && at_cycle[3] && smooth_first_valid),
    .test_enable (scan_en),
    .gclk        (clk_push_smooth)
  );

  clock_gate u_gate_code_load (
    .clk         (clk),
    .enable      (advance && (step == 2'd0) && at_cycle[0] && current_valid && !current_group[0]),
    .test_enable (scan_en),
    .gclk        (clk_code_load)
  );

  clock_gate u_gate_group (
    .clk         (clk),
    .enable      (advance && (step == 2'd0) && at_cycle[0]),
    .test_enable (scan_en),
    .gclk        (clk_group)
  );

  clock_gate u_gate_multiply (
    .clk         (clk),
    .enable      (advance || (init_count != 2'd0)),
    .test_enable (scan_en),
    .gclk        (clk_multiply)
  );

  clock_gate u_gate_eps (
    .clk         (clk),
    .enable      (init_count == 2'd3),
    .test_enable (scan_en),
    .gclk        (clk_eps)
  );

  for (genvar target = 0; target < 8; target++) begin : g_landing
    clock_gate u_gate (
      .clk         (clk),
      .enable      (landing[target]),
      .test_enable (scan_en),
      .gclk        (clk_landing[target])
    );
  end

  // ---- Line buffer 0 port A ------------------------------------------------

  // Map: words 0-255 intensity rows (row mod 8, 32 words of four pixels),
  // 256-383 output lines (line mod 2, 64 words of two pixels), 384-447 depth
  // zone rows (zone row mod 4, 16 words of one code).

  logic        lb0_a_men;
  logic        lb0_a_wen;
  logic        lb0_a_ren;
  logic [8:0]  lb0_a_addr;
  logic [31:0] lb0_a_din;
  logic [31:0] lb0_a_dout;
  logic        lb0_b_ren;
  logic        lb0_b_wen;
  logic [8:0]  lb0_b_addr;
  logic [31:0] lb0_b_dout;

  logic        fetch_current;
  logic        fetch_following;
  logic        fetch_codes;
  logic [2:0]  tap_slot;
  logic [1:0]  near_zone_slot;
  logic [1:0]  far_zone_slot;
  logic        guide_valid;
  logic [7:0]  guide_pass;
  logic [4:0]  guide_group;
  logic [2:0]  guide_slot;
  logic        pair_write;
  logic        pair_pending;
  logic        pair_last;
  logic [8:0]  pair_address;
  logic [31:0] pair_data;
  logic [7:0]  landing_next;
  logic [7:0]  landing_request;
  logic        request_write;
  logic        request_read;
  logic [8:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  position_next;
  logic        current_turn;
  logic        current_valid_next;
  logic [7:0]  current_pass_next;
  logic [4:0]  current_group_next;
  logic        pair_write_next;

  // State of the next cycle, where the request will be served
  assign position_next      = advance ? position + 4'd1 : position;
  assign current_turn       = advance && (step == 2'd3) && at_cycle[3];
  assign current_valid_next = current_turn ? following_valid : current_valid;
  assign current_pass_next  = current_turn ? following_pass : current_pass;
  assign current_group_next = current_turn ? following_group : current_group;

  assign fetch_current   = current_valid_next && (current_pass_next <= 8'd129);
  assign fetch_following = following_valid && (following_pass <= 8'd129);
  assign fetch_codes     = fetch_following && !following_group[0];
  assign near_zone_slot  = 2'(clamp_row(following_pass, -2) >> 3);
  assign far_zone_slot   = 2'(clamp_row(following_pass, 2) >> 3);

  always_comb begin
    if (position_next == 4'd0) begin
      tap_slot = 3'(clamp_row(current_pass_next, 2));
    end else begin
      tap_slot = 3'(clamp_row(following_pass, int'(position_next[1:0]) - 2));
    end
  end

  // Output pixels of the elements that entered the column stage one group
  // ago lie one group further back
  assign guide_pass  = (stage_group[4] == 5'd0) ? stage_pass[4] - 8'd1 : stage_pass[4];
  assign guide_group = stage_group[4] - 5'd1;
  assign guide_valid = stage_valid[4] && (guide_pass >= 8'd2) && (guide_pass <= 8'd129);
  assign guide_slot  = 3'(guide_pass - 8'd2);

  assign pair_write_next = (position_next[1:0] == 2'd2) && pair_pending;

  always_comb begin
    request_write   = 1'b0;
    request_read    = 1'b0;
    request_address = 9'd0;
    request_data    = 32'd0;
    landing_next    = 8'd0;
    if (write_intensity) begin
      request_write   = 1'b1;
      request_address = {1'b0, rows_in[2:0], words_in};
      request_data    = int_data;
    end else if (write_depth) begin
      request_write   = 1'b1;
      request_address = {3'b110, zones_in[1:0], codes_in};
      request_data    = {16'd0, depth_queue[0]};
    end else if (advance_next) begin
      if (pair_write_next) begin
        request_write   = 1'b1;
        request_address = pair_address;
        request_data    = pair_data;
      end else if (position_next == 4'd0 && fetch_current) begin
        request_read    = 1'b1;
        request_address = {1'b0, tap_slot, current_group_next};
        landing_next[4] = 1'b1;
      end else if (position_next[3:2] == 2'd3 && fetch_following) begin
        request_read    = 1'b1;
        request_address = {1'b0, tap_slot, following_group};
        landing_next[{1'b0, position_next[1:0]}] = 1'b1;
      end else if (position_next == 4'd4 && fetch_codes) begin
        request_read    = 1'b1;
        request_address = {3'b110, near_zone_slot, following_group[4:1]};
        landing_next[5] = 1'b1;
      end else if (position_next == 4'd5 && fetch_codes) begin
        request_read    = 1'b1;
        request_address = {3'b110, far_zone_slot, following_group[4:1]};
        landing_next[6] = 1'b1;
      end else if (position_next == 4'd9 && guide_valid) begin
        request_read    = 1'b1;
        request_address = {1'b0, guide_slot, guide_group};
        landing_next[7] = 1'b1;
      end
    end
  end

  assign lb0_b_wen = 1'b0;

  // Read data is taken unconditionally in the cycle after the read, even in
  // a frozen cycle, because a port A write may follow at once
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lb0_a_men       <= 1'b0;
      lb0_a_wen       <= 1'b0;
      lb0_a_ren       <= 1'b0;
      landing_request <= 8'd0;
      landing         <= 8'd0;
    end else begin
      lb0_a_men       <= request_write || request_read;
      lb0_a_wen       <= request_write;
      lb0_a_ren       <= request_read;
      landing_request <= landing_next;
      landing         <= landing_request;
    end
  end

  always_ff @(posedge clk) begin
    lb0_a_addr <= request_address;
    lb0_a_din  <= request_data;
  end

  sram_2p_512x32 u_lb0 (
    .a_clk  (clk),
    .a_men  (lb0_a_men),
    .a_wen  (lb0_a_wen),
    .a_ren  (lb0_a_ren),
    .a_addr (lb0_a_addr),
    .a_din  (lb0_a_din),
    .a_bm   (32'hffff_ffff),
    .a_dout (lb0_a_dout),
    .b_clk  (clk),
    .b_men  (lb0_b_ren),
    .b_wen  (lb0_b_wen),
    .b_ren  (lb0_b_ren),
    .b_addr (lb0_b_addr),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (lb0_b_dout)
  );

  // ---- Landing registers ---------------------------------------------------

  logic [31:0] tap_word [5];
  logic [15:0] near_code_next;
  logic [15:0] far_code_next;
  logic [31:0] guide_word;
  logic [15:0] near_code;
  logic [15:0] far_code;

  for (genvar k = 0; k < 5; k++) begin : g_tap
    logic [31:0] word;

    always_ff @(posedge clk_landing[k]) begin
      word <= lb0_a_dout;
    end

    assign tap_word[k] = word;
  end

  always_ff @(posedge clk_landing[5]) begin
    near_code_next <= lb0_a_dout[15:0];
  end

  always_ff @(posedge clk_landing[6]) begin
    far_code_next <= lb0_a_dout[15:0];
  end

  always_ff @(posedge clk_landing[7]) begin
    guide_word <= lb0_a_dout;
  end

  always_ff @(posedge clk_code_load) begin
    near_code <= near_code_next;
    far_code  <= far_code_next;
  end

  // ---- Column stage (offsets 0-5) ------------------------------------------

  logic [7:0]  tap [5];
  logic [4:0]  far_tap;
  logic [6:0]  near_zone;
  logic [7:0]  square_next [2];
  logic [7:0]  square_in [2];
  logic [15:0] square [2];
  logic [9:0]  near_add;
  logic [9:0]  far_add;
  logic [16:0] depth_add;
  logic [10:0] near_sum;
  logic [10:0] near_total;
  logic [10:0] far_sum;
  logic [17:0] square_sum;
  logic [18:0] square_column;
  logic [18:0] depth_sum;
  logic [18:0] depth_column;
  logic [10:0] intensity_column;
  logic [26:0] product_first;
  logic [26:0] product_column;
  logic [26:0] multiply_result;

  assign near_zone = clamp_row(current_pass, -2);

  for (genvar k = 0; k < 5; k++) begin : g_column_tap
    assign tap[k]     = tap_word[k][8 * step +: 8];
    assign far_tap[k] = (clamp_row(current_pass, k - 2) >> 3) != (near_zone >> 3);
  end

  always_comb begin
    unique case (cycle)
      2'd0: begin
        square_next[0] = tap[0];
        square_next[1] = tap[1];
        near_add       = (far_tap[0] ? 10'd0 : 10'(tap[0])) + (far_tap[1] ? 10'd0 : 10'(tap[1]));
        far_add        = (far_tap[0] ? 10'(tap[0]) : 10'd0) + (far_tap[1] ? 10'(tap[1]) : 10'd0);
      end
      2'd1: begin
        square_next[0] = tap[2];
        square_next[1] = tap[3];
        near_add       = (far_tap[2] ? 10'd0 : 10'(tap[2])) + (far_tap[3] ? 10'd0 : 10'(tap[3]));
        far_add        = (far_tap[2] ? 10'(tap[2]) : 10'd0) + (far_tap[3] ? 10'(tap[3]) : 10'd0);
      end
      default: begin
        square_next[0] = tap[4];
        square_next[1] = tap[3];
        near_add       = far_tap[4] ? 10'd0 : 10'(tap[4]);
        far_add        = far_tap[4] ? 10'(tap[4]) : 10'd0;
      end
    endcase

    if (at_cycle[1]) begin
      depth_add = 17'(far_tap[0] ? far_code : near_code) + 17'(far_tap[1] ? far_code : near_code);
    end else begin
      depth_add = 17'(far_tap[2] ? far_code : near_code) + 17'(far_tap[3] ? far_code : near_code);
    end
  end

  // Cycles 0 to 2 only: the sums must hold through the next element's
  // cycle 0, where the far product still reads them
  always_ff @(posedge clk_column) begin
    if (at_cycle[0]) begin
      near_sum <= 11'(near_add);
      far_sum  <= 11'(far_add);
    end else begin
      near_sum <= near_total;
      far_sum  <= far_sum + 11'(far_add);
    end

    if (at_cycle[2]) begin
      depth_sum <= depth_sum + 19'(depth_add);
    end else begin
      depth_sum <= 19'(depth_add);
    end
  end

  assign near_total       = near_sum + 11'(near_add);
  assign depth_column     = depth_sum + 19'(far_tap[4] ? far_code : near_code);
  assign intensity_column = near_sum + far_sum;

  // Squares run one cycle behind the other column sums, from operands loaded
  // on the edge where those sums take their taps. The square of tap 4 is
  // added on the way into the window in cycle 3, and the sum made from the
  // operands of cycle 3 is overwritten before use.
  always_ff @(posedge clk_column) begin
    square_in[0] <= square_next[0];
    square_in[1] <= square_next[1];
    if (at_cycle[2]) begin
      square_sum <= square_sum + 18'(square[0]) + 18'(square[1]);
    end else begin
      square_sum <= 18'(square[0]) + 18'(square[1]);
    end
  end

  assign square[0]     = square_in[0] * square_in[0];
  assign square[1]     = square_in[1] * square_in[1];
  assign square_column = 19'(square_sum) + 19'(square[0]);

  always_ff @(posedge clk_phase[0]) begin
    product_first <= multiply_result[26:0];
  end

  assign product_column = product_first + multiply_result[26:0];

  // ---- First window (offsets 4-9) ------------------------------------------

  logic [12:0] window_i;
  logic [12:0] window_i_next;
  logic [20:0] window_ii;
  logic [20:0] window_p;
  logic [20:0] window_p_next;
  logic [28:0] window_ip;
  logic [3:0]  column_edge;
  logic [3:0]  product_edge;

  always_ff @(posedge clk_push_column) begin
    column_edge <= edge_of(current_column);
  end

  always_ff @(posedge clk_push_product) begin
    product_edge <= edge_of(stage_column[1]);
  end

  gf_window #(.IN_WIDTH(11), .SUM_WIDTH(13)) u_window_i (
    .clk_push    (clk_push_column),
    .clk_step    (clk_advance),
    .column      (intensity_column),
    .column_edge (column_edge),
    .term        (cycle),
    .sum         (window_i),
    .sum_next    (window_i_next)
  );

  gf_window #(.IN_WIDTH(19), .SUM_WIDTH(21)) u_window_ii (
    .clk_push    (clk_push_column),
    .clk_step    (clk_advance),
    .column      (square_column),
    .column_edge (column_edge),
    .term        (cycle),
    .sum         (window_ii),
    .sum_next    ()
  );

  gf_window #(.IN_WIDTH(19), .SUM_WIDTH(21)) u_window_p (
    .clk_push    (clk_push_column),
    .clk_step    (clk_advance),
    .column      (depth_column),
    .column_edge (column_edge),
    .term        (cycle),
    .sum         (window_p),
    .sum_next    (window_p_next)
  );

  gf_window #(.IN_WIDTH(27), .SUM_WIDTH(29)) u_window_ip (
    .clk_push    (clk_push_product),
    .clk_step    (clk_advance),
    .column      (product_column),
    .column_edge (product_edge),
    .term        (cycle - 2'd2),
    .sum         (window_ip),
    .sum_next    ()
  );

  // ---- Window copies -------------------------------------------------------

  logic [12:0] sum_i_first;
  logic [12:0] sum_i_second;
  logic [12:0] sum_i_third;
  logic [20:0] sum_p_first;
  logic [20:0] sum_p_second;
  logic [20:0] sum_p_third;
  logic [22:0] sum_p_fourth;
  logic [20:0] sum_ii_first;

  always_ff @(posedge clk_phase[0]) begin
    sum_i_first  <= window_i;
    sum_i_second <= sum_i_first;
    sum_i_third  <= sum_i_second;
    sum_p_first  <= window_p;
    sum_p_second <= sum_p_first;
    sum_p_third  <= sum_p_second;
    sum_p_fourth <= 23'(sum_p_third) + OFFSET_BIAS;
    sum_ii_first <= window_ii;
  end

  // ---- Shared multipliers --------------------------------------------------

  logic [15:0] wide_x;
  logic [22:0] wide_y;
  logic [21:0] wide_part [4];
  logic [38:0] wide_result;
  logic [12:0] quotient;
  logic        quotient_negative;
  logic        divider_unit;
  logic [12:0] narrow_x;
  logic [15:0] narrow_y;
  logic [12:0] slope_magnitude;
  logic [17:0] mean_slope_magnitude;
  logic [22:0] offset_index;
  logic [22:0] value_index;
  logic [7:0]  guide_next;
  logic [31:8] guide_hold;

  // The guide word of a group is read before the last output of the group
  // before it, so it waits here for the first output of its own group. Byte 0
  // is read only at position 0, before this register loads, so it is not held.
  always_ff @(posedge clk_group) begin
    guide_hold <= guide_word[31:8];
  end

  always_comb begin
    unique case (stage_column[8][1:0])
      2'd0:    guide_next = guide_word[7:0];
      2'd1:    guide_next = guide_hold[15:8];
      2'd2:    guide_next = guide_hold[23:16];
      default: guide_next = guide_hold[31:24];
    endcase
  end

  // Wide: 16 x 23 in four slices of six bits, then one sum. Its operands
  // are registers loaded a cycle ahead, each from the value its source takes
  // on that same edge, so the operand select stays off the multiplier path.
  always_ff @(posedge clk_advance) begin
    unique case (cycle)
      2'd3: begin
        wide_x <= {3'd0, window_i_next};
        wide_y <= {2'd0, window_p_next};
      end
      2'd0: begin
        wide_x <= {8'd0, guide_next};
        wide_y <= {5'd0, mean_slope_magnitude};
      end
      2'd1: begin
        wide_x <= DIVIDE_25;
        wide_y <= value_index;
      end
      default: begin
        wide_x <= DIVIDE_25;
        wide_y <= offset_index;
      end
    endcase
  end

  always_ff @(posedge clk_advance) begin
    wide_part[0] <= wide_x * wide_y[5:0];
    wide_part[1] <= wide_x * wide_y[11:6];
    wide_part[2] <= wide_x * wide_y[17:12];
    wide_part[3] <= 22'(wide_x * wide_y[22:18]);
    wide_result  <= {17'd0, wide_part[0]} + {11'd0, wide_part[1], 6'd0}
                  + {5'd0, wide_part[2], 12'd0} + {wide_part[3][20:0], 18'd0};
  end

  // Narrow: 13 x 16 from operand registers loaded a cycle ahead, each from
  // the value its source register takes on that same edge
  always_ff @(posedge clk_multiply) begin
    if (init_count == 2'd1) begin
      narrow_x <= EPS_SCALE;
      narrow_y <= eps;
    end else begin
      unique case (cycle)
        2'd3: begin
          narrow_x <= {2'd0, far_sum};
          narrow_y <= far_code;
        end
        2'd0: begin
          narrow_x <= sum_i_third;
          narrow_y <= {3'd0, quotient};
        end
        2'd1: begin
          narrow_x <= sum_i_first;
          narrow_y <= {3'd0, sum_i_first};
        end
        default: begin
          narrow_x <= {2'd0, near_total};
          narrow_y <= near_code;
        end
      endcase
    end
  end

  always_ff @(posedge clk_multiply) begin
    multiply_result <= 27'(narrow_x * narrow_y);
  end

  logic [25:0] eps_term;

  always_ff @(posedge clk_eps) begin
    eps_term <= multiply_result[25:0];
  end

  // ---- Variance and covariance (offsets 8-11) ------------------------------

  logic signed [32:0] covariance;
  logic        [26:0] level;
  logic        [25:0] divisor;
  logic        [31:0] covariance_magnitude;
  logic               covariance_negative;

  // 25 * SIP alone needs 34 bits, but the covariance lies within 33 bits
  // signed, so it is formed modulo 2**33
  always_ff @(posedge clk_phase[2]) begin
    covariance <= 33'(window_ip) * 33'd25 - 33'(wide_result[32:0]);
    level      <= 27'(sum_ii_first) * 27'd25 + 27'(eps_term);
  end

  always_ff @(posedge clk_phase[3]) begin
    divisor              <= 26'(level - 27'(multiply_result[25:0]));
    covariance_negative  <= covariance[32];
    covariance_magnitude <= covariance[32] ? 32'(-covariance) : covariance[31:0];
  end

  // ---- Slope division (offsets 12-19) --------------------------------------


  always_ff @(posedge clk_phase[3]) begin
    divider_unit <= !divider_unit;
  end

  gf_divider u_divider (
    .clk_step          (clk_advance),
    .cycle             (cycle),
    .unit              (divider_unit),
    .dividend          (covariance_magnitude),
    .dividend_negative (covariance_negative),
    .divisor           (divisor),
    .magnitude         (quotient),
    .negative          (quotient_negative)
  );

  // ---- Offset (offsets 20-25) ----------------------------------------------

  logic               slope_negative;
  logic signed [13:0] slope;
  logic signed [17:0] offset;
  logic        [22:0] slope_share;
  logic               slope_round;

  always_ff @(posedge clk_phase[0]) begin
    slope_magnitude <= quotient;
    slope_negative  <= quotient_negative;
    slope           <= slope_negative ? -signed'({1'b0, slope_magnitude}) : signed'({1'b0, slope_magnitude});
  end

  // floor((32*SP - a*SI) / 32) + bias, with the bias keeping it positive.
  // The bias is already in the last copy of SP. For a positive slope,
  // floor(-a*SI / 32) is taken as the inverted quotient, plus one when no
  // fraction bit is set, to save a negation.
  assign slope_share  = slope_negative ? 23'(multiply_result[25:5]) : ~23'(multiply_result[25:5]);
  assign slope_round  = !slope_negative && (multiply_result[4:0] == 5'd0);
  assign offset_index = sum_p_fourth + slope_share + 23'(slope_round);

  logic [18:0] divided;

  assign divided = divide_25(wide_result);

  always_ff @(posedge clk_phase[1]) begin
    offset <= signed'(18'(divided - 19'd65536));
  end

  // ---- Slope and offset buffer, second column (offsets 22-27) --------------

  logic [14:0] smooth_early;
  logic [14:0] smooth_late;
  logic [7:0]  smooth_late_pass;
  logic        smooth_read;
  logic        smooth_write;
  logic [31:0] smooth_word;
  logic [31:0] lb1_b_dout;
  logic [8:0]  lb1_b_addr;
  logic [8:0]  lb1_a_addr;
  logic        lb1_a_ren;
  logic        lb1_b_wen;
  logic [31:0] lb1_a_dout_unused;
  logic signed [16:0] column_a;
  logic signed [20:0] column_b;
  logic signed [16:0] final_a;
  logic signed [20:0] final_b;
  logic signed [13:0] extra_a;
  logic signed [17:0] extra_b;

  assign smooth_early       = step_back(stage_pass[5], stage_column[5], 7'd2);
  assign smooth_late        = step_back(stage_pass[6], stage_column[6], 7'd2);
  assign smooth_late_pass   = smooth_late[14:7];
  assign smooth_first_valid = stage_valid[6] && (smooth_late_pass <= 8'd130);

  // ---- Line buffer 1 requests ---------------------------------------------

  // Both ports are driven from registers, loaded from the stage tags of the
  // next cycle
  logic [1:0]  cycle_next;
  logic        tags_shift;
  logic [14:0] early_next;
  logic [14:0] late_next;
  logic        early_valid_next;
  logic        late_valid_next;
  logic [1:0]  tap_index_next;
  logic        read_next;
  logic [1:0]  read_slot_next;
  logic [6:0]  read_column_next;
  logic        write_next;

  assign cycle_next     = advance ? cycle + 2'd1 : cycle;
  assign tags_shift     = advance && at_cycle[3];
  assign tap_index_next = cycle_next - 2'd2;

  assign early_next = tags_shift ? step_back(stage_pass[4], stage_column[4], 7'd2)
                                 : smooth_early;
  assign late_next  = tags_shift ? step_back(stage_pass[5], stage_column[5], 7'd2)
                                 : smooth_late;

  assign early_valid_next = (tags_shift ? stage_valid[4] : stage_valid[5])
                         && (early_next[14:7] >= 8'd2) && (early_next[14:7] <= 8'd129);
  assign late_valid_next  = (tags_shift ? stage_valid[5] : stage_valid[6])
                         && (late_next[14:7] >= 8'd2) && (late_next[14:7] <= 8'd129);

  always_comb begin
    if (cycle_next[1]) begin
      read_next        = advance_next && early_valid_next;
      read_slot_next   = 2'(clamp_row(early_next[14:7], int'(tap_index_next) - 4));
      read_column_next = early_next[6:0];
    end else begin
      read_next        = advance_next && late_valid_next;
      read_slot_next   = 2'(clamp_row(late_next[14:7], int'(tap_index_next) - 4));
      read_column_next = late_next[6:0];
    end
  end

  assign write_next = advance_next && (cycle_next == 2'd2) && (tags_shift ? stage_valid[5] : stage_valid[6])
                   && (late_next[14:7] <= 8'd127);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      smooth_read  <= 1'b0;
      smooth_write <= 1'b0;
    end else begin
      smooth_read  <= read_next;
      smooth_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    lb1_b_addr <= {read_slot_next, read_column_next};
    lb1_a_addr <= {late_next[8:7], late_next[6:0]};
  end

  assign lb1_a_ren = 1'b0;
  assign lb1_b_wen = 1'b0;

  sram_2p_512x32 u_lb1 (
    .a_clk  (clk),
    .a_men  (smooth_write),
    .a_wen  (smooth_write),
    .a_ren  (lb1_a_ren),
    .a_addr (lb1_a_addr),
    .a_din  ({offset, slope}),
    .a_bm   (32'hffff_ffff),
    .a_dout (lb1_a_dout_unused),
    .b_clk  (clk),
    .b_men  (smooth_read),
    .b_wen  (lb1_b_wen),
    .b_ren  (smooth_read),
    .b_addr (lb1_b_addr),
    .b_din  (32'd0),
    .b_bm   (32'd0),
    .b_dout (lb1_b_dout)
  );

  // The port B output holds while the port is idle, so a frozen cycle
  // between a read and its capture loses nothing
  always_ff @(posedge clk_advance) begin
    smooth_word <= lb1_b_dout;
  end

  // Row 127 stands in for the missing fresh row below the image
  assign extra_a = (smooth_late_pass >= 8'd128) ? signed'(smooth_word[13:0]) : slope;
  assign extra_b = (smooth_late_pass >= 8'd128) ? signed'(smooth_word[31:14]) : offset;

  always_ff @(posedge clk_column) begin
    if (at_cycle[0]) begin
      column_a <= 17'(signed'(smooth_word[13:0]));
      column_b <= 21'(signed'(smooth_word[31:14]));
    end else begin
      column_a <= column_a + 17'(signed'(smooth_word[13:0]));
      column_b <= column_b + 21'(signed'(smooth_word[31:14]));
    end
  end

  assign final_a = column_a + 17'(signed'(smooth_word[13:0])) + 17'(extra_a);
  assign final_b = column_b + 21'(signed'(smooth_word[31:14])) + 21'(extra_b);

  // ---- Second window (offsets 28-32) ---------------------------------------

  logic [18:0] window_a;
  logic [22:0] window_b;
  logic [3:0]  smooth_edge;
  logic signed [22:0] mean_offset;
  logic        mean_slope_negative;
  logic [17:0] slope_low_set;

  always_ff @(posedge clk_push_smooth) begin
    smooth_edge <= edge_of(smooth_late[6:0]);
  end

  gf_window #(.IN_WIDTH(17), .SUM_WIDTH(19), .SIGNED(1'b1)) u_window_a (
    .clk_push    (clk_push_smooth),
    .clk_step    (clk_advance),
    .column      (final_a),
    .column_edge (smooth_edge),
    .term        (cycle),
    .sum         (window_a),
    .sum_next    ()
  );

  gf_window #(.IN_WIDTH(21), .SUM_WIDTH(23), .SIGNED(1'b1)) u_window_b (
    .clk_push    (clk_push_smooth),
    .clk_step    (clk_advance),
    .column      (final_b),
    .column_edge (smooth_edge),
    .term        (cycle),
    .sum         (window_b),
    .sum_next    ()
  );

  // Magnitude without a carry chain: a bit of a negative sum flips when any
  // bit below it is set
  always_comb begin
    slope_low_set[0] = 1'b0;
    for (int k = 1; k < 18; k++) begin
      slope_low_set[k] = slope_low_set[k - 1] || window_a[k - 1];
    end
  end

  assign mean_slope_magnitude = window_a[17:0] ^ ({18{window_a[18]}} & slope_low_set);

  always_ff @(posedge clk_phase[0]) begin
    mean_slope_negative <= window_a[18];
    mean_offset         <= signed'(window_b);
  end

  // ---- Output value (offsets 33-40) ----------------------------------------

  logic signed [26:0] guide_term;
  logic signed [23:0] value_full;
  logic               value_low;
  logic               value_high;
  logic [1:0]         value_limits;
  logic [15:0]        value;
  logic [15:0]        value_odd;
  logic [15:0]        value_even;

  assign guide_term = mean_slope_negative ? -signed'({1'b0, wide_result[25:0]}) : signed'({1'b0, wide_result[25:0]});
  assign value_full = 24'(mean_offset) + 24'(guide_term >>> 5);

  always_ff @(posedge clk_phase[3]) begin
    value_index  <= value_full[22:0];
    value_low    <= value_full[23];
    value_high   <= !value_full[23] && (value_full >= 24'sd1638400);
    value_limits <= {value_high, value_low};
  end

  always_ff @(posedge clk_phase[0]) begin
    if (value_limits[0]) begin
      value <= 16'd0;
    end else if (value_limits[1]) begin
      value <= 16'hffff;
    end else begin
      value <= divided[15:0];
    end
  end

  always_ff @(posedge clk_phase[2]) begin
    value_odd  <= value;
    value_even <= value_odd;
  end

  // ---- Output pair write and line count ------------------------------------

  logic [14:0] output_element;
  logic [7:0]  output_pass;
  logic        output_valid;

  assign output_element = step_back(stage_pass[10], stage_column[10], 7'd4);
  assign output_pass    = output_element[14:7];
  assign output_valid   = stage_valid[10] && (output_pass >= 8'd2) && (output_pass <= 8'd129);
  // An odd output pixel completes its pair, which is written in cycle 2 of
  // the step after it, the even slot of the schedule
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pair_pending <= 1'b0;
    end else if (advance && at_cycle[2]) begin
      pair_pending <= output_valid && output_element[0];
    end
  end

  always_ff @(posedge clk_phase[2]) begin
    pair_address <= {2'b10, output_pass[0], output_element[6:1]};
    pair_last    <= (output_element[6:0] == 7'd127);
  end

  assign pair_write = at_cycle[2] && pair_pending;
  assign pair_data  = {value_odd, value_even};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lines_done <= 8'd0;
    end else if (advance && pair_write && pair_last) begin
      lines_done <= lines_done + 8'd1;
    end
  end

  // ---- Line sender ---------------------------------------------------------

  gf_sender u_sender (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .scan_en         (scan_en),
    .lines_ready     (lines_done),
    .read_enable     (lb0_b_ren),
    .read_address    (lb0_b_addr),
    .read_data       (lb0_b_dout),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_line_start  (out_line_start),
    .out_frame_start (out_frame_start),
    .out_ready       (out_ready),
    .lines_sent      (lines_sent),
    .frame_done      (sender_done)
  );

  assign frame_done = sender_done;

  // ---- Port rules ----------------------------------------------------------

  // Line buffer 1: port A only writes, port B only reads
  assert property (@(posedge clk) disable iff (!rst_n) !lb1_a_ren);
  assert property (@(posedge clk) disable iff (!rst_n) !lb1_b_wen);

  // Line buffer 0: port B only reads
  assert property (@(posedge clk) disable iff (!rst_n) !lb0_b_wen);

  // No read and write of one address on the same edge of one macro
  assert property (@(posedge clk) disable iff (!rst_n)
    !(lb0_a_men && lb0_b_ren && (lb0_a_wen || lb0_b_wen) && (lb0_a_addr == lb0_b_addr)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(smooth_write && smooth_read && (lb1_a_addr == lb1_b_addr)));

  // Output pairs are written in their own schedule slots, never over a read
  assert property (@(posedge clk) disable iff (!rst_n)
    !(advance && pair_write && (position != 4'd2) && (position != 4'd10)));

  // Input words arrive only with room: an intensity row beyond the free slots
  // or a third queued depth code would overwrite live data
  assert property (@(posedge clk) disable iff (!rst_n)
    !(int_valid && frame_open && (rows_in > pass_base + 8'd4)));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(depth_valid && (depth_count == 2'd2) && !write_depth));

endmodule
