// ------------------------------------------------------------------
// rtm_input_stage.sv    Input skids, entry converters, stream delay
// ------------------------------------------------------------------

module rtm_input_stage (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         advance_next,
  input  logic         fill_next,

  // ports
  input  logic         wf_in_valid,
  output logic         wf_in_ready,
  input  logic [255:0] wf_in_data,
  input  logic         aux_in_valid,
  output logic         aux_in_ready,
  input  logic [511:0] aux_in_data,
  input  logic         img_in_valid,
  output logic         img_in_ready,
  input  logic [511:0] img_in_data,

  // wavefield to the write path
  input  logic         wf_in_allow,
  output logic         wf_in_accept,
  output logic         wf_valid,
  input  logic         wf_pop,
  output logic [255:0] wf_data,

  // auxiliary and imaging words, taken at issue
  output logic         aux_valid,
  output logic         aux_behind,
  output logic         img_valid,
  output logic         img_behind,
  input  logic         issue_run_next,
  input  logic         issue_receiver_next,
  input  logic [5:0]   issue_img_scale,

  // the same words when their slot reaches the SRAM data stage
  output logic [511:0] slot_aux,
  output logic [255:0] slot_source,
  output logic [255:0] slot_image
);

  // ------------------------------------------------------------------
  // Reset, advance and fill copies
  // ------------------------------------------------------------------

  // The skids take the core reset itself, so that the port readies
  // keep their timing. Everything else waits for the copy.
  logic reset;
  logic advance;
  logic fill;
  logic front_move;

  (* keep *)
  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
    end
    else begin
      advance <= advance_next;
    end
  end

  // The fill copies need no reset, because advance is low in reset.
  (* keep *)
  always_ff @(posedge clk) begin
    fill <= fill_next;
  end

  assign front_move = advance & fill;

  // ------------------------------------------------------------------
  // Skids
  // ------------------------------------------------------------------

  // wf_in is ready only for words of passes that have been started.
  logic wf_skid_ready;

  assign wf_in_ready = wf_skid_ready & wf_in_allow;
  assign wf_in_accept = wf_in_valid & wf_in_ready;

  rtm_skid #(.WIDTH(256)) u_wf_skid (
    .clk       (clk),
    .reset     (core_reset),
    .in_open   (1'b1),
    .in_valid  (wf_in_valid & wf_in_allow),
    .in_ready  (wf_skid_ready),
    .in_data   (wf_in_data),
    .out_valid (wf_valid),
    .out_ready (wf_pop),
    .out_data  (wf_data),
    .scan_en   (scan_en)
  );

  logic [511:0] aux_head;
  logic [511:0] img_head;
  logic         aux_use;
  logic         img_use;
  logic         aux_room;
  logic         img_room;

  rtm_skid #(.WIDTH(512)) u_aux_skid (
    .clk       (clk),
    .reset     (core_reset),
    .in_open   (1'b1),
    .in_valid  (aux_in_valid),
    .in_ready  (aux_in_ready),
    .in_data   (aux_in_data),
    .out_valid (aux_behind),
    .out_ready (aux_room),
    .out_data  (aux_head),
    .scan_en   (scan_en)
  );

  rtm_skid #(.WIDTH(512)) u_img_skid (
    .clk       (clk),
    .reset     (core_reset),
    .in_open   (1'b1),
    .in_valid  (img_in_valid),
    .in_ready  (img_in_ready),
    .in_data   (img_in_data),
    .out_valid (img_behind),
    .out_ready (img_room),
    .out_data  (img_head),
    .scan_en   (scan_en)
  );

  // ------------------------------------------------------------------
  // Issue registers
  // ------------------------------------------------------------------

  // Issue takes the auxiliary word, and the imaging word in a receiver
  // pass, of every result word. The next words wait here behind the
  // skids, so that the sequencer knows from registers whether a word
  // is present in the next cycle.
  logic         issue_run;
  logic         issue_receiver;
  logic         aux_load;
  logic         img_load;
  logic         aux_clk;
  logic         img_clk;
  logic [511:0] aux_word;
  logic [511:0] img_word;

  // copies of the sequencer's issue flags
  always_ff @(posedge clk) begin
    issue_run <= issue_run_next;
    issue_receiver <= issue_receiver_next;
  end

  assign aux_use = front_move & issue_run;
  assign img_use = front_move & issue_run & issue_receiver;
  assign aux_room = ~aux_valid | aux_use;
  assign img_room = ~img_valid | img_use;
  assign aux_load = aux_behind & aux_room;
  assign img_load = img_behind & img_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      aux_valid <= 1'b0;
      img_valid <= 1'b0;
    end
    else begin
      aux_valid <= aux_behind | (aux_valid & ~aux_use);
      img_valid <= img_behind | (img_valid & ~img_use);
    end
  end

  rtm_clock_gate u_aux_gate (
    .clk       (clk),
    .enable    (aux_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (aux_clk)
  );

  rtm_clock_gate u_img_gate (
    .clk       (clk),
    .enable    (img_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (img_clk)
  );

  always_ff @(posedge aux_clk) begin
    aux_word <= aux_head;
  end

  always_ff @(posedge img_clk) begin
    img_word <= img_head;
  end

  // ------------------------------------------------------------------
  // Words beside the front end
  // ------------------------------------------------------------------

  logic              stream_clk;
  logic [1:0][511:0] aux_stage;
  logic [1:0][255:0] source_stage;

  rtm_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (front_move),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    aux_stage[0] <= aux_word;
    aux_stage[1] <= aux_stage[0];
    for (int j = 0; j < 8; j++) begin
      source_stage[0][32*j +: 32] <= img_word[64*j +: 32];
    end
    source_stage[1] <= source_stage[0];
  end

  // The converters take two front-end moves, like the SRAM read, and
  // run on the gated clock with their own enable tied high.
  for (genvar j = 0; j < 8; j++) begin : g_entry
    rtm_f32_to_fixed u_convert (
      .clk    (stream_clk),
      .enable (1'b1),
      .f      (img_word[64*j + 32 +: 32]),
      .scale  (issue_img_scale),
      .fixed  (slot_image[32*j +: 32])
    );
  end

  assign slot_aux = aux_stage[1];
  assign slot_source = source_stage[1];

endmodule
