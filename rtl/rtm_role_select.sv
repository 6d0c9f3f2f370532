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

  logic [79:0] y_buffer;
  logic        select_clk;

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
    end
    else begin
      y_buffer <= select_y_buffer;
    end
  end

  // Every buffer has its own copy of the row and buffer selects, so
  // that each copy sits beside the link it steers.
  logic [9:0][2:0] y_row;
  logic [9:0][2:0] center_row;
  logic [9:0][2:0] cross_select;
  logic [9:0]      center_buffer;

  (* keep *)
  always_ff @(posedge select_clk) begin
    if (reset) begin
      y_row <= '0;
      center_row <= '0;
      cross_select <= '0;
      center_buffer <= '0;
    end
    else begin
      y_row <= {10{select_y_sram}};
      center_row <= {10{select_center_row}};
      cross_select <= {10{(HALF == 0) ? select_below_row : select_above_row}};
      center_buffer <= select_center_buffer;
    end
  end

  // ------------------------------------------------------------------
  // OR chain along the row of buffers
  // ------------------------------------------------------------------

  // Each link adds its own buffer's selected rows to ten running words
  // (eight y roles, centre and cross row) and passes them on. Buffers
  // 0-4 chain from the west and 9-5 from the east, and the two chains
  // meet at the middle pair, so no cut of the SRAM band carries more
  // than ten words per half.
  logic [10:0][9:0][127:0] west_chain;
  logic [10:0][9:0][127:0] east_chain;

  assign west_chain[0] = '0;
  assign east_chain[10] = '0;

  for (genvar b = 0; b < 10; b++) begin : g_link
    logic [2:0][127:0] sram_data;
    logic [7:0]        y_take;

    for (genvar s = 0; s < 3; s++) begin : g_sram
      assign sram_data[s] = read_data[256*(3*b + s) + OWN +: 128];
    end

    for (genvar r = 0; r < 8; r++) begin : g_role
      assign y_take[r] = y_buffer[10*r + b];
    end

    if (b < 5) begin : g_west
      rtm_role_link u_link (
        .sram_data   (sram_data),
        .y_row       (y_row[b]),
        .center_row  (center_row[b]),
        .cross_row   (cross_select[b]),
        .y_take      (y_take),
        .center_take (center_buffer[b]),
        .chain_in    (west_chain[b]),
        .chain_out   (west_chain[b+1])
      );
      assign east_chain[b] = east_chain[b+1];
    end
    else begin : g_east
      rtm_role_link u_link (
        .sram_data   (sram_data),
        .y_row       (y_row[b]),
        .center_row  (center_row[b]),
        .cross_row   (cross_select[b]),
        .y_take      (y_take),
        .center_take (center_buffer[b]),
        .chain_in    (east_chain[b+1]),
        .chain_out   (east_chain[b])
      );
      assign west_chain[b+1] = west_chain[b];
    end
  end

  // ------------------------------------------------------------------
  // Role registers
  // ------------------------------------------------------------------

  logic [9:0][127:0] role_words;
  logic              role_clk;

  assign role_words = west_chain[5] | east_chain[5];

  rtm_clock_gate u_role_gate (
    .clk       (clk),
    .enable    (front_move),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (role_clk)
  );

  always_ff @(posedge role_clk) begin
    y_roles <= role_words[7:0];
    center <= role_words[8];
    cross_row <= role_words[9];
  end

endmodule
