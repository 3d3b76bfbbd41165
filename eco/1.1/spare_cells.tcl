# SETTINGS
# The library has no 2:1 mux, so AO22x1 stands in for one, with one of the
# cluster's inverters on the select.
set spare_prefix spare
set spare_mix {
  SDFHx1_ASAP7_75t_R   3
  XOR2x1_ASAP7_75t_R   1
  AOI22x1_ASAP7_75t_R  1
  OAI22x1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R   1
  AOI21x1_ASAP7_75t_R  1
  OAI21x1_ASAP7_75t_R  1
  NAND2x1_ASAP7_75t_R  2
  NOR2x1_ASAP7_75t_R   2
  BUFx4_ASAP7_75t_R    1
  BUFx2_ASAP7_75t_R    2
  INVx4_ASAP7_75t_R    1
  INVx2_ASAP7_75t_R    3
}
set spare_low TIELOx1_ASAP7_75t_R
set spare_high TIEHIx1_ASAP7_75t_R
# The register port is compact and sits between the others, so it chooses
# its places first.
set spare_units {
  "register port" {u_reg_port* u_regs*}   4
  derotator       {u_derotator*}          5
  solver          {u_solver*}             5
}
set spare_spread 8              ;# clusters over the rest of the core
set spare_bin 8.64              ;# um, side of a density bin, 32 rows
set spare_spacing 12.0          ;# um, least distance between cluster points
set spare_rows 4                ;# rows of a cluster before legalization
set spare_room 6.0              ;# free area of a bin over the area of a cluster
set spare_density 0.2           ;# least cell density of a spread cluster's bin
# A layout of its own may share the clusters out otherwise.
if {[info exists spare_placement]} {
  lassign $spare_placement spare_units spare_spread
}
if {![info exists spare_report]} {
  set spare_report $::env(REPORTS)/spares.txt
}

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# MASTERS
set spare_masters {}
foreach {name count} [concat $spare_mix [list $spare_low 1 $spare_high 1]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name in the libraries read" }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} { error "spares: $name is excluded by the dont-use pattern $pattern" }
  }
  if {![string is integer -strict $count] || $count < 1} { error "spares: count $count of $name is not a positive number" }
  dict set spare_masters $name $master
}
set low_output {}
foreach mterm [[dict get $spare_masters $spare_low] getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} { lappend low_output [$mterm getName] }
}
if {[llength $low_output] != 1} { error "spares: $spare_low has outputs {$low_output}, not one" }

# CLUSTER SHAPE
# Cells go to the shortest of the cluster's rows, widest first, and each
# row is centred on the cluster's point.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set shape {}
set row_widths [lrepeat $spare_rows 0]
set cells {}
foreach {name count} [concat $spare_mix [list $spare_low 1 $spare_high 1]] {
  lappend cells [list $name $count [[dict get $spare_masters $name] getWidth]]
}
foreach entry [lsort -index 2 -integer -decreasing $cells] {
  lassign $entry name count width
  set base [string tolower [regsub {_ASAP7.*} $name {}]]
  for {set index 1} {$index <= $count} {incr index} {
    set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lappend shape [list ${base}_$index $name $row [lindex $row_widths $row]]
    lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
  }
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$spare_rows * $row_height}]

# DENSITY
# Bins of the core grid: the row area in each, the area of the cells whose
# centre falls in it, and per unit the count and centroid of its cells.
# Only bins wholly covered by rows take a cluster, which keeps clusters off
# the macros and their halos, where the floorplan cut the rows.
set core [$block getCoreArea]
set bin [ord::microns_to_dbu $spare_bin]
set columns [expr {[$core dx] / $bin}]
set levels [expr {[$core dy] / $bin}]
set bin_area [expr {double($bin) * $bin}]

