// ------------------------------------------------------------------
// rtm_role_link.sv    One buffer's link in the role OR chain
// ------------------------------------------------------------------

module rtm_role_link (
  input  logic [2:0][127:0] sram_data,
  input  logic [2:0]        y_row,
  input  logic [2:0]        center_row,
  input  logic [2:0]        cross_row,
  input  logic [7:0]        y_take,
  input  logic              center_take,

  input  logic [9:0][127:0] chain_in,
  output logic [9:0][127:0] chain_out
);

  // ------------------------------------------------------------------
  // Row selects of this buffer
  // ------------------------------------------------------------------

  logic [127:0] y_word;
  logic [127:0] center_word;
  logic [127:0] cross_word;

  always_comb begin
    y_word = '0;
    center_word = '0;
    cross_word = '0;
    for (int s = 0; s < 3; s++) begin
      y_word = y_word | ({128{y_row[s]}} & sram_data[s]);
      center_word = center_word | ({128{center_row[s]}} & sram_data[s]);
      cross_word = cross_word | ({128{cross_row[s]}} & sram_data[s]);
    end
  end

  // ------------------------------------------------------------------
  // Chain words: eight y roles, centre, cross row
  // ------------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      chain_out[r] = chain_in[r] | ({128{y_take[r]}} & y_word);
    end
    chain_out[8] = chain_in[8] | ({128{center_take}} & center_word);
    chain_out[9] = chain_in[9] | ({128{center_take}} & cross_word);
  end

endmodule
