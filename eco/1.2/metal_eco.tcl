set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
set eco_report [open $reports/metal_eco.txt w]
proc note {text} {
  puts "metal_eco: $text"
  puts $::eco_report $text
}

extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# START
# Every cell keeps its master, place and orientation; the check at the end
# compares them with this list.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_states {}
foreach inst [$block getInsts] {
  dict set start_states [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# SPARES
# Free spares are those whose every input is on their cluster's tie net.
proc tie_net_of {inst} {
  regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
  return [[ord::get_db_block] findNet ${cluster}_low]
}
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_c*_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} continue
  set low [tie_net_of $inst]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} { set tied 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set tied 0 }
  }
  if {$tied} { dict lappend free $master $inst }
}
note "spares: [tcl::mathop::+ {*}[lmap {master insts} $free { llength $insts }]] free"

# PATCH
# The patch names roles; each role becomes one spare, chosen below.
set roles {}
set moves {}
# A role may name its cluster; inputs that it does not name stay tied low.
proc spare_gate {role cell pins output {cluster ""}} {
  if {[dict exists $::roles $role]} { error "metal_eco: role $role is given twice" }
  set master [$::db findMaster ${cell}_ASAP7_75t_R]
  dict set ::roles $role [list $master $pins [expr {[string match TIEHI* $cell] ? "H" : "Y"}] $output $cluster]
}
proc spare_flop {role pins output {cluster ""}} {
  if {[dict exists $::roles $role]} { error "metal_eco: role $role is given twice" }
  dict set ::roles $role [list [$::db findMaster SDFHx1_ASAP7_75t_R] $pins QN $output $cluster]
}
proc move_loads {from to} {
  lappend ::moves $from $to
}
set rewires {}
proc rewire {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { error "metal_eco: no pin $name/$pin in the start" }
  lappend ::rewires $inst $pin $net
}
source $::env(SPARE_PATCH)
dict for {role entry} $roles {
  if {[lindex $entry 0] eq "NULL"} { error "metal_eco: $role has no master in the libraries" }
}

# Nets of the patch are its outputs; every other name must exist.
set new_nets {}
dict for {role entry} $roles {
  dict set new_nets [lindex $entry 3] $role
}
proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {[dict exists $::new_nets $name]} {
    if {$net ne "NULL"} { error "metal_eco: new net $name exists already" }
    return ""
  }
  if {$net eq "NULL"} { error "metal_eco: no net $name in the start" }
  return $net
}
set start_loads {}
foreach {from to} $moves {
  set net [patch_net $from]
  dict set start_loads $from [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# CHOICE OF SPARES
# A role sits best at the mean of the cells that it joins: the drivers of
# its inputs, the loads that it takes over, and the spares already chosen
# for its neighbours. Roles are chosen in the patch's order over three
# rounds, each round from the places of the one before.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc role_points {role choice} {
  lassign [dict get $::roles $role] master pins output_pin output
  set points {}
  foreach {pin name} $pins {
    if {[dict exists $::new_nets $name]} {
      set other [dict get $::new_nets $name]
      if {[dict exists $choice $other]} { lappend points [centre [dict get $choice $other]] }
    } else {
      set driver [driver_cell [patch_net $name]]
      if {$driver ne ""} { lappend points [centre $driver] }
    }
  }
  foreach {from to} $::moves {
    if {$to eq $output} {
      foreach iterm [dict get $::start_loads $from] { lappend points [centre [$iterm getInst]] }
    }
  }
  foreach {inst pin name} $::rewires {
    if {$name eq $output} { lappend points [centre $inst] }
  }
  dict for {other entry} $::roles {
    if {$other eq $role || ![dict exists $choice $other]} continue
    foreach {pin name} [lindex $entry 1] {
      if {$name eq $output} { lappend points [centre [dict get $choice $other]] }
    }
  }
  return $points
}
set choice {}
for {set round 0} {$round < 3} {incr round} {
  set taken {}
  set next {}
  set waiting [dict keys $roles]
  while {[llength $waiting]} {
    set later {}
    foreach role $waiting {
      set master [[lindex [dict get $roles $role] 0] getName]
      set cluster [lindex [dict get $roles $role] 4]
      set points [role_points $role [dict merge $choice $next]]
      if {![llength $points]} {
        lappend later $role
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      set best ""
      set distance inf
      foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        if {[dict exists $taken [$inst getName]]} continue
        if {$cluster ne "" && ![string match spare_${cluster}_* [$inst getName]]} continue
        lassign [centre $inst] sx sy
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$d < $distance} {
          set distance $d
          set best $inst
        }
      }
      if {$best eq ""} { error "metal_eco: no free spare $master for $role" }
      dict set taken [$best getName] 1
      dict set next $role $best
    }
    if {[llength $later] == [llength $waiting]} { error "metal_eco: [join $later {, }] join nothing placed" }
    set waiting $later
  }
  set choice $next
}

