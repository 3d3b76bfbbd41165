# Release 6.0 lays 5.0 out anew in a tall slot, so this check takes the
# outline of 1:1.5 width to height within the locked die area, the ports
# turned a quarter clockwise with their order held against 5.0's final DEF
# (EARLIER_DEF), no pin over a macro on any edge, and the delay macros as
# the stacked column or the facing pair with the window macro in R0 or
# R180. MX and R180 put a macro's M4 pins 24 nm off the 48 nm grid, so the
# pin centres are tested against the M4 tracks in place of the macro's
# lower edge. The rest is the 5.0 check with its figures.
set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc finish {stage} {
  global failures
  if {$failures} {
    puts "check_floorplan: $stage FAILED ($failures)"
    exit 1
  }
  puts "check_floorplan: $stage passed"
  exit 0
}

# INPUTS
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
if {$stage ni {floorplan place}} {
  fail "STAGE is '$stage', not floorplan or place"
  set stage [expr {$stage eq "" ? "unknown stage" : $stage}]
}
set inputs {}
foreach name {DEF LEF_FILES EARLIER_DEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  } else {
    lappend inputs {*}$::env($name)
  }
}
foreach file $inputs {
  if {![file readable $file]} { fail "$file is missing" }
}
if {$failures} { finish $stage }

# SETTINGS
# The release's own file is read after the common one, with FLOW_SETTINGS
# cleared so that no other release's file comes in. It names the start DEF
# under FLOW_DIR, which is not read here.
unset -nocomplain ::env(FLOW_SETTINGS)
source flow/config.tcl
if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) [file dirname [file dirname $::env(DEF)]]
}
source eco/6.0/flow.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {$value / double($::units)}
}

# TARGETS
set target_utilization 0.54
set target_aspect [expr {1 / 1.5}]   ;# die width over height
set target_die_area 25200.0
set target_signal_layers M2-M7
set target_supply_layers {M8 M9}
set target_chains 16
set target_chain_limit 440
set target_accumulator_strip 25.0
set target_delay_channel 21.168      ;# release 5.0's facing channel
set target_delay_master fakeram7_256x256
set target_window_master fakeram_256x128
set target_orientations {R0 MY MX R180}
set target_edge_reach 0.05           ;# a macro this near a core edge meets it
set target_control_pins {core_clk core_rst_n scan_en scan_mode}
set target_scan_port_edge right
set target_pin_sides {
  in_*        top
  out_*       bottom
  reg_*       left
  cfg_*       left
  core_clk    right
  core_rst_n  right
  scan_*      right
}
set compass {top north bottom south left west right east}

# FLOW SETTINGS
if {$utilization != $target_utilization} { fail "utilization is set to $utilization" }
if {abs($aspect - $target_aspect) > 1e-9} { fail "aspect ratio is set to $aspect" }
if {$signal_layers ne $target_signal_layers} { fail "signal layers are set to $signal_layers" }
if {$scan_core_chains != $target_chains} { fail "$scan_core_chains core chains are set" }
if {$scan_chain_limit > $target_chain_limit} { fail "the chain limit is set to $scan_chain_limit" }
if {$scan_port_edge ne $target_scan_port_edge} { fail "the scan port edge is set to $scan_port_edge" }
if {$accumulator_strip < $target_accumulator_strip} { fail "the accumulator strip is set to $accumulator_strip um" }
if {$delay_channel < $target_delay_channel} { fail "the delay channel is set to $delay_channel um" }
if {[lrange $pin_sides 0 end] ne [lrange $target_pin_sides 0 end]} { fail "the pin sides are set to [lrange $pin_sides 0 end]" }

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set die_area [expr {$die_width * $die_height}]
if {abs($die_width / $die_height / $target_aspect - 1) > 0.01} {
  fail [format "die is %.2f x %.2f um (%.4f:1), not 1:1.5 south to north within 1%%" \
    $die_width $die_height [expr {$die_width / $die_height}]]
}
if {$die_area > $target_die_area} {
  fail [format "die area is %.0f um2, over %.0f um2" $die_area $target_die_area]
}
puts [format "check_floorplan: die %.2f x %.2f um (%.4f:1, 1:%.4f, %.0f um2)" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_height / $die_width}] $die_area]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "check_floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $used}]]
# The utilization is set at the floorplan; placement adds scan cells,
# buffers and taps to it.
if {$stage eq "floorplan" && abs($used - $target_utilization) > 0.005} {
  fail [format "the floorplan starts at %.2f%% utilization" [expr {100 * $used}]]
}

