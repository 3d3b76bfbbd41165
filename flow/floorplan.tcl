source flow/setup.tcl

set block [ord::get_db_block]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Snaps a length in microns down to a whole number of steps.
proc snap {value step} {
  format %.3f [expr {floor($value / $step + 1e-6) * $step}]
}

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Cell area of the units whose instance names match one of the patterns.
proc unit_area {patterns} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        break
      }
    }
  }
  return $area
}

# FLOORPLAN OF AN EARLIER RELEASE
# A release that keeps the outline, macros and pins of an earlier layout
# reads them from its floorplan, written by scripts/floorplan_def.py.
if {[info exists floorplan_from]} {
  read_def -floorplan_initialize $floorplan_from
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {![$inst isPlaced]} { error "floorplan: macro [$inst getName] has no place in $floorplan_from" }
      $inst setPlacementStatus LOCKED
    }
  }
  set core [$block getCoreArea]
  set core_height [microns [$core dy]]
  set die [$block getDieArea]
  puts [format "floorplan: from %s, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $floorplan_from [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] $core_height \
    [expr {100 * ($cell_area + $macro_area) / ([microns [$core dx]] * $core_height)}]]
} else {
  # OUTLINE
  # The die, margins included, is the 1.5:1 rectangle. Its core height is a
  # whole number of eight-row steps, so that macros flush with the north and
  # south core edges land on the M4 pin grid of 48 nm, and the width comes in
  # eight-site steps. With the height fixed, the width that gives the exact
  # utilization and the one that gives the exact aspect ratio differ, and the
  # width between them keeps both within their bounds.
  foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
  }
  set row_height [microns [$site getHeight]]
  set site_width [microns [$site getWidth]]
  set height_step [expr {8 * $row_height}]
  set width_step [expr {8 * $site_width}]

  # Of the two heights nearest the aim, the one that meets both bounds
  # with more room is kept.
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set steps [expr {sqrt($core_area / $aspect) / $height_step}]
  set best ""
  foreach height_steps [list [expr {int(floor($steps))}] [expr {int(ceil($steps))}]] {
    set height [expr {$height_steps * $height_step}]
    set width_for_utilization [expr {$core_area / $height}]
    set width_for_aspect [expr {$aspect * ($height + 2 * $core_margin) - 2 * $core_margin}]
    set width [expr {round(($width_for_utilization + $width_for_aspect) / 2 / $width_step) * $width_step}]
    set aspect_error [expr {abs(($width + 2 * $core_margin) / ($height + 2 * $core_margin) / $aspect - 1) / $aspect_tolerance}]
    set utilization_error [expr {abs(($cell_area + $macro_area) / ($width * $height) - $utilization) / $utilization_tolerance}]
    set miss [expr {max($aspect_error, $utilization_error)}]
    if {$best eq "" || $miss < $best} {
      set best $miss
      set core_height $height
      set core_width $width
    }
  }
  set core_x0 $core_margin
  set core_y0 $core_margin
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]
  set die_x1 [expr {$core_x1 + $core_margin}]
  set die_y1 [expr {$core_y1 + $core_margin}]

  set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {abs($die_x1 / $die_y1 - $aspect) > $aspect_tolerance * $aspect
      || abs($start_utilization - $utilization) > $utilization_tolerance} {
    error [format "floorplan: die %.2f x %.2f um at %.1f%% utilization misses the outline" \
      $die_x1 $die_y1 [expr {100 * $start_utilization}]]
  }

  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers

  puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um (%.4f:1, %.0f um2), core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $die_x1 $die_y1 [expr {$die_x1 / $die_y1}] [expr {$die_x1 * $die_y1}] \
    $core_width $core_height [expr {100 * $start_utilization}]]

  # MACROS
  proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
  }

  proc place_at {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  }

  set banks [macros_of fakeram_256x128]
  set windows [macros_of fakeram7_64x256]
  set moments [lsearch -all -inline -glob $windows *moments*]
  set pilots [lsearch -all -inline -glob $windows *pilot*]
  if {[llength $banks] != 4 || [llength $moments] != 1 || [llength $pilots] != 1} {
    error "floorplan: expected four delay banks and one moments and one pilots window macro, found $banks $windows"
  }

  set bank_master [[ord::get_db] findMaster fakeram_256x128]
  set window_master [[ord::get_db] findMaster fakeram7_64x256]
  set bank_width [microns [$bank_master getWidth]]
  set bank_height [microns [$bank_master getHeight]]
  set window_width [microns [$window_master getWidth]]
  set window_height [microns [$window_master getHeight]]

  # The west strip takes the ingress, the Stokes units and the accumulators,
  # which face the pins of the window macros; the east strip takes the
  # derotator and the coefficient registers.
  set west_area [unit_area {u_ingress* *stokes* *moments* *pilot_sums*}]
  set east_area [unit_area {u_derotator* u_coeff*}]
  set west_width [expr {max($accumulator_strip, $west_area / ($core_height * $strip_density))}]
  set east_width [expr {$east_area / ($core_height * $strip_density)}]

  # Window macros in one column, pins west, flush with the north and south
  # core edges; the window control takes the gap between them.
  set window_x [snap [expr {$core_x0 + $west_width + $macro_halo + $width_step}] $width_step]
  place_at $moments $window_x [expr {$core_y1 - $window_height}] R0
  place_at $pilots $window_x $core_y0 R0

  # Delay banks in two facing pairs flush north, the west bank of a pair
  # mirrored, so both pin edges open into the channel between them.
  set pair_width [expr {2 * $bank_width + $delay_channel}]
  set buffer_west [expr {$window_x + $window_width + 2 * $macro_halo + $macro_gap}]
  set buffer_east [expr {$core_x1 - $east_width - 2 * $macro_halo - $macro_gap}]
  if {$buffer_east - $buffer_west < 2 * $pair_width} {
    error "floorplan: the delay buffer needs [expr {2 * $pair_width}] um between $buffer_west and $buffer_east"
  }
  set bank_y [expr {$core_y1 - $bank_height}]
  set pair_x [list [snap $buffer_west $width_step] [snap [expr {$buffer_east - $pair_width}] $width_step]]
  foreach pair {0 1} {
    set x [lindex $pair_x $pair]
    place_at [lindex $banks [expr {2 * $pair}]] $x $bank_y MY
    place_at [lindex $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $delay_channel}] $bank_y R0
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

