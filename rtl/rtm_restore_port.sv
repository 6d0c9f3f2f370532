// ------------------------------------------------------------------
// rtm_restore_port.sv    Restore stream port at the west edge
// ------------------------------------------------------------------

module rtm_restore_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         restore_open,
  input  logic         restore_closing,
  input  logic         restore_closing_next,
  output logic         restore_accept,

  input  logic         restore_in_valid,
  output logic         restore_in_ready,
  input  logic [127:0] restore_in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  logic take;
  logic take_q;
  logic closing;
  logic closed;
  logic closed_next;

  assign take = restore_in_valid & restore_in_ready;

  // The sequencer counts a beat one cycle after the port takes it, so
  // while a take is on its way the last beat comes one beat earlier.
  // Once the last beat is in, the port stays shut until the sequencer
  // ends the rebuild.
  assign closing = take_q ? restore_closing_next : restore_closing;
  assign closed_next = (take & closing) | (closed & restore_open);

  always_ff @(posedge clk) begin
    if (reset) begin
      take_q <= 1'b0;
      closed <= 1'b0;
    end
    else begin
      take_q <= take;
      closed <= closed_next;
    end
  end

  assign restore_accept = take_q;

  // The skid's ready register is the port's ready.
  rtm_skid #(
    .WIDTH (128)
  ) u_skid (
    .clk       (clk),
    .reset     (reset),
    .in_open   (restore_open & ~closed_next),
    .in_valid  (restore_in_valid),
    .in_ready  (restore_in_ready),
    .in_data   (restore_in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .scan_en   (scan_en)
  );

endmodule
