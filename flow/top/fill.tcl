# ------------------------------------------------------------------
# fill.tcl    Top filler and decap placement
# ------------------------------------------------------------------

# Decap cells carry M1 shapes beside their rails. Placed before the
# router, they are routed around rather than broken against.
# The placer fills each gap with the Vt of the cells beside it.
proc place_fill {} {
  set fillers {}
  foreach tag $::vt_tags {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_$tag
    }
  }
  filler_placement $fillers
  check_placement
}
