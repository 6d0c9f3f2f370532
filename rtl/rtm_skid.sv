// ------------------------------------------------------------------
// rtm_skid.sv    Two-entry skid buffer, registered ready
// ------------------------------------------------------------------

module rtm_skid #(
  parameter int WIDTH = 32,
  parameter bit PORT_READY = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  input  logic             scan_en
);

  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             ready_q;
  logic             take;
  logic             give;
  logic             head_free;
  logic             head_open;
  logic             spare_open;
  logic             spare_load;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  // handshakes this cycle
  assign take = in_valid & ready_q;
  assign give = head_valid & out_ready;
  assign head_free = ~head_valid | give;

  // spare before input
  assign spare_load = take & ~head_free;
  assign spare_valid_next = spare_load | (spare_valid & ~head_free);

  // in_open low shuts the input from the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_q <= 1'b0;
    end
    else begin
      head_valid <= ~head_free | spare_valid | take;
      spare_valid <= spare_valid_next;
      ready_q <= in_open & ~spare_valid_next;
    end
  end

  // ------------------------------------------------------------------
  // Gated entries
  // ------------------------------------------------------------------

  // in_valid must not reach a gate enable, whose check at the gate comes
  // ahead of the registers behind it. The head therefore loads whenever
  // it is free and the spare whenever it is empty and the head is not.
  // An entry that takes no word loads junk, which no valid flag covers.
  //
  // With PORT_READY set, out_ready is the port and in_valid comes from a
  // register, so out_ready is kept off the enables instead. The head gate
  // opens for any word that may load, with head_free holding the head in
  // the data path, and the spare gate opens while the spare is empty and
  // the head is full.
  if (PORT_READY) begin : g_ready_port
    assign head_open = spare_valid | in_valid;
    assign spare_open = ready_q & head_valid;
  end
  else begin : g_valid_port
    assign head_open = head_free;
    assign spare_open = ready_q & ~head_free;
  end

  // The gates also open in reset, so both entries load junk there while
  // their valid flags clear.
  rtm_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_open),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  rtm_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_open),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  if (PORT_READY) begin : g_head_hold
    always_ff @(posedge head_clk) begin
      if (head_free) begin
        head_data <= spare_valid ? spare_data : in_data;
      end
    end
  end
  else begin : g_head_load
    always_ff @(posedge head_clk) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
