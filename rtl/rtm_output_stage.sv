// ------------------------------------------------------------------
// rtm_output_stage.sv    Result descriptors, strip handling, queues
// ------------------------------------------------------------------

module rtm_output_stage (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  output logic         advance_early,
  input  logic         advance_next,
  input  logic         fill_next,

  // slot entering the role registers, and the word in them
  input  logic         slot_valid,
  input  logic         word_slot,
  input  logic [1:0]   word_pass,
  input  logic [3:0]   word_row,
  input  logic [5:0]   word_column,
  input  logic         word_last,
  input  logic [5:0]   word_img_scale,

  // tile results
  input  logic [7:0]   res_valid,
  input  logic [255:0] res_wave,
  input  logic [255:0] res_image,

  // boundary staging
  output logic         save_push0,
  output logic [127:0] save_beat0,
  output logic         save_push1,
  output logic [127:0] save_beat1,
  output logic         pop_request,
  output logic [1:0]   pop_count,
  output logic         pop_hold,
  input  logic [127:0] pop_beat0,
  input  logic [127:0] pop_beat1,

  // ports
  output logic         wf_out_valid,
  input  logic         wf_out_ready,
  output logic [255:0] wf_out_data,
  output logic         img_out_valid,
  input  logic         img_out_ready,
  output logic [255:0] img_out_data,

  // events for the sequencer, registered
  output logic [1:0]   save_push_count,
  output logic         save_push_last,
  output logic         save_push_slot,
  output logic         wf_last_out,
  output logic         wf_last_slot,
  output logic         img_last_out,
  output logic         img_last_slot
);

  localparam logic [1:0] PASS_FORWARD  = 2'd0;
  localparam logic [1:0] PASS_REBUILD  = 2'd1;
  localparam logic [1:0] PASS_RECEIVER = 2'd2;

  localparam int TILE_LATENCY = 16;
  localparam int LAST = TILE_LATENCY;
  localparam int QUEUE_DEPTH = 4;
  localparam int FREE_BITS = $clog2(QUEUE_DEPTH + 1);

  function automatic logic [1:0] strip_beats(input logic [3:0] row, input logic [5:0] column);
    if ((column[5:2] == 4'h0) || (column[5:2] == 4'hF)) begin
      return 2'd2;
    end
    if ((row == 4'd0) || (row == 4'd11)) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // ------------------------------------------------------------------
  // Reset, advance and fill copies
  // ------------------------------------------------------------------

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
  // Descriptors beside the tiles
  // ------------------------------------------------------------------

  // Stage 0 is the word in the role registers, which the tiles take
  // at the next advancing edge. Stage 16 is the tile output.
  logic                  back_clk;
  logic [LAST:0]         stage_valid;
  logic [LAST:1]         stage_slot;
  logic [LAST:1][1:0]    stage_pass;
  logic [LAST:1][3:0]    stage_row;
  logic [LAST:1][5:0]    stage_column;
  logic [LAST:1]         stage_last;
  logic [LAST:1][5:0]    stage_img_scale;

  rtm_clock_gate u_back_gate (
    .clk       (clk),
    .enable    (advance),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (back_clk)
  );

  always_ff @(posedge back_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[LAST-1:0], front_move & slot_valid};
    end
  end

  always_ff @(posedge back_clk) begin
    stage_slot <= {stage_slot[LAST-1:1], word_slot};
    stage_pass <= {stage_pass[LAST-1:1], word_pass};
    stage_row <= {stage_row[LAST-1:1], word_row};
    stage_column <= {stage_column[LAST-1:1], word_column};
    stage_last <= {stage_last[LAST-1:1], word_last};
    stage_img_scale <= {stage_img_scale[LAST-1:1], word_img_scale};
  end

  // ------------------------------------------------------------------
  // Restore beats, read one cycle before the word leaves the tiles
  // ------------------------------------------------------------------

  logic [1:0] before_beats;

  assign before_beats = strip_beats(stage_row[LAST-1], stage_column[LAST-1]);
  assign pop_request = advance & stage_valid[LAST-1] & (stage_pass[LAST-1] == PASS_REBUILD)
                     & (before_beats != 2'd0);
  assign pop_count = before_beats;
  assign pop_hold = ~advance;

  logic [1:0]   result_beats;
  logic [255:0] result_word;

  assign result_beats = strip_beats(stage_row[LAST], stage_column[LAST]);

  always_comb begin
    result_word = res_wave;
    if (stage_pass[LAST] == PASS_REBUILD) begin
      if (result_beats == 2'd2) begin
        result_word = {pop_beat1, pop_beat0};
      end
      else if ((result_beats == 2'd1) && (stage_row[LAST] == 4'd0)) begin
        result_word[127:0] = pop_beat0;
      end
      else if (result_beats == 2'd1) begin
        result_word[255:128] = pop_beat0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------

  logic         result_valid;
  logic         result_slot;
  logic [1:0]   result_pass;
  logic [3:0]   result_row;
  logic         result_last;
  logic [1:0]   result_strip;
  logic [255:0] result_data;
  logic         image_fixed_valid;
  logic         image_fixed_slot;
  logic         image_fixed_last;
  logic         image_valid;
  logic         image_slot;
  logic         image_last;
  logic         image_out_valid;
  logic         image_out_slot;
  logic         image_out_last;

  always_ff @(posedge back_clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      image_fixed_valid <= 1'b0;
      image_valid <= 1'b0;
      image_out_valid <= 1'b0;
    end
    else begin
      result_valid <= stage_valid[LAST];
      image_fixed_valid <= stage_valid[LAST] & (stage_pass[LAST] == PASS_RECEIVER);
      image_valid <= image_fixed_valid;
      image_out_valid <= image_valid;
    end
  end

  always_ff @(posedge back_clk) begin
    result_slot <= stage_slot[LAST];
    result_pass <= stage_pass[LAST];
    result_row <= stage_row[LAST];
    result_last <= stage_last[LAST];
    result_strip <= result_beats;
    result_data <= result_word;
    image_fixed_slot <= stage_slot[LAST];
    image_fixed_last <= stage_last[LAST];
    image_slot <= image_fixed_slot;
    image_last <= image_fixed_last;
    image_out_slot <= image_slot;
    image_out_last <= image_last;
  end

  // ------------------------------------------------------------------
  // Save beats, in strip order
  // ------------------------------------------------------------------

  logic save_word;

  assign save_word = advance & result_valid & (result_pass == PASS_FORWARD);
  assign save_push0 = save_word & (result_strip != 2'd0);
  assign save_push1 = save_word & (result_strip == 2'd2);
  assign save_beat0 = ((result_strip == 2'd1) && (result_row == 4'd11)) ? result_data[255:128] : result_data[127:0];
  assign save_beat1 = result_data[255:128];

  // ------------------------------------------------------------------
  // Exit converters
  // ------------------------------------------------------------------

  logic [255:0] image_fixed;
  logic [5:0]   image_fixed_scale;
  logic [255:0] image_float;

  // The results of the far tiles cross the die to reach the converters
  // on the east edge, so they are registered with their scale first and
  // enter the converters a cycle later.
  always_ff @(posedge back_clk) begin
    image_fixed <= res_image;
    image_fixed_scale <= stage_img_scale[LAST];
  end

  // The converters run on the back-end clock, their enable tied high.
  for (genvar j = 0; j < 8; j++) begin : g_exit
    rtm_fixed_to_f32 u_convert (
      .clk    (back_clk),
      .enable (1'b1),
      .fixed  (image_fixed[32*j +: 32]),
      .scale  (image_fixed_scale),
      .f      (image_float[32*j +: 32])
    );
  end

  // ------------------------------------------------------------------
  // Output queues
  // ------------------------------------------------------------------

  logic [FREE_BITS-1:0] wf_free;
  logic [FREE_BITS-1:0] img_free;
  logic [257:0]         wf_head;
  logic [257:0]         img_head;

  rtm_queue #(.WIDTH(258), .DEPTH(QUEUE_DEPTH)) u_wf_queue (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (advance & result_valid),
    .in_data   ({result_last, result_slot, result_data}),
    .free      (wf_free),
    .out_valid (wf_out_valid),
    .out_ready (wf_out_ready),
    .out_data  (wf_head),
    .scan_en   (scan_en)
  );

  rtm_queue #(.WIDTH(258), .DEPTH(QUEUE_DEPTH)) u_img_queue (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (advance & image_out_valid),
    .in_data   ({image_out_last, image_out_slot, image_float}),
    .free      (img_free),
    .out_valid (img_out_valid),
    .out_ready (img_out_ready),
    .out_data  (img_head),
    .scan_en   (scan_en)
  );

  assign wf_out_data = wf_head[255:0];
  assign img_out_data = img_head[255:0];

  // ------------------------------------------------------------------
  // Events for the sequencer
  // ------------------------------------------------------------------

  // The events reach the sequencer a cycle late, which only delays the
  // done of a pass.
  always_ff @(posedge clk) begin
    if (reset) begin
      save_push_count <= 2'd0;
      save_push_last <= 1'b0;
      wf_last_out <= 1'b0;
      img_last_out <= 1'b0;
    end
    else begin
      save_push_count <= {save_push1, save_push0 & ~save_push1};
      save_push_last <= save_push0 & result_last;
      wf_last_out <= wf_out_valid & wf_out_ready & wf_head[257];
      img_last_out <= img_out_valid & img_out_ready & img_head[257];
    end
  end

  always_ff @(posedge clk) begin
    save_push_slot <= result_slot;
    wf_last_slot <= wf_head[256];
    img_last_slot <= img_head[256];
  end

  // ------------------------------------------------------------------
  // Advance, two cycles ahead
  // ------------------------------------------------------------------

  // advance_early reaches each unit through a register beside it, so it
  // decides the advance two cycles on, while advance_next is already
  // decided. The queue must hold the pushes of this cycle and the next,
  // and the push of the one after if advance is high then.
  logic                 stage_next;
  logic                 result_next;
  logic                 result_after;
  logic                 image_next;
  logic                 image_out_next;
  logic                 image_out_after;
  logic [FREE_BITS:0]   wf_need;
  logic [FREE_BITS:0]   img_need;

  assign stage_next = advance ? stage_valid[LAST-1] : stage_valid[LAST];
  assign result_next = advance ? stage_valid[LAST] : result_valid;
  assign result_after = advance_next ? stage_next : result_next;
  assign image_next = advance ? image_fixed_valid : image_valid;
  assign image_out_next = advance ? image_valid : image_out_valid;
  assign image_out_after = advance_next ? image_next : image_out_next;

  assign wf_need = (FREE_BITS+1)'(advance & result_valid) + (FREE_BITS+1)'(advance_next & result_next)
                 + (FREE_BITS+1)'(result_after);
  assign img_need = (FREE_BITS+1)'(advance & image_out_valid) + (FREE_BITS+1)'(advance_next & image_out_next)
                  + (FREE_BITS+1)'(image_out_after);
  assign advance_early = ({1'b0, wf_free} >= wf_need) & ({1'b0, img_free} >= img_need);

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      for (int j = 0; j < 8; j++) begin
        assert (res_valid[j] == stage_valid[LAST]);
      end
    end
  end

  // no push into a full queue
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(advance & result_valid) || (wf_free != '0));
      assert (!(advance & image_out_valid) || (img_free != '0));
    end
  end

endmodule
