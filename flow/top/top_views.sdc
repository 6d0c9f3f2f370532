# ------------------------------------------------------------------
# top_views.sdc    Propagator top clocks for its timing views
# ------------------------------------------------------------------

# No driving cell and no port budgets here. write_timing_model folds
# a clock driver into every arc, which the chip times through its own
# clock tree.
create_clock -name clk      -period 909   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Every crossing between the two enters a synchroniser.
set_clock_groups -asynchronous -group clk -group ring_clk
