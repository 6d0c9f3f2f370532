// ------------------------------------------------------------------
// rtm_sequencer.sv    Pass queue, stream pointers and issue control
// ------------------------------------------------------------------

module rtm_sequencer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // starts and done events
  input  logic         start_valid,
  input  logic [1:0]   start_pass,
  input  logic [15:0]  start_planes,
  input  logic [5:0]   start_img_scale,
  input  logic [5:0]   start_image_shift,
  output logic         done_valid,
  output logic         core_busy,

  // flow control
  input  logic         advance_next,
  output logic         fill_next,

  // wavefield acceptance and write
  input  logic         wf_in_accept,
  output logic         wf_in_allow,
  input  logic         wf_valid,
  output logic         wf_pop,
  output logic [9:0]   write_load,
  output logic [2:0]   write_sram,
  output logic [7:0]   write_address,
  input  logic         write_done,

  // issue
  input  logic         aux_valid,
  input  logic         aux_behind,
  input  logic         img_valid,
  input  logic         img_behind,
  output logic         issue_run_next,
  output logic         issue_receiver_next,
  output logic [5:0]   issue_img_scale,
  output logic [29:0]  issue_read,
  output logic [29:0]  issue_center,
  output logic [7:0]   issue_address_y,
  output logic [23:0]  issue_address_center,

  // role selects of the slot in the SRAM read stage
  output logic [79:0]  select_y_buffer,
  output logic [2:0]   select_y_sram,
  output logic [9:0]   select_center_buffer,
  output logic [2:0]   select_center_row,
  output logic [2:0]   select_above_row,
  output logic [2:0]   select_below_row,

  // pass of the slot in the SRAM read stage
  output logic [1:0]   read_pass,

  // slot in the SRAM data stage, next to enter the role registers
  output logic         slot_valid,
  output logic [1:0]   slot_pass,
  output logic [5:0]   slot_column,
  output logic [5:0]   slot_image_shift,

  // word in the role registers
  output logic         word_slot,
  output logic [1:0]   word_pass,
  output logic [3:0]   word_row,
  output logic [5:0]   word_column,
  output logic         word_last,
  output logic [5:0]   word_img_scale,

  // boundary staging
  input  logic         save_sent,
  input  logic         restore_staged,
  input  logic         restore_accept,
  output logic         restore_open,
  output logic         restore_closing,
  output logic         restore_closing_next,

  // output stage events, registered there
  input  logic [1:0]   save_push_count,
  input  logic         save_push_last,
  input  logic         save_push_slot,
  input  logic         wf_last_out,
  input  logic         wf_last_slot,
  input  logic         img_last_out,
  input  logic         img_last_slot
);

  localparam logic [1:0] PASS_FORWARD  = 2'd0;
  localparam logic [1:0] PASS_REBUILD  = 2'd1;
  localparam logic [1:0] PASS_RECEIVER = 2'd2;

  // ------------------------------------------------------------------
  // Functions
  // ------------------------------------------------------------------

  function automatic logic [9:0] rotate_up(input logic [9:0] value, input int step);
    logic [19:0] twice;
    twice = {value, value} << step;
    return twice[19:10];
  endfunction

  function automatic logic [9:0] rotate_down(input logic [9:0] value, input int step);
    logic [19:0] twice;
    twice = {value, value} >> step;
    return twice[9:0];
  endfunction

  function automatic logic [2:0] one_hot3(input logic [1:0] index);
    return 3'b001 << index;
  endfunction

  // Staging room for a word of the pass, with more beats reserved in
  // this cycle, from flags of the save and restore counts.
  function automatic logic staging_room(input logic [1:0] pass, input logic [1:0] beats, input logic [1:0] reserved,
                                        input logic [4:1] save_room, input logic [4:1] restore_room);
    logic [2:0] total;
    total = 3'(beats) + 3'(reserved);
    if (beats == 2'd0) begin
      return 1'b1;
    end
    if (pass == PASS_FORWARD) begin
      return save_room[total];
    end
    if (pass == PASS_REBUILD) begin
      return restore_room[total];
    end
    return 1'b1;
  endfunction

  function automatic logic [1:0] strip_beats(input logic [3:0] row, input logic [5:0] column);
    if ((column[5:2] == 4'h0) || (column[5:2] == 4'hF)) begin
      return 2'd2;
    end
    if ((row == 4'd0) || (row == 4'd11)) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [1:0] beats_after(input logic [3:0] row, input logic [5:0] column);
    logic [3:0] row_after;
    row_after = row;
    if (column == 6'd63) begin
      row_after = (row == 4'd11) ? 4'd0 : row + 4'd1;
    end
    return strip_beats(row_after, column + 6'd1);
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
  // Pass slots
  // ------------------------------------------------------------------

  logic [1:0]        pass_valid;
  logic [1:0][1:0]   pass_type;
  logic [1:0][15:0]  pass_last_plane;
  logic [1:0][5:1]   pass_after;
  logic [1:0]        pass_single;
  logic [1:0]        pass_small;
  logic [1:0][5:0]   pass_img_scale;
  logic [1:0][5:0]   pass_image_shift;
  logic              head;
  logic              tail;

  // progress of each slot
  logic [1:0]        accept_done;
  logic [1:0]        write_complete;
  logic [1:0]        issue_done;
  logic [1:0]        restore_done;
  logic [1:0]        wf_out_done;
  logic [1:0]        img_out_done;
  logic [1:0]        mark_valid;
  logic [1:0][10:0]  mark;
  logic [1:0]        save_done;

  logic              head_finished;
  logic              sent;
  logic [10:0]       pushed_count;
  logic [10:0]       sent_count;

  logic [1:0] pass_load;

  assign tail = pass_valid[head] ? ~head : head;

  // Copy of the start register, one gate per slot. pass_after[k] marks
  // a pass of more than k planes.
  for (genvar s = 0; s < 2; s++) begin : g_pass
    logic        pass_clk;
    logic [1:0]  copy_type;
    logic [15:0] copy_last_plane;
    logic [5:1]  copy_after;
    logic        copy_small;
    logic [5:0]  copy_img_scale;
    logic [5:0]  copy_image_shift;

    rtm_clock_gate u_pass_gate (
      .clk       (clk),
      .enable    (pass_load[s]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
      copy_type <= start_pass;
      copy_last_plane <= start_planes - 16'd1;
      for (int k = 1; k <= 5; k++) begin
        copy_after[k] <= (start_planes > 16'(k));
      end
      copy_small <= (start_planes < 16'd5);
      copy_img_scale <= start_img_scale;
      copy_image_shift <= start_image_shift;
    end

    assign pass_type[s] = copy_type;
    assign pass_last_plane[s] = copy_last_plane;
    assign pass_after[s] = copy_after;
    assign pass_single[s] = ~copy_after[1];
    assign pass_small[s] = copy_small;
    assign pass_img_scale[s] = copy_img_scale;
    assign pass_image_shift[s] = copy_image_shift;
  end

  logic       accept_finish;
  logic       accept_slot;
  logic       write_finish;
  logic       write_finish_slot;
  logic       issue_finish;
  logic       issue_slot;
  logic       restore_finish;
  logic       restore_slot;

  assign pass_load = start_valid ? (tail ? 2'b10 : 2'b01) : 2'b00;

  // A start clears every progress flag of its slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 2'b00;
      head <= 1'b0;
      accept_done <= 2'b00;
      write_complete <= 2'b00;
      issue_done <= 2'b00;
      restore_done <= 2'b00;
      wf_out_done <= 2'b00;
      img_out_done <= 2'b00;
      mark_valid <= 2'b00;
      save_done <= 2'b00;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        if (pass_load[s]) begin
          pass_valid[s] <= 1'b1;
          accept_done[s] <= 1'b0;
          write_complete[s] <= 1'b0;
          issue_done[s] <= 1'b0;
          restore_done[s] <= 1'b0;
          wf_out_done[s] <= 1'b0;
          img_out_done[s] <= 1'b0;
          mark_valid[s] <= 1'b0;
          save_done[s] <= 1'b0;
        end
        else if (mark_valid[s] & (sent_count == mark[s])) begin
          save_done[s] <= 1'b1;
        end
      end
      if (head_finished) begin
        pass_valid[head] <= 1'b0;
        head <= ~head;
      end
      if (accept_finish) begin
        accept_done[accept_slot] <= 1'b1;
      end
      if (write_finish) begin
        write_complete[write_finish_slot] <= 1'b1;
      end
      if (issue_finish) begin
        issue_done[issue_slot] <= 1'b1;
      end
      if (restore_finish) begin
        restore_done[restore_slot] <= 1'b1;
      end
      if (wf_last_out) begin
        wf_out_done[wf_last_slot] <= 1'b1;
      end
      if (img_last_out) begin
        img_out_done[img_last_slot] <= 1'b1;
      end
      if (save_push_last) begin
        mark_valid[save_push_slot] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Done events, in pass order
  // ------------------------------------------------------------------

  // Beats are counted modulo 2048. A mark holds the pushed count after
  // the last beat of its pass, and save_done stays set from the cycle
  // in which the sent count reaches it, since the count moves on with
  // the beats of the next pass.
  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= 1'b0;
      pushed_count <= '0;
      sent_count <= '0;
    end
    else begin
      sent <= save_sent;
      pushed_count <= pushed_count + 11'(save_push_count);
      sent_count <= sent_count + 11'(sent);
    end
  end

  always_ff @(posedge clk) begin
    if (save_push_last) begin
      mark[save_push_slot] <= pushed_count + 11'(save_push_count);
    end
  end

  always_comb begin
    head_finished = pass_valid[head] & wf_out_done[head];
    if (pass_type[head] == PASS_RECEIVER) begin
      head_finished = head_finished & img_out_done[head];
    end
    if (pass_type[head] == PASS_FORWARD) begin
      head_finished = head_finished & save_done[head];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end
    else begin
      done_valid <= head_finished;
    end
  end

  assign core_busy = (|pass_valid) | done_valid;

  // ------------------------------------------------------------------
  // Wavefield acceptance
  // ------------------------------------------------------------------

  // wf_in takes exactly the words of the started passes, counted as
  // words of a plane and planes left. A pass that is already queued at
  // the last word of the one before is taken on without a gap. With
  // every source valid the write leads issue by 49 rows and five words
  // (priming starts a cycle after the pass is ready), one word more
  // than the continue test at word (11, 60) needs, so two lost write
  // cycles cost a priming.
  logic        accept_active;
  logic [9:0]  accept_word;
  logic [15:0] accept_planes;
  logic        accept_final;
  logic        accept_last;
  logic        accept_begin;
  logic        accept_chain;
  logic        accept_next;
  logic        accept_load;
  logic        accept_take;

  // The counters follow the port a cycle late, from accept_counted, so
  // the handshake meets only the test for the last word, which allows
  // for the word still being counted.
  logic        accept_counted;
  logic [9:0]  accept_word_following;
  logic [15:0] accept_planes_following;
  logic        accept_final_following;

  assign accept_last = accept_final & (accept_counted ? (accept_word == 10'd766) : (accept_word == 10'd767));
  assign accept_take = accept_active & wf_in_accept;
  assign accept_next = accept_slot ^ accept_active;
  assign accept_begin = ~accept_active & pass_valid[accept_slot] & ~accept_done[accept_slot];
  assign accept_finish = accept_take & accept_last;
  assign accept_chain = accept_finish & pass_valid[accept_next] & ~accept_done[accept_next];
  assign accept_load = accept_begin | accept_chain;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_active <= 1'b0;
      accept_slot <= 1'b0;
      accept_counted <= 1'b0;
      wf_in_allow <= 1'b0;
    end
    else begin
      accept_counted <= accept_take;
      if (accept_begin) begin
        accept_active <= 1'b1;
      end
      if (accept_finish) begin
        accept_active <= accept_chain;
        accept_slot <= ~accept_slot;
      end
      wf_in_allow <= accept_load | (accept_active & ~accept_finish);
    end
  end

  // After the last word of a pass the counters load the next one, which
  // accept_slot already names.
  always_comb begin
    accept_word_following = accept_word + 10'd1;
    accept_planes_following = accept_planes;
    accept_final_following = accept_final;
    if (accept_word == 10'd767) begin
      accept_word_following = 10'd0;
      accept_planes_following = accept_planes - 16'd1;
      accept_final_following = (accept_planes == 16'd1);
    end
    if ((accept_word == 10'd767) & accept_final) begin
      accept_planes_following = pass_last_plane[accept_slot];
      accept_final_following = pass_single[accept_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (accept_begin) begin
      accept_word <= 10'd0;
      accept_planes <= pass_last_plane[accept_slot];
      accept_final <= pass_single[accept_slot];
    end
    else if (accept_counted) begin
      accept_word <= accept_word_following;
      accept_planes <= accept_planes_following;
      accept_final <= accept_final_following;
    end
  end

  // ------------------------------------------------------------------
  // Restore acceptance
  // ------------------------------------------------------------------

  // Beats are taken for the oldest unfinished rebuild, and never past
  // a forward pass in the queue, counted as beats of a plane and planes
  // left, a cycle late like the words.
  logic        restore_active;
  logic [8:0]  restore_beat;
  logic [15:0] restore_planes;
  logic        restore_final;
  logic        restore_last;
  logic        restore_head;
  logic        restore_second;
  logic        restore_begin;
  logic        restore_from;
  logic        restore_take;
  logic        restore_counted;
  logic [8:0]  restore_beat_following;
  logic [15:0] restore_planes_following;
  logic        restore_final_following;

  assign restore_head = pass_valid[head] & (pass_type[head] == PASS_REBUILD) & ~restore_done[head];
  assign restore_second = pass_valid[~head] & (pass_type[~head] == PASS_REBUILD) & ~restore_done[~head]
                        & ~(pass_valid[head] & (pass_type[head] == PASS_FORWARD)) & ~restore_head;
  assign restore_begin = ~restore_active & (restore_head | restore_second);
  assign restore_from = restore_head ? head : ~head;
  assign restore_last = restore_final & (restore_counted ? (restore_beat == 9'd302) : (restore_beat == 9'd303));
  assign restore_take = restore_active & restore_accept;
  assign restore_finish = restore_take & restore_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      restore_active <= 1'b0;
      restore_slot <= 1'b0;
      restore_counted <= 1'b0;
    end
    else begin
      restore_counted <= restore_take;
      if (restore_begin) begin
        restore_active <= 1'b1;
        restore_slot <= restore_from;
      end
      if (restore_finish) begin
        restore_active <= 1'b0;
      end
    end
  end

  always_comb begin
    restore_beat_following = restore_beat + 9'd1;
    restore_planes_following = restore_planes;
    restore_final_following = restore_final;
    if (restore_beat == 9'd303) begin
      restore_beat_following = 9'd0;
      restore_planes_following = restore_planes - 16'd1;
      restore_final_following = (restore_planes == 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (restore_begin) begin
      restore_beat <= 9'd0;
      restore_planes <= pass_last_plane[restore_from];
      restore_final <= pass_single[restore_from];
    end
    else if (restore_counted) begin
      restore_beat <= restore_beat_following;
      restore_planes <= restore_planes_following;
      restore_final <= restore_final_following;
    end
  end

  // The port closes itself when the last beat is taken, so the port's
  // valid stays off the path to the sequencer. Its takes arrive here a
  // cycle late, so it also gets the flag of the beat after the next.
  assign restore_open = restore_active;
  assign restore_closing = restore_last;
  assign restore_closing_next = restore_final & (restore_counted ? (restore_beat == 9'd301) : (restore_beat == 9'd302));

  // ------------------------------------------------------------------
  // Write pointer
  // ------------------------------------------------------------------

  logic        write_slot;
  logic        write_active;
  logic        write_pending;
  logic [15:0] write_planes_left;
  logic        write_final;
  logic [3:0]  write_row;
  logic [1:0]  write_row_div;
  logic [1:0]  write_row_mod;
  logic [5:0]  write_column;
  logic [9:0]  write_plane_buffer;
  logic [3:0]  buffers_used;
  logic        write_first;
  logic        write_room;
  logic        write_row_end;
  logic        write_plane_end;
  logic        write_pass_end;
  logic        pending_row_end;
  logic        pending_pass_end;
  logic        pending_slot;
  logic [29:0] write_target;
  logic [29:0] held_issue;
  logic [29:0] held_data;
  logic        write_now;

  // write_final marks the last plane of the pass being written. Its
  // first word loads it from the pass, which can end no plane.
  //
  // The pending write goes ahead when neither front-end stage holds a
  // read of its SRAM. The read sets of the stages are kept here as the
  // buffers keep them, so that the decision needs no wire from every
  // buffer. The buffers make the same decision at the SRAM pins.
  assign write_first = (write_row == 4'd0) & (write_column == 6'd0);
  assign write_row_end = (write_column == 6'd63);
  assign write_plane_end = write_row_end & (write_row == 4'd11);
  assign write_pass_end = write_plane_end & write_final;
  assign write_now = |(write_target & ~(held_issue | held_data));
  assign wf_pop = wf_valid & (~write_pending | write_now) & write_room;
  assign write_load = wf_pop ? write_plane_buffer : 10'd0;
  assign write_sram = one_hot3(write_row_mod);
  assign write_address = {write_row_div, write_column};
  assign write_finish = write_now & pending_pass_end;
  assign write_finish_slot = pending_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      write_active <= 1'b0;
      write_row <= 4'd0;
      write_row_div <= 2'd0;
      write_row_mod <= 2'd0;
      write_column <= 6'd0;
      write_plane_buffer <= 10'd1;
      write_pending <= 1'b0;
      write_target <= 30'd0;
    end
    else begin
      if (wf_pop) begin
        write_pending <= 1'b1;
        for (int b = 0; b < 10; b++) begin
          write_target[3*b +: 3] <= write_plane_buffer[b] ? write_sram : 3'b000;
        end
      end
      else if (write_now) begin
        write_pending <= 1'b0;
        write_target <= 30'd0;
      end

      if (wf_pop) begin
        if (~write_active) begin
          write_active <= 1'b1;
        end
        write_column <= write_column + 6'd1;
        if (write_row_end) begin
          write_row <= write_row + 4'd1;
          write_row_mod <= (write_row_mod == 2'd2) ? 2'd0 : write_row_mod + 2'd1;
          write_row_div <= (write_row_mod == 2'd2) ? write_row_div + 2'd1 : write_row_div;
        end
        if (write_plane_end) begin
          write_row <= 4'd0;
          write_row_mod <= 2'd0;
          write_row_div <= 2'd0;
          write_plane_buffer <= rotate_up(write_plane_buffer, 1);
        end
        if (write_pass_end) begin
          write_active <= 1'b0;
          write_slot <= ~write_slot;
        end
      end
    end
  end

  // The plane count follows a cycle after the pop, long before the end
  // of the next plane needs it.
  logic write_started;
  logic write_turned;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_started <= 1'b0;
      write_turned <= 1'b0;
    end
    else begin
      write_started <= wf_pop & ~write_active;
      write_turned <= wf_pop & write_plane_end;
    end
  end

  always_ff @(posedge clk) begin
    if (write_started) begin
      write_planes_left <= pass_last_plane[write_slot];
      write_final <= pass_single[write_slot];
    end
    else if (write_turned) begin
      write_planes_left <= write_planes_left - 16'd1;
      write_final <= (write_planes_left == 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_row_end <= 1'b0;
      pending_pass_end <= 1'b0;
    end
    else if (wf_pop) begin
      pending_row_end <= write_row_end;
      pending_pass_end <= write_pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (wf_pop) begin
      pending_slot <= write_slot;
    end
  end

  // ------------------------------------------------------------------
  // Issue pointer
  // ------------------------------------------------------------------

  // plane_after[k] marks at least k planes after the issuing one in its
  // pass, so plane_after[1] is low on the last plane. column_final and
  // row_final mark column 63 and row 11, kept with the position.
  logic        phase_wait;
  logic        phase_prime;
  logic        phase_run;
  logic [1:0]  prime_count;
  logic [9:0]  plane_buffer;
  logic [15:0] planes_left;
  logic [5:1]  plane_after;
  logic [2:0]  planes_done;
  logic [3:0]  row;
  logic [1:0]  row_div;
  logic [1:0]  row_mod;
  logic [5:0]  column;
  logic        continue_pass;
  logic [1:0]  previous_pass;

  logic [1:0]  issue_pass;
  logic        last_plane;
  logic [4:1]  plane_before;
  logic        row_final;
  logic        column_final;
  logic [1:0]  beats;

  assign issue_pass = pass_type[issue_slot];
  assign last_plane = ~plane_after[1];

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      plane_before[k] = (planes_done >= 3'(k));
    end
  end

  // ------------------------------------------------------------------
  // Counters between write and issue
  // ------------------------------------------------------------------

  // Rows ahead: row groups written minus the global row group of the
  // next issue. Row g of plane y may issue when row g of plane y + 4
  // is written, which is 49 rows ahead.
  logic [7:0]  rows_ahead;
  logic [10:0] save_used;
  logic [10:0] restore_available;
  logic        next_slot;
  logic        next_ready;
  logic        prime_ready;
  logic        prime_ready_q;
  logic        run_slot;
  logic        prime_slot;
  logic        issue_word;
  logic        issue_prime;
  logic        plane_end;
  logic        continue_now;
  logic [2:0]  release_count;

  // The next pass continues the look-ahead only if its first word
  // could issue right after the last word of this one.
  assign next_slot = ~issue_slot;
  assign next_ready = pass_valid[next_slot] & ~issue_done[next_slot]
                    & ~((pass_type[next_slot] == PASS_REBUILD) & (issue_pass == PASS_FORWARD))
                    & (pass_small[next_slot] ? write_complete[next_slot] : (rows_ahead >= 8'd50));

  assign prime_ready = pass_valid[issue_slot] & ~issue_done[issue_slot]
                     & (pass_small[issue_slot] ? write_complete[issue_slot] : (rows_ahead >= 8'd49))
                     & ~((pass_type[issue_slot] == PASS_REBUILD) & (previous_pass == PASS_FORWARD)
                         & (save_used != 11'd0));

  // A pass starts priming a cycle after it is ready. Waiting, nothing
  // issues, so nothing can make it unready meanwhile.
  always_ff @(posedge clk) begin
    if (reset) begin
      prime_ready_q <= 1'b0;
    end
    else begin
      prime_ready_q <= phase_wait & prime_ready;
    end
  end

  assign run_slot = phase_run;
  assign prime_slot = (phase_wait & prime_ready_q) | phase_prime;
  assign issue_word = front_move & run_slot;
  assign issue_prime = front_move & prime_slot;
  assign continue_now = (column == 6'd60) ? next_ready : continue_pass;
  assign plane_end = issue_word & column_final & row_final;
  assign issue_finish = plane_end & last_plane;

  // buffers freed by the plane that just issued its last word
  always_comb begin
    release_count = (planes_done >= 3'd4) ? 3'd1 : 3'd0;
    if (last_plane) begin
      release_count = release_count + ((planes_done >= 3'd3) ? 3'd4 : planes_done + 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_wait <= 1'b1;
      phase_prime <= 1'b0;
      prime_count <= 2'd0;
      issue_slot <= 1'b0;
      plane_buffer <= 10'd1;
      planes_done <= 3'd0;
      row <= 4'd0;
      row_div <= 2'd0;
      row_mod <= 2'd0;
      column <= 6'd0;
      column_final <= 1'b0;
      row_final <= 1'b0;
      continue_pass <= 1'b0;
      previous_pass <= PASS_RECEIVER;
    end
    else begin
      if (issue_prime) begin
        prime_count <= prime_count + 2'd1;
        if (phase_wait) begin
          phase_wait <= 1'b0;
          phase_prime <= 1'b1;
        end
        if (prime_count == 2'd3) begin
          phase_prime <= 1'b0;
        end
      end

      if (issue_word) begin
        column <= column + 6'd1;
        column_final <= (column == 6'd62);
        if ((column == 6'd60) & row_final & last_plane) begin
          continue_pass <= next_ready;
        end
        if (column_final) begin
          row <= row + 4'd1;
          row_final <= (row == 4'd10);
          row_mod <= (row_mod == 2'd2) ? 2'd0 : row_mod + 2'd1;
          row_div <= (row_mod == 2'd2) ? row_div + 2'd1 : row_div;
        end
        if (column_final & row_final) begin
          row <= 4'd0;
          row_mod <= 2'd0;
          row_div <= 2'd0;
          plane_buffer <= rotate_up(plane_buffer, 1);
          planes_done <= (planes_done == 3'd4) ? 3'd4 : planes_done + 3'd1;
          if (last_plane) begin
            planes_done <= 3'd0;
            issue_slot <= ~issue_slot;
            previous_pass <= issue_pass;
            phase_wait <= ~continue_pass;
          end
        end
      end
    end
  end

  // Issue runs from the last priming slot to the end of a pass that
  // does not continue.
  logic run_following;

  always_comb begin
    run_following = phase_run;
    if (issue_prime & (prime_count == 2'd3)) begin
      run_following = 1'b1;
    end
    if (issue_finish) begin
      run_following = continue_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_run <= 1'b0;
    end
    else begin
      phase_run <= run_following;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_prime & phase_wait) begin
      planes_left <= pass_last_plane[issue_slot];
      plane_after <= pass_after[issue_slot];
    end
    else if (issue_finish) begin
      planes_left <= pass_last_plane[next_slot];
      plane_after <= pass_after[next_slot];
    end
    else if (plane_end) begin
      planes_left <= planes_left - 16'd1;
      plane_after <= {planes_left >= 16'd6, plane_after[5:2]};
    end
  end

  // The converters take the scale of the issuing pass from a register.
  always_ff @(posedge clk) begin
    if (pass_load[issue_finish ? next_slot : issue_slot]) begin
      issue_img_scale <= start_img_scale;
    end
    else begin
      issue_img_scale <= pass_img_scale[issue_finish ? next_slot : issue_slot];
    end
  end

  // ------------------------------------------------------------------
  // Rows ahead, buffers in use and staging reservations
  // ------------------------------------------------------------------

  logic       row_written;
  logic       row_issued;
  logic       buffer_taken;
  logic [2:0] buffers_released;
  logic [1:0] save_reserve;
  logic [1:0] restore_reserve;

  assign row_written = write_now & pending_row_end;
  assign row_issued = issue_word & column_final;
  assign save_reserve = (issue_word & (issue_pass == PASS_FORWARD)) ? beats : 2'd0;
  assign restore_reserve = (issue_word & (issue_pass == PASS_REBUILD)) ? beats : 2'd0;

  // The reservations of this cycle pick between sums formed in advance.
  logic [2:0][10:0] save_sums;
  logic [2:0][10:0] restore_sums;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      save_sums[k] = save_used + 11'(k) - 11'(sent);
      restore_sums[k] = restore_available + 11'(restore_staged) - 11'(k);
    end
  end

  // save_room[k] marks room for k more beats in the save staging, and
  // restore_room[k] k restore beats staged, both formed with the
  // counts, so that the fill compares nothing.
  logic [4:1] save_room;
  logic [4:1] restore_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      save_room <= 4'b1111;
      restore_room <= 4'b0000;
    end
    else begin
      for (int k = 1; k <= 4; k++) begin
        save_room[k] <= (save_sums[save_reserve] <= 11'(1024 - k));
        restore_room[k] <= (restore_sums[restore_reserve] >= 11'(k));
      end
    end
  end

  // Buffers are counted a cycle after the first word of a plane and
  // the last issue of a plane, which are at least a plane apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_taken <= 1'b0;
      buffers_released <= 3'd0;
    end
    else begin
      buffer_taken <= wf_pop & write_first;
      buffers_released <= plane_end ? release_count : 3'd0;
    end
  end

  // write_room is formed a cycle ahead, from the next position and
  // count: a word may go unless it starts a plane and all buffers are
  // in use.
  logic [3:0] buffers_next;

  assign buffers_next = buffers_used + 4'(buffer_taken) - 4'(buffers_released);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_room <= 1'b1;
    end
    else begin
      write_room <= ~(wf_pop ? write_plane_end : write_first) | (buffers_next != 4'd10);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_ahead <= 8'd0;
      buffers_used <= 4'd0;
      save_used <= 11'd0;
      restore_available <= 11'd0;
    end
    else begin
      case ({row_written, row_issued})
        2'b10:   rows_ahead <= rows_ahead + 8'd1;
        2'b01:   rows_ahead <= rows_ahead - 8'd1;
        default: rows_ahead <= rows_ahead;
      endcase
      buffers_used <= buffers_next;
      save_used <= save_sums[save_reserve];
      restore_available <= restore_sums[restore_reserve];
    end
  end

  // ------------------------------------------------------------------
  // Fill of the next cycle
  // ------------------------------------------------------------------

  // Every front-end copy registers fill_next, the fill condition of the
  // slot that issue holds in the next cycle. It is formed for both
  // outcomes of this cycle's move from registers, and the move picks
  // one at the end. A beat sent or staged and a row or pass written in
  // this cycle count one cycle later, which can only delay an issue.
  logic       plane_last;
  logic       pass_last;
  logic [3:0] row_following;
  logic [5:0] column_following;
  logic [1:0] beats_following;
  logic [1:0] reserved;
  logic       rows_following;
  logic       fill_same;
  logic       fill_within;
  logic       fill_across;
  logic       fill_following;
  logic       fill_held;
  logic       fill_moved;

  // the issuing word ends its plane or its pass
  assign plane_last = column_final & row_final;
  assign pass_last = plane_last & last_plane;

  // Beats of the issuing word and of the word after it are kept with
  // the position. A word at the end of a plane is followed by (0, 0).
  assign column_following = column + 6'd1;
  assign row_following = column_final ? (row_final ? 4'd0 : row + 4'd1) : row;

  always_ff @(posedge clk) begin
    if (reset) begin
      beats <= 2'd2;
      beats_following <= 2'd2;
    end
    else if (issue_word) begin
      beats <= beats_following;
      beats_following <= beats_after(row_following, column_following);
    end
  end

  // the same slot, nothing issued
  assign fill_same = (plane_after[4] ? (rows_ahead >= 8'd49) : write_complete[issue_slot])
                   & staging_room(issue_pass, beats, 2'd0, save_room, restore_room)
                   & (aux_valid | aux_behind)
                   & ((issue_pass != PASS_RECEIVER) | img_valid | img_behind);

  // the following word of this pass
  assign rows_following = column_final ? (rows_ahead >= 8'd50) : (rows_ahead >= 8'd49);
  assign fill_within = ((plane_last ? plane_after[5] : plane_after[4]) ? rows_following : write_complete[issue_slot])
                     & staging_room(issue_pass, beats_following, beats, save_room, restore_room)
                     & aux_behind
                     & ((issue_pass != PASS_RECEIVER) | img_behind);

  // word (0, 0) of the next pass, which runs only if it continues
  assign reserved = (pass_type[next_slot] == issue_pass) ? beats : 2'd0;
  assign fill_across = ~continue_pass
                     | ((pass_small[next_slot] ? write_complete[next_slot] : (rows_ahead >= 8'd50))
                        & staging_room(pass_type[next_slot], 2'd2, reserved, save_room, restore_room)
                        & aux_behind
                        & ((pass_type[next_slot] != PASS_RECEIVER) | img_behind
                           | (img_valid & (issue_pass != PASS_RECEIVER))));

  assign fill_following = pass_last ? fill_across : fill_within;

  // Priming ends in the same slot, which then runs.
  assign fill_held = ~run_slot | fill_same;
  assign fill_moved = run_slot ? fill_following : ~(phase_prime & (prime_count == 2'd3)) | fill_same;
  assign fill_next = front_move ? fill_moved : fill_held;

  // ------------------------------------------------------------------
  // Look-ahead pointer
  // ------------------------------------------------------------------

  // The centre row is read four words ahead of issue, and the priming
  // slots read words 0 to 3. This pointer moves with every issued or
  // priming slot, and goes back to word 0 of the next plane when a
  // pass ends without continuing. look_later marks a pointer already in
  // the next plane.
  logic       look_step;
  logic [5:0] look_column;
  logic [3:0] look_row;
  logic [1:0] look_row_div;
  logic [1:0] look_row_mod;
  logic [9:0] look_buffer;
  logic       look_later;

  assign look_step = issue_word | issue_prime;

  always_ff @(posedge clk) begin
    if (reset) begin
      look_column <= 6'd0;
      look_row <= 4'd0;
      look_row_div <= 2'd0;
      look_row_mod <= 2'd0;
      look_buffer <= 10'd1;
      look_later <= 1'b0;
    end
    else begin
      if (look_step) begin
        look_column <= look_column + 6'd1;
        if (look_column == 6'd63) begin
          look_row <= look_row + 4'd1;
          look_row_mod <= (look_row_mod == 2'd2) ? 2'd0 : look_row_mod + 2'd1;
          look_row_div <= (look_row_mod == 2'd2) ? look_row_div + 2'd1 : look_row_div;
        end
        if ((look_column == 6'd63) & (look_row == 4'd11)) begin
          look_row <= 4'd0;
          look_row_mod <= 2'd0;
          look_row_div <= 2'd0;
          look_buffer <= rotate_up(look_buffer, 1);
          look_later <= 1'b1;
        end
      end
      if (plane_end) begin
        look_later <= 1'b0;
      end
      if (issue_finish & ~continue_pass) begin
        look_column <= 6'd0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Reads of the next slot
  // ------------------------------------------------------------------

  // Rows above and below the look-ahead row sit in the other two SRAMs.
  logic        look_enable;
  logic [2:0]  center_sram;
  logic [2:0]  above_sram;
  logic [2:0]  below_sram;
  logic        above_present;
  logic        below_present;
  logic [2:0]  center_rows;
  logic [1:0]  above_div;
  logic [1:0]  below_div;

  assign look_enable = run_slot ? (~look_later | ~last_plane | continue_now) : prime_slot;

  assign center_sram = one_hot3(look_row_mod);
  assign above_sram = {center_sram[0], center_sram[2:1]};
  assign below_sram = {center_sram[1:0], center_sram[2]};
  assign above_present = (look_row != 4'd0);
  assign below_present = (look_row != 4'd11);
  assign center_rows = center_sram | (above_present ? above_sram : 3'b000) | (below_present ? below_sram : 3'b000);
  assign above_div = (look_row_mod == 2'd0) ? look_row_div - 2'd1 : look_row_div;
  assign below_div = (look_row_mod == 2'd2) ? look_row_div + 2'd1 : look_row_div;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      issue_address_center[8*s +: 8] = {look_row_div, look_column};
      if (above_sram[s]) begin
        issue_address_center[8*s +: 8] = {above_div, look_column};
      end
      if (below_sram[s]) begin
        issue_address_center[8*s +: 8] = {below_div, look_column};
      end
    end
  end

  assign issue_address_y = {row_div, column};

  // y neighbours: roles 0-3 are planes y-4..y-1, roles 4-7 y+1..y+4
  logic [7:0][9:0] y_buffer;
  logic [9:0]      y_any;
  logic [2:0]      y_sram;

  always_comb begin
    y_any = 10'd0;
    for (int k = 1; k <= 4; k++) begin
      y_buffer[4 - k] = (run_slot & plane_before[k]) ? rotate_down(plane_buffer, k) : 10'd0;
      y_buffer[3 + k] = (run_slot & plane_after[k]) ? rotate_up(plane_buffer, k) : 10'd0;
    end
    for (int r = 0; r < 8; r++) begin
      y_any = y_any | y_buffer[r];
    end
  end

  assign y_sram = one_hot3(row_mod);

  // issue_center marks the SRAMs that hold centre rows at the look-ahead
  // position, read or not, which is all the address selects need.
  always_comb begin
    for (int b = 0; b < 10; b++) begin
      for (int s = 0; s < 3; s++) begin
        issue_center[3*b + s] = look_buffer[b] & center_rows[s];
        issue_read[3*b + s] = (y_any[b] & y_sram[s]) | (look_enable & issue_center[3*b + s]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Input stream pops
  // ------------------------------------------------------------------

  // The input stage registers the run flag and the pass type of the
  // next cycle beside its skids, because the pops reach its clock gates.
  // Its copies can differ from phase_run and issue_pass only around a
  // reset, while the front end does not move.
  logic       slot_following;
  logic [1:0] pass_following;

  assign slot_following = issue_finish ? next_slot : issue_slot;
  assign pass_following = pass_load[slot_following] ? start_pass : pass_type[slot_following];
  assign issue_run_next = run_following;
  assign issue_receiver_next = (pass_following == PASS_RECEIVER);

  // ------------------------------------------------------------------
  // Front-end stages: issue, SRAM data, role registers
  // ------------------------------------------------------------------

  logic [1:0]       stage_valid;
  logic [2:0]       stage_slot;
  logic [2:0][1:0]  stage_pass;
  logic [2:0][3:0]  stage_row;
  logic [2:0][5:0]  stage_column;
  logic [2:0]       stage_last;
  logic [1:0][5:0]  stage_image_shift;
  logic [2:0][5:0]  stage_img_scale;
  logic             stage_clk;

  rtm_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (front_move),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      stage_valid <= 2'b00;
      held_issue <= 30'd0;
      held_data <= 30'd0;
      select_y_buffer <= '0;
      select_y_sram <= 3'b000;
      select_center_buffer <= 10'd0;
      select_center_row <= 3'b000;
      select_above_row <= 3'b000;
      select_below_row <= 3'b000;
    end
    else begin
      stage_valid <= {stage_valid[0], run_slot};
      held_issue <= issue_read;
      held_data <= held_issue;
      select_y_buffer <= y_buffer;
      select_y_sram <= y_sram;
      select_center_buffer <= look_enable ? look_buffer : 10'd0;
      select_center_row <= look_enable ? center_sram : 3'b000;
      select_above_row <= (look_enable & above_present) ? above_sram : 3'b000;
      select_below_row <= (look_enable & below_present) ? below_sram : 3'b000;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_slot <= {stage_slot[1:0], issue_slot};
    stage_pass <= {stage_pass[1:0], issue_pass};
    stage_row <= {stage_row[1:0], row};
    stage_column <= {stage_column[1:0], column};
    stage_last <= {stage_last[1:0], pass_last};
    stage_image_shift <= {stage_image_shift[0], pass_image_shift[issue_slot]};
    stage_img_scale <= {stage_img_scale[1:0], issue_img_scale};
  end

  assign read_pass = stage_pass[0];
  assign slot_valid = stage_valid[1];
  assign slot_pass = stage_pass[1];
  assign slot_column = stage_column[1];
  assign slot_image_shift = stage_image_shift[1];
  assign word_slot = stage_slot[2];
  assign word_pass = stage_pass[2];
  assign word_row = stage_row[2];
  assign word_column = stage_column[2];
  assign word_last = stage_last[2];
  assign word_img_scale = stage_img_scale[2];

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(start_valid && pass_valid[0] && pass_valid[1]));
      assert (!(wf_valid && !pass_valid[write_slot]));
      assert (buffers_used <= 4'd10);
      assert (save_used <= 11'd1024);
      assert (!(issue_word && !pass_valid[issue_slot]));
      assert (write_now == write_done);
    end
  end

endmodule