# MACROS
# Each lies in the core, locked, in one of the four upright orientations,
# with its halo clear of the other macros and every M4 signal pin centred
# on an M4 track of the DEF.
set halo [expr {round($macro_halo * $units)}]
set pin_layer [$tech findLayer M4]
set track_grid [$block findTrackGrid $pin_layer]
set horizontal [expr {[$pin_layer getDirection] eq "HORIZONTAL"}]
if {$track_grid eq "NULL"} {
  fail "the DEF has no M4 tracks"
  set tracks {}
} else {
  set tracks [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
}
foreach track $tracks {
  set on_track([expr {2 * $track}]) 1
}

# Signal pins of each macro: the edge they stand on and the count, which
# the channel test needs.
array set pin_edge {}
array set signal_pins {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { fail "$name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  if {[$inst getOrient] ni $target_orientations} { fail "$name is [$inst getOrient], not one of $target_orientations" }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + 2 * $halo && [$near xMin] < [$box xMax] + 2 * $halo &&
        [$box yMin] < [$near yMax] + 2 * $halo && [$near yMin] < [$box yMax] + 2 * $halo} {
      fail "$name and [$other getName] are closer than their halos"
    }
  }

  set pins 0
  set off 0
  set first_off ""
  set edges {}
  set signals 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr signals
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "M4"} continue
      incr pins
      set centre [expr {$horizontal ? [$rect yMin] + [$rect yMax] : [$rect xMin] + [$rect xMax]}]
      if {![info exists on_track($centre)]} {
        if {[incr off] == 1} {
          set first_off [format "%s at %.4f um" [[$iterm getMTerm] getName] [microns [expr {$centre / 2.0}]]]
        }
      }
      if {[$rect xMin] == [$box xMin]} {
        lappend edges west
      } elseif {[$rect xMax] == [$box xMax]} {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  set edges [lsort -unique $edges]
  set pin_edge($name) [expr {[llength $edges] == 1 ? [lindex $edges 0] : "mixed"}]
  set signal_pins($name) $signals
  puts [format "check_floorplan: %s %s at %.3f %.3f, %d M4 signal pins on the %s edge, %d on the M4 tracks" \
    [string map {\\ {}} $name] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
    $pins $pin_edge($name) [expr {$pins - $off}]]
  if {$pins == 0} {
    fail "$name has no M4 signal pins"
  } elseif {$off} {
    fail "$off of $pins M4 signal pins of $name are off the M4 tracks (first $first_off)"
  }
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $found]] { lindex $entry 2 }
}

# Delay macros: the stacked column, both R0 flush east with their pins
# west, one flush north and one flush south; or the facing pair, MY west
# of R0 in the same rows, the R0 one flush east, with pins into the channel
# between them. The channel's rows must hold one crossing track for every
# macro wire that opens into it, on the layers that cross the pin layer.
set delays [macros_of $target_delay_master]
if {[llength $delays] != 2} { fail "[llength $delays] delay macros of $target_delay_master" }
set start_point ""
if {[llength $delays] == 2} {
  lassign $delays west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set west_name [$west getName]
  set east_name [$east getName]
  set orientations "[$west getOrient] [$east getOrient]"
  set sides "$pin_edge($west_name) $pin_edge($east_name)"
  if {$orientations eq "R0 R0" && $sides eq "west west"} {
    set start_point "stacked column"
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $delays] south north
    foreach delay $delays {
      if {[[$delay getBBox] xMax] != [$core xMax]} { fail "[$delay getName] is not flush east" }
    }
    if {[[$north getBBox] yMax] != [$core yMax]} { fail "[$north getName] is not flush north" }
    if {[[$south getBBox] yMin] != [$core yMin]} { fail "[$south getName] is not flush south" }
    set gap [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    puts [format "check_floorplan: delay macros in the stacked column, %.2f um apart, %.2f um clear of both halos" \
      $gap [expr {$gap - 2 * $macro_halo}]]
  } elseif {$orientations eq "MY R0" && $sides eq "east west"} {
    set start_point "facing pair"
    if {[$east_box xMax] != [$core xMax]} { fail "$east_name is not flush east" }
    if {[$west_box yMin] != [$east_box yMin] || [$west_box yMax] != [$east_box yMax]} {
      fail "$west_name and $east_name do not stand in the same rows"
    }
    scan $target_signal_layers M%d-M%d lowest highest
    set supply 0.0
    foreach layer [$tech getLayers] {
      set level [$layer getRoutingLevel]
      if {$level < $lowest || $level > $highest || ($level - [$pin_layer getRoutingLevel]) % 2 == 0} continue
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        fail "no tracks on [$layer getName]"
        continue
      }
      set supply [expr {$supply + 1.0 / [microns [lindex [$grid getGridPatternX 0] 2]]}]
    }
    set wires [expr {$signal_pins($west_name) + $signal_pins($east_name)}]
    set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    set tracks [expr {($channel - 2 * $macro_halo) * $supply}]
    puts [format "check_floorplan: delay macros in the facing pair, channel %.3f um, %.0f crossing tracks for %d wires" \
      $channel $tracks $wires]
    if {$channel < $target_delay_channel - 0.0005} {
      fail [format "the channel between $west_name and $east_name is %.3f um, under %.3f um" $channel $target_delay_channel]
    }
    if {$tracks < $wires} {
      fail [format "the channel between $west_name and $east_name is %.3f um, %.0f tracks for %d wires" $channel $tracks $wires]
    }
  } else {
    fail "the delay macros are $orientations with pins $sides, neither the stacked column (R0 R0, pins west) nor the facing pair (MY R0, pins into the channel)"
  }
}

