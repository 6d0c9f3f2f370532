# ------------------------------------------------------------------
# floorplan.tcl    Die, macros, pins and taps of the top
# ------------------------------------------------------------------

source flow/common/platform.tcl
source flow/top/settings.tcl
read_top_macros
read_top_timing

read_verilog build/rtm_top/1_synth.v
link_design rtm_top

set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }

# ------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------

set tile_master  [[ord::get_db] findMaster rtm_tile]
set plane_master [[ord::get_db] findMaster fakeram7_256x256]
set strip_master [[ord::get_db] findMaster fakeram_256x128]

set tile_width   [um [$tile_master getWidth]]
set tile_height  [um [$tile_master getHeight]]
set plane_width  [um [$plane_master getWidth]]
set plane_height [um [$plane_master getHeight]]
set strip_width  [um [$strip_master getWidth]]

set edge_band    20.0
set feeder_band  40.0
set tile_gap     8.0
set pair_gap     2.0
set row_gap      12.0
set input_band   40.0
set strip_gap    12.0
set east_margin  8.0
set core_margin  1.08

# The gaps between SRAM rows add M2, M4 and M6 tracks for the words that
# cross the band east and west, where the SRAMs leave only M6. They and
# the pin channels (settings.tcl) were widened together, from 8 and
# 24 um, when global route overflowed on M6 in the channels.

# The middle pair's channel also holds the link that ends both role
# chains and the role words that leave it north and south, so it is
# wider than the others.
set middle_pair  2
set middle_extra 24.0

set sram_band          [expr {3 * $plane_height + 4 * $row_gap}]
set pair_width         [expr {2 * $plane_width + $pin_channel}]
set plane_core_width   [expr {5 * $pair_width + 4 * $pair_gap + $middle_extra}]
set strip_block_width  [expr {2 * $strip_width + $pin_channel}]

# West to east: input stage, plane SRAMs, strip SRAMs with the output
# stage around them. A row of four tiles must also fit.
set row_width  [expr {4 * $tile_width + 3 * $tile_gap}]
set raw_width  [expr {2 * $core_margin + $input_band + $plane_core_width + $strip_gap + $strip_block_width + $east_margin}]
set die_width  [expr {ceil(max($raw_width, $row_width + 16.0) / 1.08) * 1.08}]

# Heights from south to north, rounded up to whole rows of 0.27 um.
set raw_height [expr {2 * ($edge_band + $tile_height + $feeder_band) + $sram_band}]
set die_height [expr {ceil($raw_height / 1.08) * 1.08}]

set south_tiles_y [expr {$edge_band}]
set sram_y        [expr {$edge_band + $tile_height + $feeder_band}]
set north_tiles_y [expr {$sram_y + $sram_band + $feeder_band}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "die %.2f x %.2f um, tile %.2f x %.2f um" $die_width $die_height $tile_width $tile_height]

# ------------------------------------------------------------------
# Macro lookup
# ------------------------------------------------------------------

# Instances of one master, sorted by name, so that a plane SRAM's
# place in the list gives its buffer and its row.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_at {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# ------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------

# Tiles 0 to 3 face south from the north row, and 4 to 7 are mirrored
# to face north from the south row. The last number in a name gives
# the tile's lane.
set tiles [instances_of rtm_tile]
if {[llength $tiles] != 8} { error "expected 8 tiles, found [llength $tiles]" }

set tiles_x [expr {($die_width - $row_width) / 2}]
foreach name $tiles {
  regexp {(\d+)\D*$} $name -> lane
  set column [expr {$lane % 4}]
  set x [expr {$tiles_x + $column * ($tile_width + $tile_gap)}]
  if {$lane < 4} {
    place_at $name $x $north_tiles_y R0
  } else {
    place_at $name $x $south_tiles_y MX
  }
}

# ------------------------------------------------------------------
# Plane SRAMs
# ------------------------------------------------------------------

# Three SRAMs make a buffer. SRAM k of every buffer sits in row k,
# and buffers 2p and 2p+1 form face-to-face pair p (MY, then R0) with
# their pins in a shared channel.
set planes [instances_of fakeram7_256x256]
if {[llength $planes] != 30} { error "expected 30 plane SRAMs, found [llength $planes]" }

set core_x [expr {$core_margin + $input_band}]
set east_x [expr {$core_x + $plane_core_width + $strip_gap}]

set position 0
foreach name $planes {
  set buffer   [expr {$position / 3}]
  set row      [expr {$position % 3}]
  set pair     [expr {$buffer / 2}]
  set y [expr {$sram_y + $row_gap + (2 - $row) * ($plane_height + $row_gap)}]
  set x [expr {$core_x + $pair * ($pair_width + $pair_gap) + ($pair > $middle_pair ? $middle_extra : 0.0)}]
  set channel [expr {$pin_channel + ($pair == $middle_pair ? $middle_extra : 0.0)}]
  if {$buffer % 2 == 0} {
    place_at $name $x $y MY
  } else {
    place_at $name [expr {$x + $plane_width + $channel}] $y R0
  }
  incr position
}

# ------------------------------------------------------------------
# Strip SRAMs
# ------------------------------------------------------------------

# Two face-to-face pairs on the east edge, centred on the SRAM band.
set strips [instances_of fakeram_256x128]
if {[llength $strips] != 4} { error "expected 4 strip SRAMs, found [llength $strips]" }

set strip_y [expr {$sram_y + $sram_band / 2 - $plane_height - $row_gap / 2}]
set position 0
foreach name $strips {
  set y [expr {$strip_y + ($position / 2) * ($plane_height + $row_gap)}]
  if {$position % 2 == 0} {
    place_at $name $east_x $y MY
  } else {
    place_at $name [expr {$east_x + $strip_width + $pin_channel}] $y R0
  }
  incr position
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Streams enter on the west edge and leave on the east edge, beside the
# SRAM band. Each tile's chain ends at the tile, so its scan pins sit on
# the edge beside it. Ring, clocks, resets and the rest of scan share
# the north edge.
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

set band_low  [expr {int($sram_y)}]
set band_high [expr {int($sram_y + $sram_band)}]

# Restore crosses the die to the strip staging. Its pins sit at the
# foot of the band, so that its 130 wires can run east along the lowest
# row gap and the south feeder band. With the pins beside the middle
# row, global route overflowed by 1,464 against 236 before the port
# moved west, on M4 and M6 where the role links already crowd.
set restore_high [expr {int($sram_y + $row_gap)}]
set_io_pin_constraint -region left:[expr {$band_low - 10}]-$restore_high \
  -pin_names [port_names {restore_in_*}]
set_io_pin_constraint -region left:$restore_high-$band_high \
  -pin_names [port_names {wf_in_* aux_in_* img_in_*}]
set_io_pin_constraint -region right:$band_low-$band_high \
  -pin_names [port_names {wf_out_* img_out_* save_out_*}]
for {set lane 0} {$lane < 8} {incr lane} {
  set low  [expr {int($tiles_x + ($lane % 4) * ($tile_width + $tile_gap))}]
  set high [expr {int($low + $tile_width)}]
  set edge [expr {$lane < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -region $edge:$low-$high \
    -pin_names [port_names [list "scan_in\[$lane\]" "scan_out\[$lane\]"]]
}
set_io_pin_constraint -region top:* \
  -pin_names [port_names {clk rst_n ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_in[8] scan_out[8]}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

report_design_area
write_db build/rtm_top/2_floorplan.odb
