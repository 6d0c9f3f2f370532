// ------------------------------------------------------------------
// rtm_ring.sv    Configuration ring node and clock crossings
// ------------------------------------------------------------------

module rtm_ring (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        clk,
  input  logic        core_reset,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,

  output logic        start_valid,
  output logic [1:0]  start_pass,
  output logic [15:0] start_planes,
  output logic [5:0]  start_img_scale,
  output logic [5:0]  start_image_shift,
  input  logic        done_valid,
  input  logic        core_busy
);

  localparam logic [3:0]  ADDR_START     = 4'h0;
  localparam logic [3:0]  ADDR_PASS_TYPE = 4'h1;
  localparam logic [3:0]  ADDR_PLANES    = 4'h2;
  localparam logic [3:0]  ADDR_WF_SCALE  = 4'h3;
  localparam logic [3:0]  ADDR_IMG_SCALE = 4'h4;
  localparam logic [3:0]  ADDR_STATUS    = 4'h5;
  localparam logic [3:0]  ADDR_DONE      = 4'h6;
  localparam logic [3:0]  ADDR_IDENT     = 4'h7;
  localparam logic [31:0] IDENT          = 32'h5254_4d31;

  // ring domain
  logic        header_valid;
  logic [31:0] header_q;
  logic        data_valid;
  logic [31:0] data_q;
  logic        ready_q;
  logic        take;
  logic        take_header;
  logic        take_data;
  logic        complete;
  logic        is_write;
  logic        is_response;
  logic [3:0]  address;
  logic [7:0]  hop;
  logic        local_packet;
  logic        local_write;
  logic        local_read;
  logic        consume;
  logic        forward;
  logic [31:0] forward_header;
  logic [31:0] forward_data;
  logic [31:0] read_value;

  logic [1:0]  out_count;
  logic [31:0] out_word_q;
  logic [31:0] out_next_q;
  logic        out_give;
  logic        out_free;

  logic [1:0]  pass_type;
  logic [15:0] planes;
  logic [5:0]  wf_scale;
  logic [5:0]  img_scale;
  logic        done_flag;
  logic        error_flag;
  logic [15:0] done_count;
  logic [1:0]  outstanding;
  logic        idle_seen;
  logic        busy;
  logic        queue_full;
  logic [7:0]  shift_wide;
  logic        shift_ok;
  logic        start_write;
  logic        start_refused;
  logic        start_accepted;
  logic        start_pending;
  logic        clear_done;
  logic        clear_error;

  logic        start_toggle;
  logic [1:0]  start_pass_r;
  logic [15:0] start_planes_r;
  logic [5:0]  start_img_scale_r;
  logic [5:0]  start_shift_r;
  logic        done_seen;
  logic        done_off_q;
  logic        done_event;
  logic        core_reset_ring;
  logic        core_reset_ring_q;
  logic        core_busy_ring;
  logic        start_ack_ring;
  logic        start_off_ring;
  logic        done_toggle_ring;

  // core domain
  logic        ring_reset_core;
  logic        start_toggle_core;
  logic        done_ack_core;
  logic        done_off_core;
  logic        start_seen;
  logic        start_event;
  logic        start_off_q;
  logic        start_valid_q;
  logic [1:0]  done_pending;
  logic        done_toggle;
  logic        done_send;
  logic        busy_q;

  // ==================================================================
  // Ring domain
  // ==================================================================

  // ------------------------------------------------------------------
  // Packet input, header then data word
  // ------------------------------------------------------------------

  assign take = ring_in_valid & ready_q;
  assign take_header = take & ~header_valid;
  assign take_data = take & header_valid;
  assign complete = header_valid & data_valid;

  // header fields
  assign is_write = header_q[31];
  assign is_response = header_q[30];
  assign address = header_q[27:24];
  assign hop = header_q[23:16];
  assign local_packet = ~is_response & (hop == 8'd0);
  assign local_write = local_packet & is_write;
  assign local_read = local_packet & ~is_write;

  // forward or apply locally
  assign forward = complete & ~local_write & out_free;
  assign consume = (complete & local_write) | forward;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      header_valid <= 1'b0;
      data_valid <= 1'b0;
      ready_q <= 1'b0;
    end
    else begin
      header_valid <= (header_valid | take_header) & ~consume;
      data_valid <= (data_valid | take_data) & ~consume;
      ready_q <= ~(((header_valid | take_header) & (data_valid | take_data)) & ~consume);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      header_q <= ring_in_data;
    end
    if (take_data) begin
      data_q <= ring_in_data;
    end
  end

  assign ring_in_ready = ready_q;

  // ------------------------------------------------------------------
  // Packet output, two words
  // ------------------------------------------------------------------

  // header for the next node
  always_comb begin
    forward_header = header_q;
    if (local_read) begin
      forward_header[30] = 1'b1;
    end
    else if (~is_response) begin
      forward_header[23:16] = hop - 8'd1;
    end
  end

  assign forward_data = local_read ? read_value : data_q;

  // words left in the stage
  assign out_give = (out_count != 2'd0) & ring_out_ready;
  assign out_free = (out_count == 2'd0) | ((out_count == 2'd1) & ring_out_ready);

  // The output words are reset so that ring_out_data is never unknown.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_count <= 2'd0;
      out_word_q <= 32'd0;
      out_next_q <= 32'd0;
    end
    else if (forward) begin
      out_count <= 2'd2;
      out_word_q <= forward_header;
      out_next_q <= forward_data;
    end
    else if (out_give) begin
      out_count <= out_count - 2'd1;
      out_word_q <= out_next_q;
    end
  end

  assign ring_out_valid = (out_count != 2'd0);
  assign ring_out_data = out_word_q;

  // ------------------------------------------------------------------
  // Register read
  // ------------------------------------------------------------------

  assign busy = (outstanding != 2'd0) | ~idle_seen;
  assign queue_full = (outstanding == 2'd2);

  always_comb begin
    case (address)
      ADDR_PASS_TYPE: read_value = {30'd0, pass_type};
      ADDR_PLANES:    read_value = {16'd0, planes};
      ADDR_WF_SCALE:  read_value = {26'd0, wf_scale};
      ADDR_IMG_SCALE: read_value = {26'd0, img_scale};
      ADDR_STATUS:    read_value = {28'd0, error_flag, done_flag, queue_full, busy};
      ADDR_DONE:      read_value = {16'd0, done_count};
      ADDR_IDENT:     read_value = IDENT;
      default:        read_value = 32'd0;
    endcase
  end

  // ------------------------------------------------------------------
  // Register write and start checks
  // ------------------------------------------------------------------

  assign start_write = consume & local_write & (address == ADDR_START);
  assign clear_done = consume & local_write & (address == ADDR_STATUS) & data_q[2];
  assign clear_error = consume & local_write & (address == ADDR_STATUS) & data_q[3];

  // image shift range
  assign shift_wide = {1'b0, wf_scale, 1'b0} - {2'b00, img_scale};
  assign shift_ok = (shift_wide[7:6] == 2'b00);
  assign start_pending = start_toggle ^ start_ack_ring;

  // refusal rules
  assign start_refused = (planes == 16'd0) | (pass_type == 2'd3) | ~shift_ok
                       | queue_full | start_pending | core_reset_ring | ~idle_seen;
  assign start_accepted = start_write & ~start_refused;

  // configuration registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pass_type <= 2'd0;
      planes <= 16'd1;
      wf_scale <= 6'd0;
      img_scale <= 6'd0;
    end
    else if (consume & local_write) begin
      case (address)
        ADDR_PASS_TYPE: pass_type <= data_q[1:0];
        ADDR_PLANES:    planes <= data_q[15:0];
        ADDR_WF_SCALE:  wf_scale <= data_q[5:0];
        ADDR_IMG_SCALE: img_scale <= data_q[5:0];
        default:        ;
      endcase
    end
  end

  // The start register is never reset, because the core may be copying
  // it while a ring reset begins.
  always_ff @(posedge ring_clk) begin
    if (start_accepted) begin
      start_pass_r <= pass_type;
      start_planes_r <= planes;
      start_img_scale_r <= img_scale;
      start_shift_r <= shift_wide[5:0];
    end
  end

  // In reset the toggle returns to 0 only after the core has turned its
  // detector off. Neither reset can then fake a start.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      if (start_off_ring) begin
        start_toggle <= 1'b0;
      end
    end
    else if (start_accepted) begin
      start_toggle <= ~start_toggle;
    end
  end

  // ------------------------------------------------------------------
  // Done events and status
  // ------------------------------------------------------------------

  // The detector is off while either domain is in reset. The last-seen
  // value holds in a ring reset alone, because the core keeps its toggle
  // then, so an event that lands in it is counted at the release and only
  // then acknowledged.
  assign done_event = ~ring_reset & ~core_reset_ring & (done_toggle_ring ^ done_seen);

  // last-seen toggle and reset handshake
  always_ff @(posedge ring_clk) begin
    if (~ring_reset | core_reset_ring) begin
      done_seen <= done_toggle_ring;
    end
    done_off_q <= ring_reset | core_reset_ring;
    core_reset_ring_q <= core_reset_ring;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      done_flag <= 1'b0;
      error_flag <= 1'b0;
      done_count <= 16'd0;
      outstanding <= 2'd0;
      idle_seen <= 1'b0;
    end
    else begin
      if (done_event) begin
        done_flag <= 1'b1;
      end
      else if (clear_done) begin
        done_flag <= 1'b0;
      end

      // The error flag marks a core reset when it begins, not one that
      // was already running when the ring left its own reset.
      if (start_write & start_refused) begin
        error_flag <= 1'b1;
      end
      else if (core_reset_ring & ~core_reset_ring_q) begin
        error_flag <= 1'b1;
      end
      else if (clear_error) begin
        error_flag <= 1'b0;
      end

      // done events since ring reset
      if (done_event) begin
        done_count <= done_count + 16'd1;
      end

      // After a ring reset the count starts at zero while older passes
      // may still finish, so a done event never takes it below zero.
      if (core_reset_ring) begin
        outstanding <= 2'd0;
      end
      else if (start_accepted & ~(done_event & (outstanding != 2'd0))) begin
        outstanding <= outstanding + 2'd1;
      end
      else if (~start_accepted & done_event & (outstanding != 2'd0)) begin
        outstanding <= outstanding - 2'd1;
      end

      // core idle since ring reset
      if (~core_reset_ring & ~core_busy_ring) begin
        idle_seen <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Synchronisers into the ring domain
  // ------------------------------------------------------------------

  rtm_sync u_sync_core_reset (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_ring)
  );

  rtm_sync u_sync_core_busy (
    .clk (ring_clk),
    .d   (busy_q),
    .q   (core_busy_ring)
  );

  rtm_sync u_sync_start_ack (
    .clk (ring_clk),
    .d   (start_seen),
    .q   (start_ack_ring)
  );

  rtm_sync u_sync_start_off (
    .clk (ring_clk),
    .d   (start_off_q),
    .q   (start_off_ring)
  );

  rtm_sync u_sync_done_toggle (
    .clk (ring_clk),
    .d   (done_toggle),
    .q   (done_toggle_ring)
  );

  // ==================================================================
  // Core domain
  // ==================================================================

  // ------------------------------------------------------------------
  // Synchronisers into the core domain
  // ------------------------------------------------------------------

  rtm_sync u_sync_ring_reset (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_core)
  );

  rtm_sync u_sync_start_toggle (
    .clk (clk),
    .d   (start_toggle),
    .q   (start_toggle_core)
  );

  rtm_sync u_sync_done_ack (
    .clk (clk),
    .d   (done_seen),
    .q   (done_ack_core)
  );

  rtm_sync u_sync_done_off (
    .clk (clk),
    .d   (done_off_q),
    .q   (done_off_core)
  );

  // ------------------------------------------------------------------
  // Start receiver
  // ------------------------------------------------------------------

  assign start_event = ~core_reset & ~ring_reset_core & (start_toggle_core ^ start_seen);

  // last-seen toggle and reset handshake
  always_ff @(posedge clk) begin
    start_seen <= start_toggle_core;
    start_off_q <= core_reset | ring_reset_core;
  end

  // The start register holds still from its toggle until the copy
  // below has been acknowledged, and is sampled directly.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_valid_q <= 1'b0;
      start_pass <= 2'd0;
      start_planes <= 16'd0;
      start_img_scale <= 6'd0;
      start_image_shift <= 6'd0;
    end
    else begin
      start_valid_q <= start_event;
      if (start_event) begin
        start_pass <= start_pass_r;
        start_planes <= start_planes_r;
        start_img_scale <= start_img_scale_r;
        start_image_shift <= start_shift_r;
      end
    end
  end

  assign start_valid = start_valid_q;

  // ------------------------------------------------------------------
  // Done sender
  // ------------------------------------------------------------------

  // One event is in flight at a time. Events wait while the ring domain
  // is in reset, to be counted after it.
  assign done_send = ~ring_reset_core & (done_pending != 2'd0) & (done_toggle == done_ack_core);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_pending <= 2'd0;
      busy_q <= 1'b0;
      if (done_off_core) begin
        done_toggle <= 1'b0;
      end
    end
    else begin
      done_pending <= done_pending + 2'(done_valid) - 2'(done_send);
      // busy until the last event is acknowledged
      busy_q <= core_busy | done_valid | (done_pending != 2'd0) | (done_toggle != done_ack_core);
      if (done_send) begin
        done_toggle <= ~done_toggle;
      end
    end
  end

endmodule
