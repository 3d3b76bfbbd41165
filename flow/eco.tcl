set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ECO
# The last misses are mended in place: fillers out, the repairs, then only
# new and resized cells are legalized, and only their nets routed again.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Shift mode times the reset pins into the first stage of their
# synchronizers for hold, which the functional constraints leave out, so
# each listed one gets a buffer.
foreach {name pin} $reset_hold_buffers {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name $name -net_name $name
  set_dont_touch [get_cells $name*]
}

# DOWNSIZING
# A release that sets downsize_slack gives cells back the size that the
# repairs left beyond their need. Each pass lists the cells whose setup
# slack is at least that much, most slack first, and takes them in batches
# down to the next smaller drive of the same cell. A batch that takes setup
# below the floor, or hold below where it stood or the hold margin if that
# is less, or that adds a slew or load violation, is undone and split, and
# a single cell that does so keeps its size. The next pass lists the cells again, so a cell can fall by more
# than one size.
if {[info exists downsize_slack]} {
  proc smaller_master {name} {
    if {![regexp {^(.*x)([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> base drive strong vt]} { return "" }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells -quiet */${base}*_ASAP7_75t_$vt] {
      set other [get_name $cell]
      if {![regexp "^${base}(\[0-9\]+)f?_ASAP7_75t_$vt\$" $other -> size]} continue
      if {$size >= $drive || $size <= $best_drive || [get_property $cell dont_use]} continue
      set best $other
      set best_drive $size
    }
    return $best
  }

  proc downsize_candidates {block kept} {
    set found {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $kept [$inst getName]]} continue
      if {[string match spare_* [$inst getName]] || [string match ICG* [$master getName]]} continue
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
      }
      if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} continue
      set smaller [smaller_master [$master getName]]
      if {$smaller eq ""} continue
      set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
      if {$slack eq "INF" || $slack > 1e6 || $slack < $::downsize_slack} continue
      lappend found [list $slack $inst $smaller]
    }
    lmap entry [lsort -real -decreasing -index 0 $found] { lrange $entry 1 2 }
  }

  proc area_of {name} {
    set master [[ord::get_db] findMaster $name]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($unit * $unit)}
  }

  proc timing_holds {} {
    expr {[sta::worst_slack_cmd max] * 1e12 >= $::downsize_setup_floor && [sta::worst_slack_cmd min] * 1e12 >= $::downsize_hold_floor
      && [sta::max_slew_violation_count] <= $::downsize_slew_misses && [sta::max_capacitance_violation_count] <= $::downsize_load_misses}
  }

  # Swaps a group, and undoes and splits it where timing breaks; returns
  # the cells that kept their new size.
  proc downsize_group {group kept_name} {
    upvar $kept_name kept
    set undo {}
    foreach entry $group {
      lassign $entry inst smaller
      lappend undo [list $inst [[$inst getMaster] getName]]
      $inst swapMaster [[ord::get_db] findMaster $smaller]
    }
    if {[timing_holds]} { return $undo }
    foreach entry $undo {
      lassign $entry inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {[llength $group] == 1} {
      dict set kept [[lindex $group 0 0] getName] 1
      return {}
    }
    set half [expr {[llength $group] / 2}]
    concat [downsize_group [lrange $group 0 [expr {$half - 1}]] kept] [downsize_group [lrange $group $half end] kept]
  }

  # Sign-off read up to 1% more slew than the router on a long net after
  # downsizing, so a release may hold the downsized nets to a lower limit.
  if {[info exists downsize_slew_limit]} {
    set_max_transition $downsize_slew_limit [current_design]
  }
  set downsize_setup_floor [expr {min($downsize_setup_margin, [sta::worst_slack_cmd max] * 1e12)}]
  set downsize_hold_floor [expr {min($hold_margin, [sta::worst_slack_cmd min] * 1e12)}]
  set downsize_slew_misses [sta::max_slew_violation_count]
  set downsize_load_misses [sta::max_capacitance_violation_count]
  set kept {}
  set saved 0.0
  set resized 0
  for {set pass 1} {$pass <= $downsize_passes} {incr pass} {
    set candidates [downsize_candidates $block $kept]
    if {![llength $candidates]} break
    set taken 0
    for {set first 0} {$first < [llength $candidates]} {incr first $downsize_batch} {
      foreach entry [downsize_group [lrange $candidates $first [expr {$first + $downsize_batch - 1}]] kept] {
        lassign $entry inst master
        set saved [expr {$saved + [area_of $master] - [area_of [[$inst getMaster] getName]]}]
        incr taken
      }
    }
    incr resized $taken
    puts [format "eco: downsizing pass %d, %d of %d cells smaller" $pass $taken [llength $candidates]]
    if {!$taken} break
  }
  puts [format "eco: %d cells downsized, %.2f um2 less, %d kept by their paths, setup slack %.1f ps, hold slack %.1f ps, %d slew and %d load violations (%d and %d before)" \
    $resized $saved [dict size $kept] [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $downsize_slew_misses $downsize_load_misses]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco.drc.rpt

# THRESHOLD VOLTAGE
# Where the period is tight the repairs take SLVT cells until their share
# passes the bar. A release that sets slvt_share gets cells back to LVT,
# whose footprint and pins are the same, so no wire changes. Each round
# takes the cells with the most setup slack, as timed after the round
# before, since one path can hold many of them. A batch that leaves less
# setup slack than slvt_setup_margin, or than routing left if that is
# less, is undone and halved, and a single cell that does so is left SLVT.
if {[info exists slvt_share]} {
  extract_parasitics -for_timing

  proc slvt_candidates {block kept} {
    set found {}
    foreach inst [$block getInsts] {
      if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]] || [dict exists $kept [$inst getName]]} continue
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
      }
      if {$output eq "" || [$inst isDoNotTouch] || [[$output getNet] getSigType] eq "CLOCK"} continue
      set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
      if {$slack eq "INF" || $slack > 1e6 || $slack < $::slvt_least_slack} continue
      lappend found [list $slack $inst]
    }
    lsort -real -decreasing -index 0 $found
  }

  proc swap_vt {group from to} {
    foreach entry $group {
      set inst [lindex $entry 1]
      set name [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }

  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match FILLER* $master] || [string match TAP* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  # A batch may not take setup below the margin, or below where it stood.
  set floor [expr {min($slvt_setup_margin * 1e-12, [sta::worst_slack_cmd max])}]
  set kept {}
  set batch $slvt_batch
  set swapped 0
  set rounds 0
  while {double($slvt - $swapped) / $cells > $slvt_share} {
    set candidates [slvt_candidates $block $kept]
    if {![llength $candidates]} break
    set need [expr {int(ceil($slvt - $swapped - $slvt_share * $cells))}]
    set group [lrange $candidates 0 [expr {min($batch, $need) - 1}]]
    incr rounds
    swap_vt $group SL L
    if {[sta::worst_slack_cmd max] < $floor} {
      swap_vt $group L SL
      if {[llength $group] == 1} {
        dict set kept [[lindex $group 0 1] getName] 1
        set batch $slvt_batch
      } else {
        set batch [expr {max(1, [llength $group] / 2)}]
      }
      continue
    }
    incr swapped [llength $group]
  }
  puts [format "eco: %d SLVT cells to LVT in %d rounds, %d left SLVT by their paths, SLVT share %.1f%% of %d cells, setup slack %.1f ps" \
    $swapped $rounds [dict size $kept] [expr {100.0 * ($slvt - $swapped) / $cells}] $cells [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

# FILLERS
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(REPORTS)/eco.drc.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
extract_parasitics -for_timing
report_stage eco ""
