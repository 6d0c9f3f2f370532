// ------------------------------------------------------------------
// rtm_top.sv    Wave propagator top level
// ------------------------------------------------------------------

module rtm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         wf_in_valid,
  output logic         wf_in_ready,
  input  logic [255:0] wf_in_data,
  input  logic         aux_in_valid,
  output logic         aux_in_ready,
  input  logic [511:0] aux_in_data,
  input  logic         img_in_valid,
  output logic         img_in_ready,
  input  logic [511:0] img_in_data,
  input  logic         restore_in_valid,
  output logic         restore_in_ready,
  input  logic [127:0] restore_in_data,

  output logic         wf_out_valid,
  input  logic         wf_out_ready,
  output logic [255:0] wf_out_data,
  output logic         img_out_valid,
  input  logic         img_out_ready,
  output logic [255:0] img_out_data,
  output logic         save_out_valid,
  input  logic         save_out_ready,
  output logic [127:0] save_out_data,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [31:0]  ring_out_data
);

  // Chains are stitched by the flow.
  assign scan_out = 9'd0;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic core_reset;
  logic ring_reset;

  rtm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .reset    (core_reset)
  );

  rtm_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .reset    (ring_reset)
  );

  // ------------------------------------------------------------------
  // Configuration ring
  // ------------------------------------------------------------------

  logic        start_valid;
  logic [1:0]  start_pass;
  logic [15:0] start_planes;
  logic [5:0]  start_img_scale;
  logic [5:0]  start_image_shift;
  logic        done_valid;
  logic        core_busy;

  rtm_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .clk               (clk),
    .core_reset        (core_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .start_valid       (start_valid),
    .start_pass        (start_pass),
    .start_planes      (start_planes),
    .start_img_scale   (start_img_scale),
    .start_image_shift (start_image_shift),
    .done_valid        (done_valid),
    .core_busy         (core_busy)
  );

  // ------------------------------------------------------------------
  // Advance copies
  // ------------------------------------------------------------------

  // The output stage decides advance two cycles ahead. One register per
  // unit carries it half way, so that no path crosses the die twice.
  // Unit order: sequencer, input, buffers, selects N and S, feeders N
  // and S, output.
  logic          advance_early;
  logic [7:0]    advance_next;
  logic [7:0]    advance_reset;

  for (genvar u = 0; u < 8; u++) begin : g_advance
    (* keep *)
    always_ff @(posedge clk) begin
      advance_reset[u] <= core_reset;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (advance_reset[u]) begin
        advance_next[u] <= 1'b0;
      end
      else begin
        advance_next[u] <= advance_early;
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  logic          fill_next;
  logic          wf_in_accept;
  logic          wf_in_allow;
  logic          wf_valid;
  logic          wf_pop;
  logic [255:0]  wf_data;
  logic [9:0]    write_load;
  logic [2:0]    write_sram;
  logic [7:0]    write_address;
  logic          write_done;
  logic          aux_valid;
  logic          aux_behind;
  logic          img_valid;
  logic          img_behind;
  logic          issue_run_next;
  logic          issue_receiver_next;
  logic [5:0]    issue_img_scale;
  logic [29:0]   issue_read;
  logic [29:0]   issue_center;
  logic [7:0]    issue_address_y;
  logic [23:0]   issue_address_center;
  logic [79:0]   select_y_buffer;
  logic [2:0]    select_y_sram;
  logic [9:0]    select_center_buffer;
  logic [2:0]    select_center_row;
  logic [2:0]    select_above_row;
  logic [2:0]    select_below_row;
  logic [1:0]    read_pass;
  logic          slot_valid;
  logic [1:0]    slot_pass;
  logic [5:0]    slot_column;
  logic [5:0]    slot_image_shift;
  logic          word_slot;
  logic [1:0]    word_pass;
  logic [3:0]    word_row;
  logic [5:0]    word_column;
  logic          word_last;
  logic [5:0]    word_img_scale;
  logic          save_sent;
  logic          restore_staged;
  logic          restore_accept;
  logic          restore_open;
  logic          restore_closing;
  logic          restore_closing_next;
  logic          restore_port_valid;
  logic          restore_port_ready;
  logic [127:0]  restore_port_data;
  logic          restore_staging_valid;
  logic          restore_staging_ready;
  logic [127:0]  restore_staging_data;
  logic [1:0]    save_push_count;
  logic          save_push_last;
  logic          save_push_slot;
  logic          wf_last_out;
  logic          wf_last_slot;
  logic          img_last_out;
  logic          img_last_slot;

  rtm_sequencer u_sequencer (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .start_valid          (start_valid),
    .start_pass           (start_pass),
    .start_planes         (start_planes),
    .start_img_scale      (start_img_scale),
    .start_image_shift    (start_image_shift),
    .done_valid           (done_valid),
    .core_busy            (core_busy),
    .advance_next         (advance_next[0]),
    .fill_next            (fill_next),
    .wf_in_accept         (wf_in_accept),
    .wf_in_allow          (wf_in_allow),
    .wf_valid             (wf_valid),
    .wf_pop               (wf_pop),
    .write_load           (write_load),
    .write_sram           (write_sram),
    .write_address        (write_address),
    .write_done           (write_done),
    .aux_valid            (aux_valid),
    .aux_behind           (aux_behind),
    .img_valid            (img_valid),
    .img_behind           (img_behind),
    .issue_run_next       (issue_run_next),
    .issue_receiver_next  (issue_receiver_next),
    .issue_img_scale      (issue_img_scale),
    .issue_read           (issue_read),
    .issue_center         (issue_center),
    .issue_address_y      (issue_address_y),
    .issue_address_center (issue_address_center),
    .select_y_buffer      (select_y_buffer),
    .select_y_sram        (select_y_sram),
    .select_center_buffer (select_center_buffer),
    .select_center_row    (select_center_row),
    .select_above_row     (select_above_row),
    .select_below_row     (select_below_row),
    .read_pass            (read_pass),
    .slot_valid           (slot_valid),
    .slot_pass            (slot_pass),
    .slot_column          (slot_column),
    .slot_image_shift     (slot_image_shift),
    .word_slot            (word_slot),
    .word_pass            (word_pass),
    .word_row             (word_row),
    .word_column          (word_column),
    .word_last            (word_last),
    .word_img_scale       (word_img_scale),
    .save_sent            (save_sent),
    .restore_staged       (restore_staged),
    .restore_accept       (restore_accept),
    .restore_open         (restore_open),
    .restore_closing      (restore_closing),
    .restore_closing_next (restore_closing_next),
    .save_push_count      (save_push_count),
    .save_push_last       (save_push_last),
    .save_push_slot       (save_push_slot),
    .wf_last_out          (wf_last_out),
    .wf_last_slot         (wf_last_slot),
    .img_last_out         (img_last_out),
    .img_last_slot        (img_last_slot)
  );

  // ------------------------------------------------------------------
  // Input stage
  // ------------------------------------------------------------------

  logic [511:0] slot_aux;
  logic [255:0] slot_source;
  logic [255:0] slot_image;

  rtm_input_stage u_input (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .advance_next        (advance_next[1]),
    .fill_next           (fill_next),
    .wf_in_valid         (wf_in_valid),
    .wf_in_ready         (wf_in_ready),
    .wf_in_data          (wf_in_data),
    .aux_in_valid        (aux_in_valid),
    .aux_in_ready        (aux_in_ready),
    .aux_in_data         (aux_in_data),
    .img_in_valid        (img_in_valid),
    .img_in_ready        (img_in_ready),
    .img_in_data         (img_in_data),
    .wf_in_allow         (wf_in_allow),
    .wf_in_accept        (wf_in_accept),
    .wf_valid            (wf_valid),
    .wf_pop              (wf_pop),
    .wf_data             (wf_data),
    .aux_valid           (aux_valid),
    .aux_behind          (aux_behind),
    .img_valid           (img_valid),
    .img_behind          (img_behind),
    .issue_run_next      (issue_run_next),
    .issue_receiver_next (issue_receiver_next),
    .issue_img_scale     (issue_img_scale),
    .slot_aux            (slot_aux),
    .slot_source         (slot_source),
    .slot_image          (slot_image)
  );

  // ------------------------------------------------------------------
  // Plane buffers
  // ------------------------------------------------------------------

  logic [7679:0] read_data;

  rtm_plane_buffers u_buffers (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .advance_next         (advance_next[2]),
    .fill_next            (fill_next),
    .issue_read           (issue_read),
    .issue_center         (issue_center),
    .issue_address_y      (issue_address_y),
    .issue_address_center (issue_address_center),
    .write_load           (write_load),
    .write_data           (wf_data),
    .write_sram           (write_sram),
    .write_address        (write_address),
    .write_done           (write_done),
    .read_data            (read_data)
  );

  // ------------------------------------------------------------------
  // Role selects and feeders
  // ------------------------------------------------------------------

  logic [1023:0] north_y_roles;
  logic [127:0]  north_center_role;
  logic [127:0]  north_cross_role;
  logic [127:0]  north_column;
  logic [127:0]  north_cross;
  logic [3:0]    north_advance;
  logic [3:0]    north_valid;
  logic [7:0]    north_pass;
  logic [23:0]   north_image_shift;
  logic [127:0]  north_center;
  logic [1023:0] north_x;
  logic [1023:0] north_y;
  logic [1023:0] north_z;
  logic [127:0]  north_prev;
  logic [63:0]   north_vel;
  logic [63:0]   north_taper;
  logic [127:0]  north_source;
  logic [127:0]  north_image;

  logic [1023:0] south_y_roles;
  logic [127:0]  south_center_role;
  logic [127:0]  south_cross_role;
  logic [127:0]  south_column;
  logic [127:0]  south_cross;
  logic [3:0]    south_advance;
  logic [3:0]    south_valid;
  logic [7:0]    south_pass;
  logic [23:0]   south_image_shift;
  logic [127:0]  south_center;
  logic [1023:0] south_x;
  logic [1023:0] south_y;
  logic [1023:0] south_z;
  logic [127:0]  south_prev;
  logic [63:0]   south_vel;
  logic [63:0]   south_taper;
  logic [127:0]  south_source;
  logic [127:0]  south_image;

  rtm_role_select #(.HALF(0)) u_select_north (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .advance_next         (advance_next[3]),
    .fill_next            (fill_next),
    .read_data            (read_data),
    .select_y_buffer      (select_y_buffer),
    .select_y_sram        (select_y_sram),
    .select_center_buffer (select_center_buffer),
    .select_center_row    (select_center_row),
    .select_above_row     (select_above_row),
    .select_below_row     (select_below_row),
    .y_roles              (north_y_roles),
    .center               (north_center_role),
    .cross_row            (north_cross_role)
  );

  rtm_role_select #(.HALF(1)) u_select_south (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .advance_next         (advance_next[4]),
    .fill_next            (fill_next),
    .read_data            (read_data),
    .select_y_buffer      (select_y_buffer),
    .select_y_sram        (select_y_sram),
    .select_center_buffer (select_center_buffer),
    .select_center_row    (select_center_row),
    .select_above_row     (select_above_row),
    .select_below_row     (select_below_row),
    .y_roles              (south_y_roles),
    .center               (south_center_role),
    .cross_row            (south_cross_role)
  );

  rtm_feeder #(.HALF(0)) u_feeder_north (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .advance_next     (advance_next[5]),
    .fill_next        (fill_next),
    .y_roles          (north_y_roles),
    .center           (north_center_role),
    .cross_row        (north_cross_role),
    .column_out       (north_column),
    .column_in        (south_column),
    .cross_out        (north_cross),
    .cross_in         (south_cross),
    .read_pass        (read_pass),
    .slot_valid       (slot_valid),
    .slot_pass        (slot_pass),
    .slot_column      (slot_column),
    .slot_image_shift (slot_image_shift),
    .slot_aux         (slot_aux[255:0]),
    .slot_source      (slot_source[127:0]),
    .slot_image       (slot_image[127:0]),
    .tile_advance     (north_advance),
    .op_valid         (north_valid),
    .op_pass          (north_pass),
    .cfg_image_shift  (north_image_shift),
    .op_center        (north_center),
    .op_x             (north_x),
    .op_y             (north_y),
    .op_z             (north_z),
    .op_prev          (north_prev),
    .op_vel           (north_vel),
    .op_taper         (north_taper),
    .op_source        (north_source),
    .op_image         (north_image)
  );

  rtm_feeder #(.HALF(1)) u_feeder_south (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .advance_next     (advance_next[6]),
    .fill_next        (fill_next),
    .y_roles          (south_y_roles),
    .center           (south_center_role),
    .cross_row        (south_cross_role),
    .column_out       (south_column),
    .column_in        (north_column),
    .cross_out        (south_cross),
    .cross_in         (north_cross),
    .read_pass        (read_pass),
    .slot_valid       (slot_valid),
    .slot_pass        (slot_pass),
    .slot_column      (slot_column),
    .slot_image_shift (slot_image_shift),
    .slot_aux         (slot_aux[511:256]),
    .slot_source      (slot_source[255:128]),
    .slot_image       (slot_image[255:128]),
    .tile_advance     (south_advance),
    .op_valid         (south_valid),
    .op_pass          (south_pass),
    .cfg_image_shift  (south_image_shift),
    .op_center        (south_center),
    .op_x             (south_x),
    .op_y             (south_y),
    .op_z             (south_z),
    .op_prev          (south_prev),
    .op_vel           (south_vel),
    .op_taper         (south_taper),
    .op_source        (south_source),
    .op_image         (south_image)
  );

  // ------------------------------------------------------------------
  // Tiles
  // ------------------------------------------------------------------

  logic [7:0]   tile_reset_mid;
  logic [7:0]   tile_reset;
  logic [7:0]   tile_rst_n;
  logic [7:0]   res_valid;
  logic [255:0] res_wave;
  logic [255:0] res_image;

  // Two reset registers for each tile, one half way and one beside the
  // tile, kept apart so that synthesis does not merge them into a net
  // across the die. The inversion follows the last register, so no
  // shared gate pulls the copies together. Tiles enter and leave reset
  // two cycles after the core reset, long before the first word.
  for (genvar t = 0; t < 8; t++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge clk) begin
      tile_reset_mid[t] <= core_reset;
      tile_reset[t] <= tile_reset_mid[t];
    end

    assign tile_rst_n[t] = ~tile_reset[t];
  end

  rtm_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .advance         (north_advance[0]),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (),
    .cfg_image_shift (north_image_shift[5:0]),
    .op_valid        (north_valid[0]),
    .op_pass         (north_pass[1:0]),
    .op_center       (north_center[31:0]),
    .op_x            (north_x[255:0]),
    .op_y            (north_y[255:0]),
    .op_z            (north_z[255:0]),
    .op_prev         (north_prev[31:0]),
    .op_vel          (north_vel[15:0]),
    .op_taper        (north_taper[15:0]),
    .op_source       (north_source[31:0]),
    .op_image        (north_image[31:0]),
    .res_valid       (res_valid[0]),
    .res_wave        (res_wave[31:0]),
    .res_image       (res_image[31:0])
  );

  rtm_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .advance         (north_advance[1]),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (),
    .cfg_image_shift (north_image_shift[11:6]),
    .op_valid        (north_valid[1]),
    .op_pass         (north_pass[3:2]),
    .op_center       (north_center[63:32]),
    .op_x            (north_x[511:256]),
    .op_y            (north_y[511:256]),
    .op_z            (north_z[511:256]),
    .op_prev         (north_prev[63:32]),
    .op_vel          (north_vel[31:16]),
    .op_taper        (north_taper[31:16]),
    .op_source       (north_source[63:32]),
    .op_image        (north_image[63:32]),
    .res_valid       (res_valid[1]),
    .res_wave        (res_wave[63:32]),
    .res_image       (res_image[63:32])
  );

  rtm_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .advance         (north_advance[2]),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (),
    .cfg_image_shift (north_image_shift[17:12]),
    .op_valid        (north_valid[2]),
    .op_pass         (north_pass[5:4]),
    .op_center       (north_center[95:64]),
    .op_x            (north_x[767:512]),
    .op_y            (north_y[767:512]),
    .op_z            (north_z[767:512]),
    .op_prev         (north_prev[95:64]),
    .op_vel          (north_vel[47:32]),
    .op_taper        (north_taper[47:32]),
    .op_source       (north_source[95:64]),
    .op_image        (north_image[95:64]),
    .res_valid       (res_valid[2]),
    .res_wave        (res_wave[95:64]),
    .res_image       (res_image[95:64])
  );

  rtm_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .advance         (north_advance[3]),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (),
    .cfg_image_shift (north_image_shift[23:18]),
    .op_valid        (north_valid[3]),
    .op_pass         (north_pass[7:6]),
    .op_center       (north_center[127:96]),
    .op_x            (north_x[1023:768]),
    .op_y            (north_y[1023:768]),
    .op_z            (north_z[1023:768]),
    .op_prev         (north_prev[127:96]),
    .op_vel          (north_vel[63:48]),
    .op_taper        (north_taper[63:48]),
    .op_source       (north_source[127:96]),
    .op_image        (north_image[127:96]),
    .res_valid       (res_valid[3]),
    .res_wave        (res_wave[127:96]),
    .res_image       (res_image[127:96])
  );

  rtm_tile u_tile4 (
    .clk             (clk),
    .rst_n           (tile_rst_n[4]),
    .advance         (south_advance[0]),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (),
    .cfg_image_shift (south_image_shift[5:0]),
    .op_valid        (south_valid[0]),
    .op_pass         (south_pass[1:0]),
    .op_center       (south_center[31:0]),
    .op_x            (south_x[255:0]),
    .op_y            (south_y[255:0]),
    .op_z            (south_z[255:0]),
    .op_prev         (south_prev[31:0]),
    .op_vel          (south_vel[15:0]),
    .op_taper        (south_taper[15:0]),
    .op_source       (south_source[31:0]),
    .op_image        (south_image[31:0]),
    .res_valid       (res_valid[4]),
    .res_wave        (res_wave[159:128]),
    .res_image       (res_image[159:128])
  );

  rtm_tile u_tile5 (
    .clk             (clk),
    .rst_n           (tile_rst_n[5]),
    .advance         (south_advance[1]),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (),
    .cfg_image_shift (south_image_shift[11:6]),
    .op_valid        (south_valid[1]),
    .op_pass         (south_pass[3:2]),
    .op_center       (south_center[63:32]),
    .op_x            (south_x[511:256]),
    .op_y            (south_y[511:256]),
    .op_z            (south_z[511:256]),
    .op_prev         (south_prev[63:32]),
    .op_vel          (south_vel[31:16]),
    .op_taper        (south_taper[31:16]),
    .op_source       (south_source[63:32]),
    .op_image        (south_image[63:32]),
    .res_valid       (res_valid[5]),
    .res_wave        (res_wave[191:160]),
    .res_image       (res_image[191:160])
  );

  rtm_tile u_tile6 (
    .clk             (clk),
    .rst_n           (tile_rst_n[6]),
    .advance         (south_advance[2]),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (),
    .cfg_image_shift (south_image_shift[17:12]),
    .op_valid        (south_valid[2]),
    .op_pass         (south_pass[5:4]),
    .op_center       (south_center[95:64]),
    .op_x            (south_x[767:512]),
    .op_y            (south_y[767:512]),
    .op_z            (south_z[767:512]),
    .op_prev         (south_prev[95:64]),
    .op_vel          (south_vel[47:32]),
    .op_taper        (south_taper[47:32]),
    .op_source       (south_source[95:64]),
    .op_image        (south_image[95:64]),
    .res_valid       (res_valid[6]),
    .res_wave        (res_wave[223:192]),
    .res_image       (res_image[223:192])
  );

  rtm_tile u_tile7 (
    .clk             (clk),
    .rst_n           (tile_rst_n[7]),
    .advance         (south_advance[3]),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (),
    .cfg_image_shift (south_image_shift[23:18]),
    .op_valid        (south_valid[3]),
    .op_pass         (south_pass[7:6]),
    .op_center       (south_center[127:96]),
    .op_x            (south_x[1023:768]),
    .op_y            (south_y[1023:768]),
    .op_z            (south_z[1023:768]),
    .op_prev         (south_prev[127:96]),
    .op_vel          (south_vel[63:48]),
    .op_taper        (south_taper[63:48]),
    .op_source       (south_source[127:96]),
    .op_image        (south_image[127:96]),
    .res_valid       (res_valid[7]),
    .res_wave        (res_wave[255:224]),
    .res_image       (res_image[255:224])
  );

  // ------------------------------------------------------------------
  // Output stage
  // ------------------------------------------------------------------

  logic         save_push0;
  logic [127:0] save_beat0;
  logic         save_push1;
  logic [127:0] save_beat1;
  logic         pop_request;
  logic [1:0]   pop_count;
  logic         pop_hold;
  logic [127:0] pop_beat0;
  logic [127:0] pop_beat1;

  rtm_output_stage u_output (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .advance_early   (advance_early),
    .advance_next    (advance_next[7]),
    .fill_next       (fill_next),
    .slot_valid      (slot_valid),
    .word_slot       (word_slot),
    .word_pass       (word_pass),
    .word_row        (word_row),
    .word_column     (word_column),
    .word_last       (word_last),
    .word_img_scale  (word_img_scale),
    .res_valid       (res_valid),
    .res_wave        (res_wave),
    .res_image       (res_image),
    .save_push0      (save_push0),
    .save_beat0      (save_beat0),
    .save_push1      (save_push1),
    .save_beat1      (save_beat1),
    .pop_request     (pop_request),
    .pop_count       (pop_count),
    .pop_hold        (pop_hold),
    .pop_beat0       (pop_beat0),
    .pop_beat1       (pop_beat1),
    .wf_out_valid    (wf_out_valid),
    .wf_out_ready    (wf_out_ready),
    .wf_out_data     (wf_out_data),
    .img_out_valid   (img_out_valid),
    .img_out_ready   (img_out_ready),
    .img_out_data    (img_out_data),
    .save_push_count (save_push_count),
    .save_push_last  (save_push_last),
    .save_push_slot  (save_push_slot),
    .wf_last_out     (wf_last_out),
    .wf_last_slot    (wf_last_slot),
    .img_last_out    (img_last_out),
    .img_last_slot   (img_last_slot)
  );

  // ------------------------------------------------------------------
  // Boundary staging
  // ------------------------------------------------------------------

  // Restore enters on the west edge and crosses the die to the strip
  // staging through a second skid.
  rtm_restore_port u_restore_port (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .restore_open         (restore_open),
    .restore_closing      (restore_closing),
    .restore_closing_next (restore_closing_next),
    .restore_accept       (restore_accept),
    .restore_in_valid     (restore_in_valid),
    .restore_in_ready     (restore_in_ready),
    .restore_in_data      (restore_in_data),
    .out_valid            (restore_port_valid),
    .out_ready            (restore_port_ready),
    .out_data             (restore_port_data)
  );

  rtm_skid #(
    .WIDTH (128)
  ) u_restore_skid (
    .clk       (clk),
    .reset     (core_reset),
    .in_open   (1'b1),
    .in_valid  (restore_port_valid),
    .in_ready  (restore_port_ready),
    .in_data   (restore_port_data),
    .out_valid (restore_staging_valid),
    .out_ready (restore_staging_ready),
    .out_data  (restore_staging_data),
    .scan_en   (scan_en)
  );

  rtm_strip_stage u_strip (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .save_push0       (save_push0),
    .save_beat0       (save_beat0),
    .save_push1       (save_push1),
    .save_beat1       (save_beat1),
    .save_out_valid   (save_out_valid),
    .save_out_ready   (save_out_ready),
    .save_out_data    (save_out_data),
    .save_sent        (save_sent),
    .restore_in_valid (restore_staging_valid),
    .restore_in_ready (restore_staging_ready),
    .restore_in_data  (restore_staging_data),
    .restore_staged   (restore_staged),
    .pop_request      (pop_request),
    .pop_count        (pop_count),
    .pop_hold         (pop_hold),
    .pop_beat0        (pop_beat0),
    .pop_beat1        (pop_beat1)
  );

endmodule
