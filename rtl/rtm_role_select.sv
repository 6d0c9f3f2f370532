// ------------------------------------------------------------------
// rtm_role_select.sv    Row and role selects, role registers
// ------------------------------------------------------------------

module rtm_role_select #(
  parameter int HALF = 0
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,
  input  logic          advance_next,
  input  logic          fill_next,

  input  logic [7679:0] read_data,

  input  logic [79:0]   select_y_buffer,
  input  logic [2:0]    select_y_sram,
  input  logic [9:0]    select_center_buffer,
  input  logic [2:0]    select_center_row,
  input  logic [2:0]    select_above_row,
  input  logic [2:0]    select_below_row,

  output logic [1023:0] y_roles,
  output logic [127:0]  center,
  output logic [127:0]  cross_row
);

  // Each half reads only its own four lanes. North (HALF 0) also
  // selects lanes 0-3 of the row below for the south tiles, and south
  // lanes 4-7 of the row above for the north tiles.
  localparam int OWN = 128 * HALF;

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
  // Selects of the slot whose SRAM data is arriving
  // ------------------------------------------------------------------

  logic [79:0]     y_buffer;
  logic [29:0]     y_sram;
  logic [29:0]     center_buffer;
  logic [2:0]      center_row;
  logic [2:0]      cross_select;
  logic            select_clk;

  rtm_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (front_move),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (reset) begin
      y_buffer <= '0;
      center_row <= 3'b000;
      cross_select <= 3'b000;
    end
    else begin
      y_buffer <= select_y_buffer;
      center_row <= select_center_row;
      cross_select <= (HALF == 0) ? select_below_row : select_above_row;
    end
  end

  // One row select per plane buffer and one buffer select per SRAM row,
  // kept apart so that each sits beside the SRAMs it steers.
  (* keep *)
  always_ff @(posedge select_clk) begin
    if (reset) begin
      y_sram <= '0;
      center_buffer <= '0;
    end
    else begin
      y_sram <= {10{select_y_sram}};
      center_buffer <= {3{select_center_buffer}};
    end
  end

  // ------------------------------------------------------------------
  // y roles: row select in each buffer, then buffer select
  // ------------------------------------------------------------------

  logic [9:0][127:0] buffer_row;
  logic [7:0][127:0] y_select;

  always_comb begin
    for (int b = 0; b < 10; b++) begin
      buffer_row[b] = '0;
      for (int s = 0; s < 3; s++) begin
        buffer_row[b] = buffer_row[b] | ({128{y_sram[3*b + s]}} & read_data[256*(3*b + s) + OWN +: 128]);
      end
    end
    for (int r = 0; r < 8; r++) begin
      y_select[r] = '0;
      for (int b = 0; b < 10; b++) begin
        y_select[r] = y_select[r] | ({128{y_buffer[10*r + b]}} & buffer_row[b]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Centre plane: buffer select per SRAM, then row select
  // ------------------------------------------------------------------

  logic [2:0][127:0] center_sram;
  logic [127:0]      center_select;
  logic [127:0]      cross_select_data;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      center_sram[s] = '0;
      for (int b = 0; b < 10; b++) begin
        center_sram[s] = center_sram[s] | ({128{center_buffer[10*s + b]}} & read_data[256*(3*b + s) + OWN +: 128]);
      end
    end
    center_select = '0;
    cross_select_data = '0;
    for (int s = 0; s < 3; s++) begin
      center_select = center_select | ({128{center_row[s]}} & center_sram[s]);
      cross_select_data = cross_select_data | ({128{cross_select[s]}} & center_sram[s]);
    end
  end

  // ------------------------------------------------------------------
  // Role registers
  // ------------------------------------------------------------------

  logic role_clk;

  rtm_clock_gate u_role_gate (
    .clk       (clk),
    .enable    (front_move),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (role_clk)
  );

  always_ff @(posedge role_clk) begin
    y_roles <= y_select;
    center <= center_select;
    cross_row <= cross_select_data;
  end

endmodule