# Window macro: R0 with its pins west and the accumulator strip west of
# it, or R180 with its pins east and the strip east of it, in the rows
# above the delay macros that reach east of it.
set windows [macros_of $target_window_master]
if {[llength $windows] != 1} { fail "[llength $windows] window macros of $target_window_master" }
foreach window $windows {
  set name [$window getName]
  set box [$window getBBox]
  set short [expr {round(1000 * [microns [expr {[$core yMax] - [$box yMax]}]])}]
  if {[$window getOrient] eq "R0" && $pin_edge($name) eq "west"} {
    set strip [expr {[microns [expr {[$box xMin] - [$core xMin]}]] - $macro_halo}]
    if {$strip < $target_accumulator_strip} { fail [format "the accumulator strip west of $name is %.2f um" $strip] }
    puts [format "check_floorplan: window macro R0, pins west, %d nm short of flush north, strip %.2f um west of it" \
      $short $strip]
  } elseif {[$window getOrient] eq "R180" && $pin_edge($name) eq "east"} {
    set strip [expr {[microns [expr {[$core xMax] - [$box xMax]}]] - $macro_halo}]
    set rows_from [$box yMin]
    foreach macro $macros {
      if {$macro eq $window} continue
      set other [$macro getBBox]
      if {[$other xMax] > [$box xMax] && [$other yMin] - $halo < [$box yMax]} {
        set rows_from [expr {max($rows_from, [$other yMax] + $halo)}]
      }
    }
    set rows [microns [expr {[$box yMax] - $rows_from}]]
    if {$strip < $target_accumulator_strip} { fail [format "the accumulator strip east of $name is %.2f um" $strip] }
    if {$rows <= 0} { fail "$name has no rows east of it above the delay macros" }
    puts [format "check_floorplan: window macro R180, pins east, %d nm short of flush north, strip %.2f um east of it over %.2f um of rows" \
      $short $strip [expr {max($rows, 0.0)}]]
  } else {
    fail "$name is [$window getOrient] with pins $pin_edge($name), neither R0 with pins west nor R180 with pins east"
  }
}
if {$start_point ne ""} { puts "check_floorplan: starting point $start_point" }

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      if {[incr intruders] <= 5} { fail "[$inst getName] stands in the halo of [$macro getName]" }
    }
  }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells stand in macro halos" }

# PINS
proc pin_edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return ""
}

scan $target_signal_layers M%d-M%d lowest highest
set placed_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $target_supply_layers} { fail "supply pin $name on $layer" }
      }
    }
    continue
  }
  set side ""
  foreach {pattern edge} $target_pin_sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set edge [pin_edge_of $box]
  if {$side eq ""} {
    fail "port $name has no edge in the targets"
  } elseif {$edge ne $side} {
    fail "port $name is not on the [dict get $compass $side] edge"
  }
  if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
    fail "port $name is on [$layer getName]"
  }
  if {$edge ne ""} {
    set along [expr {$edge in {top bottom} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    dict lappend placed_pins $edge [list $along $name]
  }
}

# PIN ORDER
# Each edge's pins in order, west to east along the north and south edges
# and south to north along the west and east edges. Two pins at one
# position leave the order open, so that fails.
proc edge_order {pins what} {
  set order {}
  foreach edge {top right bottom left} {
    set sorted [lsort -integer -index 0 [expr {[dict exists $pins $edge] ? [dict get $pins $edge] : {}}]]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      if {[lindex $sorted $index 0] == [lindex $sorted [expr {$index - 1}] 0]} {
        fail "$what: ports [lindex $sorted [expr {$index - 1}] 1] and [lindex $sorted $index 1] share a position on the [dict get $::compass $edge] edge"
      }
    }
    dict set order $edge [lmap entry $sorted { lindex $entry 1 }]
  }
  return $order
}

