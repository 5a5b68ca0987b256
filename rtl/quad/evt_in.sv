// -----------------------------------------------------------------------------
// evt_in.sv
// Event port skid buffer and acceptance counts
// -----------------------------------------------------------------------------

module evt_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        scan_en,

  input  logic        evt_valid,
  input  logic [23:0] evt_data,
  output logic        evt_ready,
  input  logic        expo_on,
  input  logic        clear_done,
  input  logic        clear_counts,

  output logic        expo_on_q,
  output logic        count_event,
  output logic        count_discard,

  output logic        head_valid,
  output logic [23:0] head_data,
  output logic        head_counted,
  input  logic        head_ready,
  output logic        empty
);

  logic       accept;
  logic       push;
  logic       pop;
  logic       write_select_q;
  logic       read_select_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic [1:0] counted_q;

  // Events outside exposure are accepted and discarded
  assign accept = evt_valid && evt_ready;
  assign push   = accept && expo_on_q;
  assign pop    = head_valid && head_ready;

  // ---- Entries --------------------------------------------------------------

  logic [23:0] entry_data [2];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [23:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_select_q == 1'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= evt_data;
    end

    assign entry_data[i] = entry_q;
  end

  assign head_valid   = count_q != 2'd0;
  assign head_data    = entry_data[read_select_q];
  assign head_counted = counted_q[read_select_q];
  assign empty      = count_q == 2'd0;

  // ---- Control --------------------------------------------------------------

  assign count_next = count_q + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= 1'b0;
      read_select_q  <= 1'b0;
      count_q        <= 2'd0;
      expo_on_q      <= 1'b0;
      count_event    <= 1'b0;
      count_discard  <= 1'b0;
    end else begin
      write_select_q <= write_select_q ^ push;
      read_select_q  <= read_select_q ^ pop;
      count_q        <= count_next;
      expo_on_q      <= expo_on;
      count_event    <= accept && expo_on_q;
      count_discard  <= accept && !expo_on_q;
    end
  end

  // Each entry carries whether its event is in EVENTS. The edge at which a
  // counter clear acts also takes out of EVENTS the events accepted before
  // it, so it lowers the flag of every held entry; an entry written at that
  // edge holds an event accepted at it, which EVENTS counts one edge later.
  for (genvar i = 0; i < 2; i++) begin : g_counted
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counted_q[i] <= 1'b0;
      end else if (push && (write_select_q == 1'(i))) begin
        counted_q[i] <= 1'b1;
      end else if (clear_counts) begin
        counted_q[i] <= 1'b0;
      end
    end
  end

  // Ready falls on the edge where the partition enters reset, so no event is
  // taken while the logic behind the port is held.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= clear_done && (count_next != 2'd2);
    end
  end

endmodule