set row_area {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set orients [$box yMin] [$row getOrient]
  set level [expr {([$box yMin] - [$core yMin]) / $bin}]
  if {$level >= $levels} continue
  set first [expr {([$box xMin] - [$core xMin]) / $bin}]
  set last [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
  for {set column $first} {$column <= $last} {incr column} {
    set left [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
    set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
    dict incr row_area "$column $level" [expr {($right - $left) * [$box dy]}]
  }
}

set logic_cells 0
set used {}
set unit_cells {}
set logic_sums {}
set neighbours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {$type eq "CORE_SPACER"} { error "spares: filler $name is still placed, the fillers must be removed first" }
  if {[string match ${spare_prefix}_* $name]} { error "spares: $name exists already" }
  if {[$master isBlock]} continue
  if {$type eq "CORE"} { incr logic_cells }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key "[expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]"
  if {![dict exists $used $key]} { dict set used $key 0.0 }
  dict set used $key [expr {[dict get $used $key] + double([$master getWidth]) * [$master getHeight]}]
  if {$type ne "CORE"} continue
  set figures {0 0 0}
  if {[dict exists $logic_sums $key]} { set figures [dict get $logic_sums $key] }
  lassign $figures count sum_x sum_y
  dict set logic_sums $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  if {[regexp {^([^.\\]+)[.\\]} $name -> top]} { dict incr neighbours $key,$top }
  foreach {unit patterns share} $spare_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set figures {0 0 0}
        if {[dict exists $unit_cells $unit $key]} { set figures [dict get $unit_cells $unit $key] }
        lassign $figures count sum_x sum_y
        dict set unit_cells $unit $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        break
      }
    }
  }
}

set cluster_area [expr {double($cluster_width) * $cluster_height}]
set open_bins {}
dict for {key area} $row_area {
  set cell_area 0.0
  if {[dict exists $used $key]} { set cell_area [dict get $used $key] }
  if {$area == $bin_area && $area - $cell_area >= $spare_room * $cluster_area} {
    dict set open_bins $key [expr {$cell_area / $area}]
  }
}

# A point is kept inside its bin by half a cluster, so the whole cluster
# starts on rows.
proc spare_point {key x y} {
  global core bin cluster_width cluster_height
  lassign $key column level
  set left [expr {[$core xMin] + $column * $bin + $cluster_width / 2}]
  set bottom [expr {[$core yMin] + $level * $bin + $cluster_height / 2}]
  list [expr {min(max($x, $left), $left + $bin - $cluster_width)}] \
    [expr {min(max($y, $bottom), $bottom + $bin - $cluster_height)}]
}

proc spare_distance {point clusters} {
  global micron
  set nearest 1e12
  foreach cluster $clusters {
    lassign $cluster - - x y
    set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
  }
  expr {$nearest / $micron}
}