# Signal pins of the earlier DEF, turned a quarter clockwise: a point
# (x, y) of a die of width W goes to (y, W - x), so its west edge becomes
# the north edge and so on round.
proc turned_pins {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
    fail "$path has no rectangular die area"
    return {}
  }
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < $start} {
    fail "$path has no pins section"
    return {}
  }
  set section [string range $text $start $end]
  unset text
  set turn {left top top right right bottom bottom left}
  set width [expr {$x1 - $x0}]
  set pins {}
  foreach entry [lrange [split [string map [list "\n    - " \x01] $section] \x01] 1 end] {
    set name [lindex [split [string trim $entry]] 0]
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {![regexp {\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> left bottom right top]
        || ![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orientation]} {
      fail "port $name of $path has no shape or place"
      continue
    }
    if {$orientation ne "N"} {
      fail "port $name of $path is placed $orientation, which this check does not turn"
      continue
    }
    set pin_x0 [expr {$x + $left}]
    set pin_y0 [expr {$y + $bottom}]
    set pin_x1 [expr {$x + $right}]
    set pin_y1 [expr {$y + $top}]
    if {$pin_y1 == $y1} {
      set edge top
    } elseif {$pin_y0 == $y0} {
      set edge bottom
    } elseif {$pin_x0 == $x0} {
      set edge left
    } elseif {$pin_x1 == $x1} {
      set edge right
    } else {
      fail "port $name of $path is on no edge"
      continue
    }
    set turned_x [expr {($pin_y0 + $pin_y1) - 2 * $y0}]
    set turned_y [expr {2 * $width - ($pin_x0 + $pin_x1 - 2 * $x0)}]
    set turned_edge [dict get $turn $edge]
    dict lappend pins $turned_edge [list [expr {$turned_edge in {top bottom} ? $turned_x : $turned_y}] $name]
  }
  return $pins
}

set earlier $::env(EARLIER_DEF)
set now [edge_order $placed_pins "this layout"]
set was [edge_order [turned_pins $earlier] "the turned earlier layout"]
set now_edge [dict create]
set was_edge [dict create]
dict for {edge names} $now { foreach name $names { dict set now_edge $name $edge } }
dict for {edge names} $was { foreach name $names { dict set was_edge $name $edge } }
dict for {name edge} $now_edge {
  if {![dict exists $was_edge $name]} {
    fail "port $name is not in the earlier layout"
  } elseif {[dict get $was_edge $name] ne $edge} {
    fail "port $name is on the [dict get $compass $edge] edge, the turned earlier layout has it on the [dict get $compass [dict get $was_edge $name]] edge"
  }
}
dict for {name edge} $was_edge {
  if {![dict exists $now_edge $name]} { fail "port $name of the earlier layout has no pin on an edge here" }
}

# Ranks among the pins that both layouts put on the edge, so that one
# pin on a wrong edge is named once rather than moving every rank
# after it.
set differ 0
set counts {}
foreach edge {top right bottom left} {
  set here [lmap name [dict get $now $edge] {
    if {![dict exists $was_edge $name] || [dict get $was_edge $name] ne $edge} continue
    set name
  }]
  set there [lmap name [dict get $was $edge] {
    if {![dict exists $now_edge $name] || [dict get $now_edge $name] ne $edge} continue
    set name
  }]
  set from [expr {$edge in {top bottom} ? "west" : "south"}]
  foreach name $here expected $there {
    if {$name eq $expected} continue
    incr differ
    fail "port $name is pin [expr {[lsearch -exact $here $name] + 1}] from the $from on the [dict get $compass $edge] edge, [expr {[lsearch -exact $there $name] + 1}] in the turned earlier order"
  }
  lappend counts "[llength [dict get $now $edge]] [dict get $compass $edge]"
}
puts "check_floorplan: pin order against $earlier turned a quarter clockwise: [join $counts {, }], $differ out of rank"

