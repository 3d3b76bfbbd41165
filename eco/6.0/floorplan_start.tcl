source flow/setup.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::units)}
}

proc snap {value step} {
  format %.3f [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  format %.3f [expr {ceil($value / $step - 1e-6) * $step}]
}

# AREAS
set cell_area 0.0
set macro_area 0.0
set band_area [dict create accumulators 0.0 derotator 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  foreach {band patterns} {accumulators {*moments* *pilot_sums*} derotator {u_derotator* u_coeff*}} {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set band_area $band [expr {[dict get $band_area $band] + $area}]
        break
      }
    }
  }
}
set area [expr {$cell_area + $macro_area}]

# OUTLINE
# The smallest die whose starting utilization and aspect ratio both lie
# within their bounds. The core height moves in eight-row steps, so that
# macros flush with a core edge stay on the M4 pin grid, and the width in
# eight-site steps.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set height_step [expr {8 * [microns [$site getHeight]]}]
set width_step [expr {8 * [microns [$site getWidth]]}]
set high_utilization [expr {$utilization + $utilization_tolerance - 0.0005}]
set low_utilization [expr {$utilization - $utilization_tolerance + 0.0005}]
set low_aspect [expr {$aspect * (1 - $aspect_tolerance + 0.0005)}]
set high_aspect [expr {$aspect * (1 + $aspect_tolerance - 0.0005)}]

set best ""
set first_steps [expr {int(floor(sqrt($area / $high_utilization / $high_aspect) / $height_step)) - 2}]
for {set steps $first_steps} {$steps <= $first_steps + 8} {incr steps} {
  set height [expr {$steps * $height_step}]
  set die_height [expr {$height + 2 * $core_margin}]
  set least [expr {max($area / ($height * $high_utilization), $low_aspect * $die_height - 2 * $core_margin)}]
  set most [expr {min($area / ($height * $low_utilization), $high_aspect * $die_height - 2 * $core_margin)}]
  set width [snap_up $least $width_step]
  if {$width > $most} continue
  set die_area [expr {($width + 2 * $core_margin) * $die_height}]
  if {$best eq "" || $die_area < $best} {
    set best $die_area
    set core_width $width
    set core_height $height
  }
}
if {$best eq ""} { error "floorplan: no outline meets the utilization and aspect bounds" }

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
set start_utilization [expr {$area / ($core_width * $core_height)}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um (%.4f:1, %.0f um2), core %.2f x %.2f um, utilization %.2f%%" \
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
  puts [format "floorplan: %s %s at %.3f %.3f" $name $orientation $x $y]
}

set banks [macros_of fakeram7_256x256]
set windows [macros_of fakeram_256x128]
if {[llength $banks] != 2 || [llength $windows] != 1} {
  error "floorplan: expected two delay macros and one window macro, found $banks $windows"
}
set bank_master [[ord::get_db] findMaster fakeram7_256x256]
set window_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set window_width [microns [$window_master getWidth]]
set window_height [microns [$window_master getHeight]]

# Two starting points. In the stacked column both delay macros stand flush
# east with their pins west, one flush north and one flush south, and the
# east pins come in through the gap between them. The window macro stands
# flush north in the west with its pins west into the accumulator strip.
# In the facing pair the delay macros face across a channel, flush east,
# between the ingress band at the north and the derotator band at the
# south. The window macro then shares rows with the pair, so it stands in
# R180 in the northwest, pins east into the accumulators above the pair.
# MX and R180 turn the pin grid upside down, so such a macro stands 24 nm
# short of flush, where its M4 pin centres fall on the tracks again.
set flip_offset 0.024
set row_step [microns [$site getHeight]]
switch $macro_place {
  column {
    set strip [expr {max($accumulator_strip, [dict get $band_area accumulators] / ($window_height * $strip_density))}]
    set window_x [snap_up [expr {$core_x0 + $strip + $macro_halo}] $width_step]
    place_at [lindex $windows 0] $window_x [expr {$core_y1 - $window_height}] R0
    set bank_x [expr {$core_x1 - $bank_width}]
    place_at [lindex $banks 0] $bank_x [expr {$core_y1 - $bank_height}] R0
    place_at [lindex $banks 1] $bank_x $core_y0 R0
    if {$window_x + $window_width + 2 * $macro_halo + $accumulator_strip > $bank_x} {
      error "floorplan: less than $accumulator_strip um between the window macro and the delay column"
    }
  }
  pair {
    set band [expr {[dict get $band_area derotator] / ($core_width * $strip_density)}]
    set pair_y [snap_up [expr {$core_y0 + $band + $macro_halo}] $height_step]
    set pair_x [expr {$core_x1 - 2 * $bank_width - $delay_channel}]
    place_at [lindex $banks 0] $pair_x $pair_y MY
    place_at [lindex $banks 1] [expr {$pair_x + $bank_width + $delay_channel}] $pair_y R0
    set window_y [expr {$core_y1 - $window_height - $flip_offset}]
    place_at [lindex $windows 0] $core_x0 $window_y R180
    if {$core_x0 + $window_width + $macro_halo + $accumulator_strip > $core_x1
        || $pair_y + $bank_height + $macro_halo > $core_y1 - 2 * $macro_halo} {
      error "floorplan: the facing pair leaves no accumulator strip"
    }
    if {$pair_x - $macro_halo < $core_x0 + $accumulator_strip} {
      error "floorplan: the facing pair leaves less than $accumulator_strip um west of it"
    }
    puts [format "floorplan: derotator band %.2f um, pair from %.2f to %.2f um, window macro shares %.2f um of rows with it" \
      $band $pair_y [expr {$pair_y + $bank_height}] [expr {$pair_y + $bank_height + 2 * $macro_halo - $window_y}]]
  }
  default { error "floorplan: macro_place must be column or pair, not $macro_place" }
}