# UNIT CLUSTERS
# The bins that hold most of a unit's cells each take a cluster at the
# centroid of those cells, apart from the clusters chosen before.
set clusters {}
foreach {unit patterns share} $spare_units {
  if {![dict exists $unit_cells $unit]} { error "spares: no cells match $patterns for the $unit" }
  set ranked [lsort -stride 2 -index {1 0} -integer -decreasing [dict get $unit_cells $unit]]
  set found 0
  foreach {key figures} $ranked {
    if {![dict exists $open_bins $key]} continue
    lassign $figures count sum_x sum_y
    set point [spare_point $key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {[spare_distance $point $clusters] < $spare_spacing} continue
    lappend clusters [list [format c%02d [expr {[llength $clusters] + 1}]] $unit {*}$point [dict get $open_bins $key]]
    if {[incr found] == $share} break
  }
  if {$found < $share} { error "spares: room for $found of $share clusters near the $unit" }
}

# SPREAD CLUSTERS
# Each further cluster goes to the centroid of the logic in the bin that
# lies farthest from every cluster so far, among bins dense enough to hold
# logic that may need it. Twice the distance to the core edge counts as a
# neighbour, or the clusters would line the edges.
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
for {set index 0} {$index < $spare_spread} {incr index} {
  set best {}
  set best_distance -1
  dict for {key density} $open_bins {
    if {$density < $spare_density} continue
    lassign [dict get $logic_sums $key] count sum_x sum_y
    set point [spare_point $key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lassign $point x y
    lassign $core_box left bottom right top
    set edge [expr {min($x - $left, $right - $x, $y - $bottom, $top - $y) / $micron}]
    set distance [expr {min([spare_distance $point $clusters], 2 * $edge)}]
    if {$distance > $best_distance} {
      set best [list $key $point]
      set best_distance $distance
    }
  }
  if {$best_distance < $spare_spacing} { error "spares: no bin left for spread cluster [expr {$index + 1}]" }
  lassign $best key point
  set near {}
  dict for {entry count} $neighbours {
    lassign [split $entry ,] entry_key top
    if {$entry_key eq $key && ($near eq "" || $count > [lindex $near 1])} { set near [list $top $count] }
  }
  lappend clusters [list [format c%02d [expr {[llength $clusters] + 1}]] "core near [lindex $near 0]" {*}$point \
    [dict get $open_bins $key]]
}

# CELLS
# Every input is tied to the cluster's TIELO and every output is left
# open. The TIEHI stays open for a change that needs a high level.
set spare_gates {}
set spare_nets {}
set spare_flops {}
foreach cluster $clusters {
  lassign $cluster cluster unit x y density
  set bottom [expr {[$core yMin] + round(($y - $cluster_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
  set low_net [odb::dbNet_create $block ${spare_prefix}_${cluster}_low]
  lappend spare_nets [$low_net getName]
  set tied {}
  foreach cell $shape {
    lassign $cell cell_name master_name row offset
    set master [dict get $spare_masters $master_name]
    set name ${spare_prefix}_${cluster}_$cell_name
    set inst [odb::dbInst_create $block $master $name]
    set row_y [expr {$bottom + $row * $row_height}]
    if {![dict exists $orients $row_y]} { error "spares: no row at y [expr {double($row_y) / $micron}] for $name" }
    set left [expr {$x - [lindex $row_widths $row] / 2 + $offset}]
    set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width}]
    $inst setOrient [dict get $orients $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    if {$master_name eq $spare_low} {
      [$inst findITerm $low_output] connect $low_net
    } else {
      lappend tied $inst
    }
    # A clock pin marks a flop, which stays free of dont-touch so that the
    # clock tree tools keep working.
    if {[$master findMTerm CLK] ne "NULL"} {
      lappend spare_flops $name
    } else {
      lappend spare_gates $name
    }
  }
  foreach inst $tied {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low_net }
    }
  }
}

# The tie nets are held as well as the gates, so that repair leaves a tie
# of some fifty pins as it is.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]

# CHECK
set spare_cells [concat $spare_gates $spare_flops]
foreach name $spare_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "spares: $name/[[$iterm getMTerm] getName] is not tied" }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$inst getMaster] getName] ne $spare_low} {
      error "spares: $name/[[$iterm getMTerm] getName] drives a net"
    }
  }
  if {[$inst isDoNotTouch] != ($name ni $spare_flops)} { error "spares: $name has the wrong dont-touch setting" }
}

# REPORT
set clusters_made [llength $clusters]
set ties [expr {2 * $clusters_made}]
set gates [expr {[llength $spare_cells] - $ties}]
set report [open $spare_report w]
puts $report "Spare cells of [$block getName], names ${spare_prefix}_<cluster>_<cell>"
puts $report [format "Logic cells before the spares: %d (standard cells less fillers, taps and tie cells)" $logic_cells]
puts $report [format "Spare gates: %d in %d clusters, %.2f %% of the logic cells, and %d tie cells" \
  $gates $clusters_made [expr {100.0 * $gates / $logic_cells}] $ties]
if {[dict exists $spare_masters AO22x1_ASAP7_75t_R]} {
  puts $report "The library has no 2:1 mux, so AO22x1 stands in for one."
}
puts $report "Every input is tied to the cluster's TIELO, the flops' D, SI, SE and CLK included, and every"
puts $report "output is open. The gates and ties are dont-touch, the flops are not and are on no scan chain."
puts $report ""
puts $report [format "%-22s %12s %8s" master "per cluster" total]
set total 0
foreach {name count} [concat $spare_mix [list $spare_low 1 $spare_high 1]] {
  puts $report [format "%-22s %12d %8d" $name $count [expr {$count * $clusters_made}]]
  incr total [expr {$count * $clusters_made}]
}
puts $report [format "%-22s %12d %8d" total [llength $shape] $total]
puts $report ""
puts $report [format "%-8s %9s %9s %8s   %s" cluster "x um" "y um" density serves]
foreach cluster $clusters {
  lassign $cluster cluster unit x y density
  puts $report [format "%-8s %9.2f %9.2f %8.2f   %s" $cluster [expr {double($x) / $micron}] [expr {double($y) / $micron}] $density $unit]
}
close $report
puts "spares: $total cells ($gates gates, $ties ties) in $clusters_made clusters over $logic_cells logic cells, $spare_report written"