# WIRING
# A spare's inputs leave the tie net for the patch's nets and its output
# drives the role's net. Every net whose pins change is routed again.
# Spares and their tie nets are dont-touch against repairs, so the hold is
# lifted for the wiring and set again after it.
global_route -start_incremental
set held_spares [lmap inst [$block getInsts] { if {[$inst isDoNotTouch]} { set inst } else continue }]
set held_nets [lmap net [$block getNets] { if {[$net isDoNotTouch]} { set net } else continue }]
foreach inst $held_spares { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
dict for {role inst} $choice {
  lassign [dict get $roles $role] master pins output_pin output
  set net [odb::dbNet_create $block $output]
  [$inst findITerm $output_pin] connect $net
  touch $net
}
dict for {role inst} $choice {
  lassign [dict get $roles $role] master pins output_pin output
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_eco: [$master getName] has no pin $pin" }
    touch [$iterm getNet]
    $iterm disconnect
    set net [$block findNet $name]
    $iterm connect $net
    touch $net
  }
  set box [$inst getBBox]
  note [format "role %-18s %-28s at %7.2f %7.2f um" $role [$inst getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
foreach {from to} $moves {
  set net [$block findNet $to]
  foreach iterm [dict get $start_loads $from] {
    $iterm disconnect
    $iterm connect $net
    note "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $from to $to"
  }
  touch [$block findNet $from]
}
foreach {inst pin name} $rewires {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "metal_eco: no net $name for [$inst getName]/$pin" }
  $iterm connect $net
  touch $net
  note "rewired [$inst getName]/$pin from [$old getName] to $name"
}

# CLOCK AND SCAN OF THE READ_CLEAR REGISTER
# The spare flop takes the clock leaf and scan enable net of the nearest
# register on the free-running core_clk tree, and goes into the scan chain
# just ahead of that register.
set gated {}
foreach gate $clock_gates {
  foreach pin [gated_registers $gate] { dict set gated [string map {"/CLK" ""} $pin] 1 }
}
set flops {}
set scan_links {}
dict for {role inst} $choice {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} { lappend flops $inst }
}
proc clock_root_of {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_cell $net]
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $gated [string map {\\ ""} $name]]} continue
  if {[string match spare* $name]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match clknet_* [$clock getName]]} continue
  if {[catch {clock_root_of [$inst findITerm CLK]} root] || $root ne "core_clk"} continue
  set scan_in [[$inst findITerm SI] getNet]
  if {$scan_in eq "NULL" || [driver_cell $scan_in] eq ""} continue
  lappend candidates $inst
}
foreach flop $flops {
  lassign [centre $flop] x y
  set neighbour ""
  set distance inf
  foreach inst $candidates {
    lassign [centre $inst] cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $distance} {
      set distance $d
      set neighbour $inst
    }
  }
  set clock [[$neighbour findITerm CLK] getNet]
  foreach pin {CLK SE SI} {
    touch [[$flop findITerm $pin] getNet]
    [$flop findITerm $pin] disconnect
  }
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set scan_in [$neighbour findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $chain_net
  $scan_in connect [[$flop findITerm QN] getNet]
  foreach net [list $clock [[$neighbour findITerm SE] getNet] $chain_net] { touch $net }
  note [format "clock: %s on %s, scan enable %s, ahead of %s in its chain (%.2f um away)" [$flop getName] \
    [$clock getName] [[[$flop findITerm SE] getNet] getName] [$neighbour getName] [expr {$distance / 1000.0}]]
  lappend scan_links [$flop getName] [$neighbour getName] [$clock getName]
}

# The shift-mode session times the new scan connections, and the report
# session the changed clock leaf.
set links [open $::env(SCAN_LINKS) w]
foreach {flop neighbour clock} $scan_links {
  puts $links [list $flop $neighbour $clock]
}
close $links

foreach inst $held_spares { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }

# ROUTE
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "route: [dict size $touched] nets with changed pins"
global_route -end_incremental
detailed_route -output_drc $reports/metal_eco.route.drc.rpt

# CHECK
# No cell may have changed its master, place or orientation, and none may
# have come or gone.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    note "check: $name is new"
    incr changed
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    note "check: $name changed"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  note "check: [dict size $start_cells] cells at the start, [llength [$block getInsts]] now"
  incr changed
}
if {$changed} { error "metal_eco: $changed cells changed" }
note "check: every cell has its start master, place and orientation"

foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $start_states [$inst getName]]
}
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
close $eco_report
