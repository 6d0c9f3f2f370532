# ------------------------------------------------------------------
# rtm_top.toml    Sign-off configuration of the propagator top
# ------------------------------------------------------------------

include  = "signoff/rtm_top.limits.toml"
design   = "designs/rtm_top.json"
patience = 4

# top_odb and top_gds may name an earlier stage for a partial run
# (-D top_odb=build/rtm_top/5_1_grt.odb).
[vars]
tile_build = "build/rtm_tile"
top_odb    = "build/rtm_top/6_final.odb"
top_gds    = "build/rtm_top/6_final.gds"

[files]
synth = "build/rtm_top/1_synth.v"
odb   = "$top_odb"
gds   = "$top_gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rtm_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rtm_top.shift.sdc"]

# ------------------------------------------------------------------
# Ports outside the locked budgets
# ------------------------------------------------------------------

# Clocks, resets and the scan enable come from the same buffers as
# the streams.
[[timing.port]]
name     = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en"]
modes    = ["func"]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

# The ring chain keeps the ring budget, the core chains the streams'.
[[timing.port]]
name      = ["scan_in[8]", "scan_out[8]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# While shifting, every port has 4 ns outside at the tester's 10 ns.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "rtm_tile"
lef  = "$tile_build/views/rtm_tile.lef"
gds  = "$tile_build/6_final.gds"
lib  = { slow = "$tile_build/views/rtm_tile_ss.lib", typical = "$tile_build/views/rtm_tile_tt.lib", fast = "$tile_build/views/rtm_tile_ff.lib" }

# ------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------

# The flow splices each tile's four chains into the top's chain of its
# lane, where synthesis ties the tile's scan inputs low. A tile reads
# them only while scan_en is high.
[[inserted]]
hold   = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains, the tiles' chains among them, are added by the flow after synthesis"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset enters a two-stage rtm_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.start_toggle*", "u_ring.done_seen*", "u_ring.done_off_q*", "u_ring_reset.stage2*"]
reason = "start toggle, done acknowledge, done release and ring reset enter clk through rtm_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.done_toggle*", "u_ring.start_seen*", "u_ring.start_off_q*", "u_ring.busy_q*", "u_core_reset.stage2*"]
reason = "done toggle, start acknowledge, start release, busy and core reset enter ring_clk through rtm_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.start_pass_r*", "u_ring.start_planes_r*", "u_ring.start_img_scale_r*", "u_ring.start_shift_r*"]
reason = "the start register holds from its toggle until the core has acknowledged its copy, which it loads on the synchronised toggle"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# One bump each 50 um per rail, VSS half a pitch off VDD, fed where
# the rail's M9 straps cross the 16 um pad. The lines between the two
# marks are generated from the final database's grid by
# flow/top/power_sources.tcl (make top-power-sources), which make
# signoff runs ahead of the top's sign-off. Change the rule there.
[power]
# begin generated sources
sources.VDD = [
  ["M9", 17.080, 25.000],
  ["M9", 27.880, 25.000],
  ["M9", 71.080, 25.000],
  ["M9", 81.880, 25.000],
  ["M9", 125.080, 25.000],
  ["M9", 168.280, 25.000],
  ["M9", 179.080, 25.000],
  ["M9", 222.280, 25.000],
  ["M9", 276.280, 25.000],
  ["M9", 319.480, 25.000],
  ["M9", 330.280, 25.000],
  ["M9", 373.480, 25.000],
  ["M9", 427.480, 25.000],
  ["M9", 470.680, 25.000],
  ["M9", 481.480, 25.000],
  ["M9", 524.680, 25.000],
  ["M9", 567.880, 25.000],
  ["M9", 578.680, 25.000],
  ["M9", 621.880, 25.000],
  ["M9", 632.680, 25.000],
  ["M9", 17.080, 75.000],
  ["M9", 27.880, 75.000],
  ["M9", 71.080, 75.000],
  ["M9", 81.880, 75.000],
  ["M9", 125.080, 75.000],
  ["M9", 168.280, 75.000],
  ["M9", 179.080, 75.000],
  ["M9", 222.280, 75.000],
  ["M9", 276.280, 75.000],
  ["M9", 319.480, 75.000],
  ["M9", 330.280, 75.000],
  ["M9", 373.480, 75.000],
  ["M9", 427.480, 75.000],
  ["M9", 470.680, 75.000],
  ["M9", 481.480, 75.000],
  ["M9", 524.680, 75.000],
  ["M9", 567.880, 75.000],
  ["M9", 578.680, 75.000],
  ["M9", 621.880, 75.000],
  ["M9", 632.680, 75.000],
  ["M9", 17.080, 125.000],
  ["M9", 27.880, 125.000],
  ["M9", 71.080, 125.000],
  ["M9", 81.880, 125.000],
  ["M9", 125.080, 125.000],
  ["M9", 168.280, 125.000],
  ["M9", 179.080, 125.000],
  ["M9", 222.280, 125.000],
  ["M9", 276.280, 125.000],
  ["M9", 319.480, 125.000],
  ["M9", 330.280, 125.000],
  ["M9", 373.480, 125.000],
  ["M9", 427.480, 125.000],
  ["M9", 470.680, 125.000],
  ["M9", 481.480, 125.000],
  ["M9", 524.680, 125.000],
  ["M9", 567.880, 125.000],
  ["M9", 578.680, 125.000],
  ["M9", 621.880, 125.000],
  ["M9", 632.680, 125.000],
  ["M9", 17.080, 175.000],
  ["M9", 27.880, 175.000],
  ["M9", 71.080, 175.000],
  ["M9", 81.880, 175.000],
  ["M9", 125.080, 175.000],
  ["M9", 168.280, 175.000],
  ["M9", 179.080, 175.000],
  ["M9", 222.280, 175.000],
  ["M9", 276.280, 175.000],
  ["M9", 319.480, 175.000],
  ["M9", 330.280, 175.000],
  ["M9", 373.480, 175.000],
  ["M9", 427.480, 175.000],
  ["M9", 470.680, 175.000],
  ["M9", 481.480, 175.000],
  ["M9", 524.680, 175.000],
  ["M9", 567.880, 175.000],
  ["M9", 578.680, 175.000],
  ["M9", 621.880, 175.000],
  ["M9", 632.680, 175.000],
  ["M9", 17.080, 225.000],
  ["M9", 27.880, 225.000],
  ["M9", 71.080, 225.000],
  ["M9", 81.880, 225.000],
  ["M9", 125.080, 225.000],
  ["M9", 168.280, 225.000],
  ["M9", 179.080, 225.000],
  ["M9", 222.280, 225.000],
  ["M9", 276.280, 225.000],
  ["M9", 319.480, 225.000],
  ["M9", 330.280, 225.000],
  ["M9", 373.480, 225.000],
  ["M9", 427.480, 225.000],
  ["M9", 470.680, 225.000],
  ["M9", 481.480, 225.000],
  ["M9", 524.680, 225.000],
  ["M9", 567.880, 225.000],
  ["M9", 578.680, 225.000],
  ["M9", 621.880, 225.000],
  ["M9", 632.680, 225.000],
  ["M9", 17.080, 275.000],
  ["M9", 27.880, 275.000],
  ["M9", 71.080, 275.000],
  ["M9", 81.880, 275.000],
  ["M9", 125.080, 275.000],
  ["M9", 168.280, 275.000],
  ["M9", 179.080, 275.000],
  ["M9", 222.280, 275.000],
  ["M9", 276.280, 275.000],
  ["M9", 319.480, 275.000],
  ["M9", 330.280, 275.000],
  ["M9", 373.480, 275.000],
  ["M9", 427.480, 275.000],
  ["M9", 470.680, 275.000],
  ["M9", 481.480, 275.000],
  ["M9", 524.680, 275.000],
  ["M9", 567.880, 275.000],
  ["M9", 578.680, 275.000],
  ["M9", 621.880, 275.000],
  ["M9", 632.680, 275.000],
  ["M9", 17.080, 325.000],
  ["M9", 27.880, 325.000],
  ["M9", 71.080, 325.000],
  ["M9", 81.880, 325.000],
  ["M9", 125.080, 325.000],
  ["M9", 168.280, 325.000],
  ["M9", 179.080, 325.000],
  ["M9", 222.280, 325.000],
  ["M9", 276.280, 325.000],
  ["M9", 319.480, 325.000],
  ["M9", 330.280, 325.000],
  ["M9", 373.480, 325.000],
  ["M9", 427.480, 325.000],
  ["M9", 470.680, 325.000],
  ["M9", 481.480, 325.000],
  ["M9", 524.680, 325.000],
  ["M9", 567.880, 325.000],
  ["M9", 578.680, 325.000],
  ["M9", 621.880, 325.000],
  ["M9", 632.680, 325.000],
  ["M9", 17.080, 375.000],
  ["M9", 27.880, 375.000],
  ["M9", 71.080, 375.000],
  ["M9", 81.880, 375.000],
  ["M9", 125.080, 375.000],
  ["M9", 168.280, 375.000],
  ["M9", 179.080, 375.000],
  ["M9", 222.280, 375.000],
  ["M9", 276.280, 375.000],
  ["M9", 319.480, 375.000],
  ["M9", 330.280, 375.000],
  ["M9", 373.480, 375.000],
  ["M9", 427.480, 375.000],
  ["M9", 470.680, 375.000],
  ["M9", 481.480, 375.000],
  ["M9", 524.680, 375.000],
  ["M9", 567.880, 375.000],
  ["M9", 578.680, 375.000],
  ["M9", 621.880, 375.000],
  ["M9", 632.680, 375.000],
  ["M9", 17.080, 425.000],
  ["M9", 27.880, 425.000],
  ["M9", 71.080, 425.000],
  ["M9", 81.880, 425.000],
  ["M9", 125.080, 425.000],
  ["M9", 168.280, 425.000],
  ["M9", 179.080, 425.000],
  ["M9", 222.280, 425.000],
  ["M9", 276.280, 425.000],
  ["M9", 319.480, 425.000],
  ["M9", 330.280, 425.000],
  ["M9", 373.480, 425.000],
  ["M9", 427.480, 425.000],
  ["M9", 470.680, 425.000],
  ["M9", 481.480, 425.000],
  ["M9", 524.680, 425.000],
  ["M9", 567.880, 425.000],
  ["M9", 578.680, 425.000],
  ["M9", 621.880, 425.000],
  ["M9", 632.680, 425.000],
  ["M9", 17.080, 475.000],
  ["M9", 27.880, 475.000],
  ["M9", 71.080, 475.000],
  ["M9", 81.880, 475.000],
  ["M9", 125.080, 475.000],
  ["M9", 168.280, 475.000],
  ["M9", 179.080, 475.000],
  ["M9", 222.280, 475.000],
  ["M9", 276.280, 475.000],
  ["M9", 319.480, 475.000],
  ["M9", 330.280, 475.000],
  ["M9", 373.480, 475.000],
  ["M9", 427.480, 475.000],
  ["M9", 470.680, 475.000],
  ["M9", 481.480, 475.000],
  ["M9", 524.680, 475.000],
  ["M9", 567.880, 475.000],
  ["M9", 578.680, 475.000],
  ["M9", 621.880, 475.000],
  ["M9", 632.680, 475.000],
  ["M9", 17.080, 525.000],
  ["M9", 27.880, 525.000],
  ["M9", 71.080, 525.000],
  ["M9", 81.880, 525.000],
  ["M9", 125.080, 525.000],
  ["M9", 168.280, 525.000],
  ["M9", 179.080, 525.000],
  ["M9", 222.280, 525.000],
  ["M9", 276.280, 525.000],
  ["M9", 319.480, 525.000],
  ["M9", 330.280, 525.000],
  ["M9", 373.480, 525.000],
  ["M9", 427.480, 525.000],
  ["M9", 470.680, 525.000],
  ["M9", 481.480, 525.000],
  ["M9", 524.680, 525.000],
  ["M9", 567.880, 525.000],
  ["M9", 578.680, 525.000],
  ["M9", 621.880, 525.000],
  ["M9", 632.680, 525.000]
]
sources.VSS = [
  ["M9", 46.280, 50.000],
  ["M9", 57.080, 50.000],
  ["M9", 100.280, 50.000],
  ["M9", 143.480, 50.000],
  ["M9", 154.280, 50.000],
  ["M9", 197.480, 50.000],
  ["M9", 251.480, 50.000],
  ["M9", 294.680, 50.000],
  ["M9", 305.480, 50.000],
  ["M9", 348.680, 50.000],
  ["M9", 402.680, 50.000],
  ["M9", 445.880, 50.000],
  ["M9", 456.680, 50.000],
  ["M9", 499.880, 50.000],
  ["M9", 543.080, 50.000],
  ["M9", 553.880, 50.000],
  ["M9", 597.080, 50.000],
  ["M9", 607.880, 50.000],
  ["M9", 46.280, 100.000],
  ["M9", 57.080, 100.000],
  ["M9", 100.280, 100.000],
  ["M9", 143.480, 100.000],
  ["M9", 154.280, 100.000],
  ["M9", 197.480, 100.000],
  ["M9", 251.480, 100.000],
  ["M9", 294.680, 100.000],
  ["M9", 305.480, 100.000],
  ["M9", 348.680, 100.000],
  ["M9", 402.680, 100.000],
  ["M9", 445.880, 100.000],
  ["M9", 456.680, 100.000],
  ["M9", 499.880, 100.000],
  ["M9", 543.080, 100.000],
  ["M9", 553.880, 100.000],
  ["M9", 597.080, 100.000],
  ["M9", 607.880, 100.000],
  ["M9", 46.280, 150.000],
  ["M9", 57.080, 150.000],
  ["M9", 100.280, 150.000],
  ["M9", 143.480, 150.000],
  ["M9", 154.280, 150.000],
  ["M9", 197.480, 150.000],
  ["M9", 251.480, 150.000],
  ["M9", 294.680, 150.000],
  ["M9", 305.480, 150.000],
  ["M9", 348.680, 150.000],
  ["M9", 402.680, 150.000],
  ["M9", 445.880, 150.000],
  ["M9", 456.680, 150.000],
  ["M9", 499.880, 150.000],
  ["M9", 543.080, 150.000],
  ["M9", 553.880, 150.000],
  ["M9", 597.080, 150.000],
  ["M9", 607.880, 150.000],
  ["M9", 46.280, 200.000],
  ["M9", 57.080, 200.000],
  ["M9", 100.280, 200.000],
  ["M9", 143.480, 200.000],
  ["M9", 154.280, 200.000],
  ["M9", 197.480, 200.000],
  ["M9", 251.480, 200.000],
  ["M9", 294.680, 200.000],
  ["M9", 305.480, 200.000],
  ["M9", 348.680, 200.000],
  ["M9", 402.680, 200.000],
  ["M9", 445.880, 200.000],
  ["M9", 456.680, 200.000],
  ["M9", 499.880, 200.000],
  ["M9", 543.080, 200.000],
  ["M9", 553.880, 200.000],
  ["M9", 597.080, 200.000],
  ["M9", 607.880, 200.000],
  ["M9", 46.280, 250.000],
  ["M9", 57.080, 250.000],
  ["M9", 100.280, 250.000],
  ["M9", 143.480, 250.000],
  ["M9", 154.280, 250.000],
  ["M9", 197.480, 250.000],
  ["M9", 251.480, 250.000],
  ["M9", 294.680, 250.000],
  ["M9", 305.480, 250.000],
  ["M9", 348.680, 250.000],
  ["M9", 402.680, 250.000],
  ["M9", 445.880, 250.000],
  ["M9", 456.680, 250.000],
  ["M9", 499.880, 250.000],
  ["M9", 543.080, 250.000],
  ["M9", 553.880, 250.000],
  ["M9", 597.080, 250.000],
  ["M9", 607.880, 250.000],
  ["M9", 46.280, 300.000],
  ["M9", 57.080, 300.000],
  ["M9", 100.280, 300.000],
  ["M9", 143.480, 300.000],
  ["M9", 154.280, 300.000],
  ["M9", 197.480, 300.000],
  ["M9", 251.480, 300.000],
  ["M9", 294.680, 300.000],
  ["M9", 305.480, 300.000],
  ["M9", 348.680, 300.000],
  ["M9", 402.680, 300.000],
  ["M9", 445.880, 300.000],
  ["M9", 456.680, 300.000],
  ["M9", 499.880, 300.000],
  ["M9", 543.080, 300.000],
  ["M9", 553.880, 300.000],
  ["M9", 597.080, 300.000],
  ["M9", 607.880, 300.000],
  ["M9", 46.280, 350.000],
  ["M9", 57.080, 350.000],
  ["M9", 100.280, 350.000],
  ["M9", 143.480, 350.000],
  ["M9", 154.280, 350.000],
  ["M9", 197.480, 350.000],
  ["M9", 251.480, 350.000],
  ["M9", 294.680, 350.000],
  ["M9", 305.480, 350.000],
  ["M9", 348.680, 350.000],
  ["M9", 402.680, 350.000],
  ["M9", 445.880, 350.000],
  ["M9", 456.680, 350.000],
  ["M9", 499.880, 350.000],
  ["M9", 543.080, 350.000],
  ["M9", 553.880, 350.000],
  ["M9", 597.080, 350.000],
  ["M9", 607.880, 350.000],
  ["M9", 46.280, 400.000],
  ["M9", 57.080, 400.000],
  ["M9", 100.280, 400.000],
  ["M9", 143.480, 400.000],
  ["M9", 154.280, 400.000],
  ["M9", 197.480, 400.000],
  ["M9", 251.480, 400.000],
  ["M9", 294.680, 400.000],
  ["M9", 305.480, 400.000],
  ["M9", 348.680, 400.000],
  ["M9", 402.680, 400.000],
  ["M9", 445.880, 400.000],
  ["M9", 456.680, 400.000],
  ["M9", 499.880, 400.000],
  ["M9", 543.080, 400.000],
  ["M9", 553.880, 400.000],
  ["M9", 597.080, 400.000],
  ["M9", 607.880, 400.000],
  ["M9", 46.280, 450.000],
  ["M9", 57.080, 450.000],
  ["M9", 100.280, 450.000],
  ["M9", 143.480, 450.000],
  ["M9", 154.280, 450.000],
  ["M9", 197.480, 450.000],
  ["M9", 251.480, 450.000],
  ["M9", 294.680, 450.000],
  ["M9", 305.480, 450.000],
  ["M9", 348.680, 450.000],
  ["M9", 402.680, 450.000],
  ["M9", 445.880, 450.000],
  ["M9", 456.680, 450.000],
  ["M9", 499.880, 450.000],
  ["M9", 543.080, 450.000],
  ["M9", 553.880, 450.000],
  ["M9", 597.080, 450.000],
  ["M9", 607.880, 450.000],
  ["M9", 46.280, 500.000],
  ["M9", 57.080, 500.000],
  ["M9", 100.280, 500.000],
  ["M9", 143.480, 500.000],
  ["M9", 154.280, 500.000],
  ["M9", 197.480, 500.000],
  ["M9", 251.480, 500.000],
  ["M9", 294.680, 500.000],
  ["M9", 305.480, 500.000],
  ["M9", 348.680, 500.000],
  ["M9", 402.680, 500.000],
  ["M9", 445.880, 500.000],
  ["M9", 456.680, 500.000],
  ["M9", 499.880, 500.000],
  ["M9", 543.080, 500.000],
  ["M9", 553.880, 500.000],
  ["M9", 597.080, 500.000],
  ["M9", 607.880, 500.000]
]
# end generated sources