if {![info exists floorplan_from]} {
  # PINS
  # No pin stands over a macro that meets the north or south core edge.
  set excluded {}
  set north_blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    if {[microns [$box yMax]] >= $core_y1 - 0.01} {
      lappend excluded -exclude top:$x0-$x1
      lappend north_blocked [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]]
    }
    if {[microns [$box yMin]] <= $core_y0 + 0.01} { lappend excluded -exclude bottom:$x0-$x1 }
  }

  # Each scan chain has its input and output side by side on the north edge,
  # the chains spread west to east in their order, so that the stitching can
  # give each chain the stripe of flops below its pins.
  set chains [expr {$scan_core_chains + 1}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$core_x0 + ($chain + 0.5) * $core_width / $chains}]
    foreach span [lsort -real -index 0 $north_blocked] {
      lassign $span x0 x1
      if {$x > $x0 && $x < $x1} {
        set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
      }
    }
    set x [expr {min(max($x, $core_x0 + 1.0), $core_x1 - 1.0)}]
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set_io_pin_constraint -pin_names $pair -region top:[expr {$x - 1.0}]-[expr {$x + 1.0}]
    set_io_pin_constraint -pin_names $pair -group -order
  }

  set groups {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^scan_(in|out)\[} $name]} continue
    set side ""
    foreach {pattern edge} $pin_sides {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    if {$side eq ""} { error "floorplan: no side for port $name" }
    dict lappend groups $side $name
  }
  dict for {side names} $groups {
    set_io_pin_constraint -pin_names $names -region $side:*
  }

  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance [expr {2 * $core_margin}] {*}$excluded
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails on M1 and M2, M5 and M6 straps over cells and macros, sparse M7
# straps that join M6 to M8 (both horizontal), and M8 and M9 as the
# block's supply pins.
# The pitches come from the drop maps. M5 at 5.4 um feeds the rows of each
# delay-buffer channel from both ends, M7 at 21.6 um shortens the M6 runs
# to the nearest M7 strap, and M8 at 10.8 um puts a strap within 7 um of
# the north edge, whose current otherwise climbed 16 um of M7 alone.
define_pdn_grid -name core_grid -voltage_domains Core -pins {M8 M9}
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
# The M6 pairs are centred on the core height, so that the rows at the
# north and south edges each have a pair within half a pitch. With a fixed
# offset the last pair can fall up to a pitch below the north edge, and
# the M5 straps then carry the delay buffer's north rows alone.
set m6_pitch 10.8
set m6_pair [expr {2 * 0.288 + 0.096}]
set m6_spare [expr {fmod($core_height - $m6_pair, $m6_pitch)}]
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [format %.3f [expr {$m6_spare / 2}]]
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 10.8
# Wide straps on M8 and M9 need 1.0 um to a neighbour along a long run.
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default via arrays from M6 up break the cut spacing of the kit's
# deck, so their cut pitch is set.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# The macro supply pins are M4 stripes, which the M5 straps cross.
define_pdn_grid -name macro_grid -voltage_domains Core -macro \
  -cells $macro_grid_cells -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}
pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
report_stage floorplan
