// ------------------------------------------------------------------
// rtm_strip_stage.sv    Edge strip staging, four interleaved banks
// ------------------------------------------------------------------

module rtm_strip_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         save_push0,
  input  logic [127:0] save_beat0,
  input  logic         save_push1,
  input  logic [127:0] save_beat1,
  output logic         save_out_valid,
  input  logic         save_out_ready,
  output logic [127:0] save_out_data,
  output logic         save_sent,

  input  logic         restore_in_valid,
  output logic         restore_in_ready,
  input  logic [127:0] restore_in_data,
  output logic         restore_staged,

  input  logic         pop_request,
  input  logic [1:0]   pop_count,
  input  logic         pop_hold,
  output logic [127:0] pop_beat0,
  output logic [127:0] pop_beat1
);

  localparam int BANKS = 4;

  // Beat pointers carry a lap bit to tell 1,024 staged beats from none.
  logic [10:0]  write_beat;
  logic [10:0]  read_beat;
  logic [10:0]  write_beat_plus1;
  logic [10:0]  write_beat_next;
  logic [10:0]  read_beat_next;
  logic [10:0]  staged;
  logic [7:0]   read_line;
  logic [7:0]   read_line_plus1;
  logic [1:0]   read_bank;
  logic [1:0]   read_bank_plus1;

  logic         restore_mode;
  logic         restore_ready_q;
  logic         restore_take;
  logic         restore_room;
  logic [1:0]   restore_next_bank;
  logic [1:0]   restore_oldest;
  logic [2:0]   pending;

  logic         first_push;
  logic [127:0] first_data;
  logic [1:0]   first_bank;
  logic [1:0]   second_bank;

  logic [BANKS-1:0] buffer_valid;
  logic [BANKS-1:0] buffer_restore;
  logic [7:0]       buffer_line [BANKS];
  logic [127:0]     buffer_data [BANKS];
  logic [BANKS-1:0] load_first;
  logic [BANKS-1:0] load_second;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_read;
  logic [7:0]       bank_read_line [BANKS];
  logic [127:0]     bank_rdata [BANKS];

  logic             save_pending;
  logic             save_available;
  logic             save_room;
  logic             save_read;
  logic             save_in_flight;
  logic [1:0]       save_bank_q;
  logic [1:0]       save_free;
  logic             save_head_valid;
  logic             save_head_ready;
  logic [127:0]     save_head_data;

  logic             pop_new;
  logic [BANKS-1:0] pop_mask;
  logic [BANKS-1:0] hold_mask_q;
  logic [BANKS-1:0] held_read;
  logic [7:0]       held_line_q [BANKS];
  logic [1:0]       pop_bank0_q;
  logic [1:0]       pop_bank1_q;

  // ------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------

  assign write_beat_plus1 = write_beat + 11'd1;
  assign read_line = read_beat[9:2];
  assign read_line_plus1 = read_beat[9:2] + 8'd1;
  assign read_bank = read_beat[1:0];
  assign read_bank_plus1 = read_beat[1:0] + 2'd1;
  assign staged = write_beat - read_beat;

  // incoming beats
  assign restore_take = restore_in_valid & restore_ready_q;
  assign first_push = save_push0 | restore_take;
  assign first_data = restore_take ? restore_in_data : save_beat0;
  assign first_bank = write_beat[1:0];
  assign second_bank = write_beat_plus1[1:0];

  // pointer steps
  always_comb begin
    write_beat_next = write_beat;
    if (save_push1) begin
      write_beat_next = write_beat + 11'd2;
    end
    else if (first_push) begin
      write_beat_next = write_beat_plus1;
    end
  end

  assign pop_new = pop_request & ~pop_hold;

  always_comb begin
    read_beat_next = read_beat;
    if (save_read) begin
      read_beat_next = read_beat + 11'd1;
    end
    else if (pop_new & pop_count[1]) begin
      read_beat_next = read_beat + 11'd2;
    end
    else if (pop_new) begin
      read_beat_next = read_beat + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_beat <= '0;
      read_beat <= '0;
      restore_mode <= 1'b0;
    end
    else begin
      write_beat <= write_beat_next;
      read_beat <= read_beat_next;
      if (restore_take) begin
        restore_mode <= 1'b1;
      end
      else if (save_push0) begin
        restore_mode <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Write buffers, one beat per bank
  // ------------------------------------------------------------------

  // Restore beats are written in beat order, which makes restore_staged
  // an exact count. The oldest one sits behind the pending beats.
  assign pending = 3'(buffer_valid[0]) + 3'(buffer_valid[1]) + 3'(buffer_valid[2]) + 3'(buffer_valid[3]);
  assign restore_oldest = write_beat[1:0] - pending[1:0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_buffer
    logic         buffer_clk;
    logic [127:0] data_q;
    logic [7:0]   line_q;
    logic         restore_q;

    assign load_first[bank] = first_push & (first_bank == 2'(bank));
    assign load_second[bank] = save_push1 & (second_bank == 2'(bank));
    assign bank_write[bank] = buffer_valid[bank] & ~bank_read[bank]
                            & (~buffer_restore[bank] | (restore_oldest == 2'(bank)));

    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_valid[bank] <= 1'b0;
      end
      else begin
        buffer_valid[bank] <= load_first[bank] | load_second[bank] | (buffer_valid[bank] & ~bank_write[bank]);
      end
    end

    // The buffers are separate registers, not arrays, because Yosys fails
    // on a memory written from several clocks.
    rtm_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_first[bank] | load_second[bank]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (load_first[bank]) begin
        data_q <= first_data;
        line_q <= write_beat[9:2];
        restore_q <= restore_take;
      end
      else if (load_second[bank]) begin
        data_q <= save_beat1;
        line_q <= write_beat_plus1[9:2];
        restore_q <= 1'b0;
      end
    end

    assign buffer_data[bank] = data_q;
    assign buffer_line[bank] = line_q;
    assign buffer_restore[bank] = restore_q;
  end

  // ------------------------------------------------------------------
  // Restore input
  // ------------------------------------------------------------------

  // The port at the west edge takes only the beats of started rebuilds,
  // so this ready follows the room alone. The buffer of the next beat is
  // judged as it stands now. This may cost a cycle of ready but can never
  // overfill the buffer.
  assign restore_room = restore_take ? (staged < 11'd1023) : (staged < 11'd1024);
  assign restore_next_bank = restore_take ? second_bank : first_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      restore_ready_q <= 1'b0;
      restore_staged <= 1'b0;
    end
    else begin
      restore_ready_q <= restore_room & ~buffer_valid[restore_next_bank];
      restore_staged <= |(bank_write & buffer_restore);
    end
  end

  assign restore_in_ready = restore_ready_q;

  // ------------------------------------------------------------------
  // Save drain
  // ------------------------------------------------------------------

  // A read is issued only when the queue has room for it and for the
  // read already in flight. This keeps the skid's ready off the bank
  // address path.
  assign save_pending = buffer_valid[read_bank] & (buffer_line[read_bank] == read_line);
  assign save_available = ~restore_mode & (staged != 11'd0) & ~save_pending;
  assign save_room = (save_free > {1'b0, save_in_flight});
  assign save_read = save_available & save_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      save_in_flight <= 1'b0;
    end
    else begin
      save_in_flight <= save_read;
    end
  end

  always_ff @(posedge clk) begin
    save_bank_q <= read_bank;
  end

  rtm_queue #(
    .WIDTH (128),
    .DEPTH (3)
  ) u_save_queue (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (save_in_flight),
    .in_data   (bank_rdata[save_bank_q]),
    .free      (save_free),
    .out_valid (save_head_valid),
    .out_ready (save_head_ready),
    .out_data  (save_head_data),
    .scan_en   (scan_en)
  );

  // The skid's registered ready stands between save_out_ready and the
  // queue, so the port reaches only the skid's registers. Beats count
  // as sent at the port.
  rtm_skid #(
    .WIDTH      (128),
    .PORT_READY (1'b1)
  ) u_save_skid (
    .clk       (clk),
    .reset     (reset),
    .in_open   (1'b1),
    .in_valid  (save_head_valid),
    .in_ready  (save_head_ready),
    .in_data   (save_head_data),
    .out_valid (save_out_valid),
    .out_ready (save_out_ready),
    .out_data  (save_out_data),
    .scan_en   (scan_en)
  );

  assign save_sent = save_out_valid & save_out_ready;

  // ------------------------------------------------------------------
  // Restore pops and held reads
  // ------------------------------------------------------------------

  always_comb begin
    pop_mask = '0;
    if (pop_new) begin
      pop_mask[read_bank] = 1'b1;
      if (pop_count[1]) begin
        pop_mask[read_bank_plus1] = 1'b1;
      end
    end
  end

  // repeat the last pop while held
  assign held_read = hold_mask_q & {BANKS{pop_hold}};

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_mask_q <= '0;
    end
    else if (~pop_hold) begin
      hold_mask_q <= pop_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_new) begin
      pop_bank0_q <= read_bank;
      pop_bank1_q <= read_bank_plus1;
    end
  end

  assign pop_beat0 = bank_rdata[pop_bank0_q];
  assign pop_beat1 = bank_rdata[pop_bank1_q];

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [7:0] natural_line;

    // next line below the pointer
    assign natural_line = (2'(bank) < read_bank) ? read_line_plus1 : read_line;
    assign bank_read_line[bank] = held_read[bank] ? held_line_q[bank] : natural_line;
    assign bank_read[bank] = held_read[bank] | pop_mask[bank] | (save_read & (read_bank == 2'(bank)));

    always_ff @(posedge clk) begin
      if (pop_mask[bank]) begin
        held_line_q[bank] <= natural_line;
      end
    end

    rtm_strip_sram u_sram (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .ce      (bank_read[bank] | bank_write[bank]),
      .we      (bank_write[bank]),
      .addr    (bank_read[bank] ? bank_read_line[bank] : buffer_line[bank]),
      .wdata   (buffer_data[bank]),
      .rdata   (bank_rdata[bank])
    );
  end

endmodule