# PINS
# The ports keep the edges and the order along each edge of the earlier
# layout. Each edge's positions are scaled to the new core, with the
# stretches beside a macro that meets that edge taken out, so no pin
# stands over a macro or its halo. Each pin then takes the next free track
# of its layer, two tracks from the last pin of that layer and past the
# pin before it.
proc blocked_spans {edge} {
  global core_x0 core_x1 core_y0 core_y1 macro_halo
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    switch $edge {
      top { if {$y1 >= $core_y1 - 0.05} { lappend spans [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]] } }
      bottom { if {$y0 <= $core_y0 + 0.05} { lappend spans [list [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]] } }
      left { if {$x0 <= $core_x0 + 0.05} { lappend spans [list [expr {$y0 - $macro_halo}] [expr {$y1 + $macro_halo}]] } }
      right { if {$x1 >= $core_x1 - 0.05} { lappend spans [list [expr {$y0 - $macro_halo}] [expr {$y1 + $macro_halo}]] } }
    }
  }
  lsort -real -index 0 $spans
}

# Free stretches of an edge between its ends, less the blocked spans.
proc free_stretches {start end spans} {
  set stretches {}
  set from $start
  foreach span $spans {
    lassign $span x0 x1
    if {$x0 > $from} { lappend stretches [list $from [expr {min($x0, $end)}]] }
    set from [expr {max($from, $x1)}]
  }
  if {$from < $end} { lappend stretches [list $from $end] }
  return $stretches
}

# Position at a length along the free stretches.
proc along {stretches length} {
  foreach stretch $stretches {
    lassign $stretch x0 x1
    if {$length <= $x1 - $x0} { return [expr {$x0 + $length}] }
    set length [expr {$length - ($x1 - $x0)}]
  }
  lassign [lindex $stretches end] x0 x1
  return $x1
}

proc in_spans {value spans} {
  foreach span $spans {
    lassign $span x0 x1
    if {$value > $x0 && $value < $x1} { return $x1 }
  }
  return ""
}

set earlier_core_margin $core_margin
set pin_file $::env(PIN_ORDER)
set earlier_die [split [string trim [exec sed -n {s/^# die //p} $pin_file]]]
if {[llength $earlier_die] != 2} { error "floorplan: $pin_file gives no earlier die" }
lassign $earlier_die earlier_die_x earlier_die_y
set pins {}
set handle [open $pin_file]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[llength $line] != 6} { error "floorplan: unread line in $pin_file: $line" }
  lassign $line edge name layer width height position
  dict lappend pins $edge [list $name $layer $width $height $position]
}
close $handle

set corner [expr {2 * $core_margin}]
set report [open $::env(FLOW_DIR)/start/pins.txt w]
foreach edge {left right bottom top} {
  if {![dict exists $pins $edge]} continue
  if {$edge in {left right}} {
    set earlier_start $earlier_core_margin
    set earlier_end [expr {$earlier_die_y - $earlier_core_margin}]
    set start [expr {$core_y0 + $corner}]
    set end [expr {$core_y1 - $corner}]
  } else {
    set earlier_start $earlier_core_margin
    set earlier_end [expr {$earlier_die_x - $earlier_core_margin}]
    set start [expr {$core_x0 + $corner}]
    set end [expr {$core_x1 - $corner}]
  }
  set spans [blocked_spans $edge]
  set stretches [free_stretches $start $end $spans]
  set free 0.0
  foreach stretch $stretches { set free [expr {$free + [lindex $stretch 1] - [lindex $stretch 0]}] }
  set scale [expr {$free / ($earlier_end - $earlier_start)}]

  set previous -1.0
  set last_on {}
  foreach pin [dict get $pins $edge] {
    lassign $pin name layer width height position
    # Sizes in whole pairs of database units, so that a pin centred half
    # its size in from the die edge ends exactly on it.
    set width [expr {2 * ceil($width * $units / 2.0 - 1e-6) / $units}]
    set height [expr {2 * ceil($height * $units / 2.0 - 1e-6) / $units}]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL"} { error "floorplan: no tracks on $layer" }
    set tracks [expr {$edge in {left right} ? [$grid getGridY] : [$grid getGridX]}]
    set pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
    set aim [along $stretches [expr {max(0.0, $position - $earlier_start) * $scale}]]
    set least [expr {max($aim - $pitch / 2, $previous + 0.001)}]
    if {[dict exists $last_on $layer]} {
      set least [expr {max($least, [dict get $last_on $layer] + 2 * $pitch - 0.001)}]
    }
    set index [lsearch -sorted -integer -bisect $tracks [expr {int(ceil($least * $units)) - 1}]]
    set place ""
    while {[incr index] < [llength $tracks]} {
      set value [microns [lindex $tracks $index]]
      if {$value < $least} continue
      set past [in_spans $value $spans]
      if {$past ne ""} {
        set least $past
        continue
      }
      set place $value
      break
    }
    if {$place eq "" || $place > $end} { error "floorplan: no track left for $name on the $edge edge" }
    set previous $place
    dict set last_on $layer $place
    switch $edge {
      left { set location [list [expr {$width / 2}] $place] }
      right { set location [list [expr {$die_x1 - $width / 2}] $place] }
      bottom { set location [list $place [expr {$height / 2}]] }
      top { set location [list $place [expr {$die_y1 - $height / 2}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    puts $report [format "%s %s %s %.3f" $edge $name $layer $place]
  }
  puts [format "floorplan: %d pins on the %s edge, %.1f um free of %.1f" \
    [llength [dict get $pins $edge]] $edge $free [expr {$end - $start}]]
}
close $report

write_def $::env(OUT_DEF)
