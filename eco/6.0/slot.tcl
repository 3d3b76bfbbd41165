# The tall slot: 1:1.5 with the long axis south to north, and the pins of
# 5.0 turned a quarter clockwise.
set slot_aspect [expr {1 / 1.5}]
set slot_aspect_text 1:1.5
set slot_aspect_label "width over height, long axis south to north"
set slot_sides {
  in_*        north
  out_*       south
  reg_*       west
  cfg_*       west
  core_clk    east
  core_rst_n  east
  scan_*      east
}
