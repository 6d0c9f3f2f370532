// ------------------------------------------------------------------
// role_chain_tb.sv    Role chain against the frozen role select
// ------------------------------------------------------------------

module role_chain_tb;
  logic clk = 0;
  logic core_reset, scan_en, advance_next, fill_next;
  logic [7679:0] read_data;
  logic [79:0] select_y_buffer;
  logic [2:0] select_y_sram, select_center_row, select_above_row, select_below_row;
  logic [9:0] select_center_buffer;
  logic [1023:0] y0, y1, y2, y3;
  logic [127:0] c0, c1, c2, c3, x0, x1, x2, x3;
  rtm_role_select_old #(.HALF(0)) o0 (.*, .y_roles(y0), .center(c0), .cross_row(x0));
  rtm_role_select     #(.HALF(0)) n0 (.*, .y_roles(y1), .center(c1), .cross_row(x1));
  rtm_role_select_old #(.HALF(1)) o1 (.*, .y_roles(y2), .center(c2), .cross_row(x2));
  rtm_role_select     #(.HALF(1)) n1 (.*, .y_roles(y3), .center(c3), .cross_row(x3));
  int errors = 0, cycles = 0, loads = 0;
  function automatic logic [9:0] onehot10(); return 10'b1 << ($urandom % 10); endfunction
  function automatic logic [2:0] onehot3(); return 3'b1 << ($urandom % 3); endfunction
  initial begin
    scan_en = 0; core_reset = 1; advance_next = 0; fill_next = 0;
    for (int i = 0; i < 20000; i++) begin
      #1 clk = 0;
      if (i > 4) core_reset = ($urandom % 500 == 0);
      advance_next = $urandom % 2; fill_next = $urandom % 2;
      for (int w = 0; w < 240; w++) read_data[32*w +: 32] = $urandom;
      // one-hot selects three times in four, arbitrary otherwise
      if ($urandom % 4 == 0) begin
        for (int r = 0; r < 8; r++) select_y_buffer[10*r +: 10] = $urandom;
        select_y_sram = $urandom; select_center_row = $urandom; select_above_row = $urandom;
        select_below_row = $urandom; select_center_buffer = $urandom;
      end else begin
        for (int r = 0; r < 8; r++) select_y_buffer[10*r +: 10] = onehot10();
        select_y_sram = onehot3(); select_center_row = onehot3(); select_above_row = onehot3();
        select_below_row = onehot3(); select_center_buffer = onehot10();
      end
      #1 clk = 1;
      #0.5;
      if (i > 6) begin
        cycles++;
        if (y0 !== y1 || c0 !== c1 || x0 !== x1 || y2 !== y3 || c2 !== c3 || x2 !== x3) begin
          errors++;
          if (errors < 5) $display("mismatch at cycle %0d", i);
        end
        if (o0.front_move) loads++;
      end
    end
    $display("role_chain: %s %0d cycles, %0d loads, %0d mismatches", errors ? "FAIL" : "PASS", cycles, loads, errors);
    if (errors) $fatal(1, "role chain differs from the frozen role select");
    $finish;
  end
endmodule