# PINS OVER MACROS
# No pin stands over a macro that meets a core edge, and the clock, reset
# and test controls stay clear of its halo too, since they must come in
# beside it.
set reach [expr {round($target_edge_reach * $units)}]
foreach macro $macros {
  set keep [$macro getBBox]
  set edges {}
  if {[$keep yMax] >= [$core yMax] - $reach} { lappend edges top }
  if {[$keep yMin] <= [$core yMin] + $reach} { lappend edges bottom }
  if {[$keep xMin] <= [$core xMin] + $reach} { lappend edges left }
  if {[$keep xMax] >= [$core xMax] - $reach} { lappend edges right }
  set over {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set edge [pin_edge_of $box]
      if {$edge ni $edges} continue
      if {$edge in {top bottom}} {
        set low [$box xMin]
        set high [$box xMax]
        set keep_low [$keep xMin]
        set keep_high [$keep xMax]
      } else {
        set low [$box yMin]
        set high [$box yMax]
        set keep_low [$keep yMin]
        set keep_high [$keep yMax]
      }
      if {$high > $keep_low && $low < $keep_high} {
        lappend over $name
        fail "port $name stands over [$macro getName] on the [dict get $compass $edge] edge"
      }
      if {$name in $target_control_pins && $high > $keep_low - $halo && $low < $keep_high + $halo} {
        fail "port $name stands within the halo of [$macro getName]"
      }
    }
  }
  if {[llength $edges]} {
    puts "check_floorplan: pins over [string map {\\ {}} [$macro getName]] ([join [lmap edge $edges { dict get $compass $edge }]]): [expr {[llength $over] ? [join $over] : "none"}]"
  }
}

# SUPPLY
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "$net grid: $message" }
}

# Each M4 supply pin of a macro is crossed by the M5 straps of the macro
# grid, with a via to it.
foreach net {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach macro [concat $delays $windows] {
    set pins 0
    set bare 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ne [expr {$net eq "VDD" ? "POWER" : "GROUND"}]} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "M4"} continue
        incr pins
        set joined 0
        foreach point $vias {
          lassign $point x y
          if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set joined 1
            break
          }
        }
        if {!$joined} { incr bare }
      }
    }
    puts "check_floorplan: [string map {\\ {}} [$macro getName]] $net: $pins M4 supply pins, [expr {$pins - $bare}] joined to M5"
    if {$pins == 0 || $bare} { fail "[$macro getName] has $bare of $pins M4 $net pins without a via to M5" }
  }
}

if {$stage eq "floorplan"} { finish $stage }

# SCAN CHAINS
# Chains are traced from scan_in to scan_out, whose ports stand on the
# east edge.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Scan inputs and output ports that a net reaches through buffers and
# pairs of inverters, which repair may put on the links.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $inverted]
      }
    }
  }
  return $found
}

# Whether a flop's data input sees, within a few gates, a flop of another
# clock or a reset pin, as synchronizer first stages do.
proc fed_from_afar {inst domain} {
  global domain_of
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {core_rst_n cfg_rst_n}} { return 1 }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[info exists domain_of([$source getName])]} {
        if {$domain_of([$source getName]) ne $domain} { return 1 }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} { lappend next [$input getNet] }
      }
    }
    set frontier $next
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} { fail "[$inst getName] is no scan flop" }
    continue
  }
  set domain_of([$inst getName]) [clock_root [$inst findITerm CLK]]
  incr scan_flops
}

set chained 0
for {set chain 0} {$chain <= $target_chains} {incr chain} {
  set domain [expr {$chain < $target_chains ? "core_clk" : "cfg_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $chain forks or breaks after [expr {$last eq "" ? "its input" : $last}]"
      break
    }
    lassign [lindex $loads 0] load inverted
    if {$inverted} { fail "chain $chain is inverted after [expr {$last eq "" ? "its input" : $last}]" }
    if {[string match *BTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends at [$load getName]" }
      break
    }
    set inst [$load getInst]
    set last [$inst getName]
    if {[info exists seen($last)]} {
      fail "chain $chain passes $last twice"
      break
    }
    set seen($last) $chain
    if {$domain_of($last) ne $domain} { fail "chain $chain holds $last of $domain_of($last)" }
    incr length
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  incr chained $length
  if {$last ne "" && [fed_from_afar [$block findInst $last] $domain]} {
    fail "chain $chain ends on $last, which is fed from another clock or a reset pin"
  }
  if {$chain < $target_chains && $length > $target_chain_limit} {
    fail "chain $chain holds $length flops, over $target_chain_limit"
  }
  puts "check_floorplan: chain $chain holds $length flops of $domain"
}
foreach name [array names domain_of] {
  if {![info exists seen($name)]} {
    if {[incr unchained] <= 5} { fail "$name of $domain_of($name) is in no chain" }
  }
}
puts "check_floorplan: $chained of $scan_flops scan flops in chains"

finish $stage
