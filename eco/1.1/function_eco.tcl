set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
set eco_report [open $reports/function_eco.txt w]
proc note {text} {
  puts "function_eco: $text"
  puts $::eco_report $text
}

extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# START
# Every cell of the start is locked for the whole stage, so that only the
# patch, the spares and the repairs are placed.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} { dict set start_nets [$net getName] 1 }
}
remove_fillers
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# PATCH
# Names in the patch are those of the new netlist; cells and nets that it
# makes carry its prefix.
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "function_eco: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_$pin" _]
    set net [odb::dbNet_create [ord::get_db_block] "eco_$name"]
    $iterm connect $net
  }
  return $net
}

# An input port's loads sit behind its port buffer.
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new { return [find_net $name] }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "function_eco: no port $name" }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} { return [output_net $buffer Y] }
      }
      return $net
    }
    cell {
      return [output_net [find_cell $name] $pin]
    }
  }
  error "function_eco: unknown reference $reference"
}

# The database keeps the brackets of a flattened name escaped, as the
# netlist reader stored every other cell, so new cells are named alike.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_cell {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} { error "function_eco: no cell $name" }
  return $inst
}

set new_registers {}
set new_gates {}
set swept_nets {}
proc eco_register {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "function_eco: no master $master" }
  lappend ::new_registers [odb::dbInst_create $::block $cell [database_name $name]]
}
proc eco_gate {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} { error "function_eco: no master $master" }
  lappend ::new_gates [odb::dbInst_create $::block $cell [database_name $name]]
}
proc eco_connect {name pin reference} {
  [[find_cell $name] findITerm $pin] connect [reference_net $reference]
}
proc eco_output {name pin} {
  output_net [find_cell $name] $pin
}
proc eco_reconnect {name pin reference} {
  set iterm [[find_cell $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend ::swept_nets $old }
  $iterm disconnect
  $iterm connect [reference_net $reference]
}
source $::env(ECO_PATCH)
note "patch: [llength $new_registers] new registers, [llength $new_gates] new gates"

# SWEEP
# The old cones of the changed registers lose their loads; every gate
# whose outputs then drive nothing goes, down to registers and ports.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc is_load_free {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}
set swept {}
set queue $swept_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || ![is_load_free $net]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![is_load_free [$iterm getNet]]} { set busy 1 }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
  lappend swept "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  foreach output $outputs { odb::dbNet_destroy $output }
  lappend queue {*}$inputs
}
note "sweep: [llength $swept] gates of the old cones went dead and were removed"
foreach line $swept { puts $eco_report "  removed $line" }

# SPARES
source eco/1.1/spare_cells.tcl

# ROUGH PLACES
# New cells start at the mean of the fixed pins that they connect to, and
# cells that see only new ones follow their neighbours over a few rounds.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}
set movable [concat $new_registers $new_gates]
set placed {}
foreach inst $movable { dict set placed [$inst getName] 0 }
for {set round 0} {$round < 12} {incr round} {
  foreach inst $movable {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $placed $name] && ![dict get $placed $name]} continue
        lassign [pin_point $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $movable {
  if {![dict get $placed [$inst getName]]} { error "function_eco: [$inst getName] has no placed neighbour" }
}
detailed_placement
check_placement -verbose

# CLOCK AND SCAN OF THE NEW REGISTERS
# Each new register takes the clock leaf and scan enable net of the nearest
# register on the free-running core_clk tree, and goes into the scan chain
# just ahead of that register.
set gated {}
foreach gate $clock_gates {
  foreach pin [gated_registers $gate] { dict set gated [string map {"/CLK" ""} $pin] 1 }
}
proc clock_root_of {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
set new_names [lmap inst $new_registers { $inst getName }]
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $gated [string map {\\ ""} $name]]
      || $name in $new_names} continue
  if {[string match spare* $name]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match clknet_* [$clock getName]]} continue
  set driver [driver_of $clock]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
  if {[catch {clock_root_of [$inst findITerm CLK]} root] || $root ne "core_clk"} continue
  lassign [$inst getLocation] x y
  lappend candidates [list $x $y $inst]
}
note "clock: [llength $candidates] free-running core_clk registers to join"

proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set distance inf
  foreach entry $candidates {
    lassign $entry cx cy other
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $other
    }
  }
  return $best
}

set changed_leaves {}
foreach inst $new_registers {
  set neighbour [nearest $inst $candidates]
  set clock [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  dict set changed_leaves [$clock getName] 1

  # Ahead of the neighbour in its chain
  set scan_in [$neighbour findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $chain_net
  $scan_in connect [output_net $inst QN]
  puts $eco_report "  [$inst getName]: clock [$clock getName], ahead of [$neighbour getName] in its chain"
}
note "clock: [llength $new_registers] registers joined [dict size $changed_leaves] leaf nets"

# REPAIR
# Only new cells and nets may change: the start's cells keep their masters
# and the start's nets their pins, so that repairs buffer new nets only.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ROUTE
detailed_route -output_drc $reports/function_eco.route.drc.rpt
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The start's placement states go to the shift-mode session, which gives
# them back once its repairs are placed.
set states [open $::env(START_STATES) w]
dict for {name state} $start_cells {
  puts $states [list cell $name $state]
}
dict for {name _} $start_nets {
  puts $states [list net $name]
}
close $states

write_db $::env(OUT_DB)
report_stage function_eco ""
close $eco_report
