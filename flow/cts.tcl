set corners {slow fast}
source flow/setup.tcl

set block [ord::get_db_block]

foreach script $tree_additions {
  source $script
}

proc location_of {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc location_of_pin {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK PINS
# The tree builder would put the six macros on a tree of their own and
# balance it loosely against the registers, so their clock pins are taken
# off before the tree and hung on it afterwards at an earlier level. Each
# keeps the net that it came from, since a window macro runs on the gated
# estimator clock and must stay below that clock gate. A macro whose clock
# comes from a gate of its own has that gate's clock pin taken off instead,
# and the gate becomes the last stage of the branch, beside the macro.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
      && [llength [[$pin getNet] getITerms]] == 2} {
    dict set sram_gates [$inst getName] [$driver getInst]
    set pin [[$driver getInst] findITerm CLK]
  }
  dict set srams [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# CLOCK TREE
set_propagated_clock [all_clocks]
clock_tree_synthesis \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_skew -max_slew $clock_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the tree below a net, through its buffers but not through a
# clock gate, with the arrival and place of each driver.
proc tree_nets_below {name} {
  set found {}
  set nets [list [[ord::get_db_block] findNet $name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set pin [string map {\\ ""} "[$inst getName]/[[$driver getMTerm] getName]"]
      if {![catch {clock_arrival $pin slow core_clk} arrival]} {
        lappend found [list [$net getName] $arrival {*}[location_of $inst]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[string match BUF* [[$inst getMaster] getName]]} { lappend nets [$output getNet] }
    }
  }
  return $found
}

# ESTIMATOR CLOCK GATE
# The tree builder may hang the estimator clock gate low on the free tree,
# or keep a small cell for it, and its output then comes too late for the
# window macros' lead. The gate is fed from the root net of the free tree,
# through a buffer beside the root driver so that the root net sees only a
# short stub, and gets a strong cell. Any time that saves is put back by
# buffers ahead of the gate's own tree after the macros are hung, one at a
# time, until its registers meet the others again.
set window_gate_cell ICGx8DC_ASAP7_75t_SL

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_arrival $pin slow core_clk]}] }
  expr {$total / [llength $pins]}
}

proc every_16th {pins} {
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index 16} {
    lappend sample [lindex $pins $index]
  }
  return $sample
}

set gates {}
lassign [lindex [lsort -real -index 1 [tree_nets_below core_clk]] 0] root_net root_arrival root_x root_y
foreach origin [lsort -unique [dict values $srams]] {
  set driver [[$block findNet $origin] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  set gate [$driver getInst]
  set gate_name [string map {\\ ""} [$gate getName]]
  set label [string map {. _} $gate_name]

  set registers [gated_registers $gate_name]
  set others {}
  foreach pin [get_pins [all_registers -clock core_clk -edge_triggered -clock_pins]] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    if {[get_full_name $pin] ni $registers} { lappend others [get_full_name $pin] }
  }
  set sample [every_16th $registers]
  set others [every_16th $others]
  set loads {}
  foreach iterm [[$block findNet $origin] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }

  set input [$gate findITerm CLK]
  if {[[$input getNet] getName] ne $root_net} {
    $input disconnect
    $input connect [$block findNet $root_net]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $gate_name/CLK] \
      -location [list $root_x $root_y] -buffer_name ${label}_feed -net_name ${label}_feed
  }
  $gate swapMaster [[ord::get_db] findMaster $window_gate_cell]
  dict set gates $gate_name [list $label $sample $others $loads]
}
estimate_parasitics -placement

# SRAM CLOCK LEAD
set total 0.0
set count 0
foreach pin [get_pins [all_registers -clock core_clk -edge_triggered -clock_pins]] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  set total [expr {$total + [clock_arrival [get_full_name $pin] slow core_clk]}]
  incr count
}
set register_mean [expr {$total / $count}]
puts [format "clock: core_clk register mean arrival %.1f ps at the slow corner over %d pins" $register_mean $count]

set tree_nets {}
foreach origin [lsort -unique [dict values $srams]] {
  dict set tree_nets $origin [tree_nets_below $origin]
}

# Each macro gets a branch of two buffers: the first beside the driver of
# an early inner net, so that net sees only a short stub, the second beside
# the clock pin. Nets and first-buffer sizes are tried in turn, and the
# pair that gives the lead most closely is kept. A second round corrects
# for the load that the later branches put on the nets of the earlier ones.
# A window macro may only hang below the estimator clock gate, whose own
# output leaves time for one buffer alone. That buffer stands beside the
# clock pin, and the strong gate drives the wire to it.
set sram_target [expr {$register_mean - $sram_clock_lead}]
# Buffers and nets take the macro's place in the list for a name, since
# names with the macros' brackets do not survive every SPEF reader.
set branches {}
set index 0
dict for {name origin} $srams {
  incr index
  set inst [$block findInst $name]
  set macro_pin [$inst findITerm clk]
  lassign [location_of_pin $macro_pin] macro_x macro_y
  foreach delays {2 1} {
    set candidates {}
    foreach entry [dict get $tree_nets $origin] {
      lassign $entry net arrival x y
      if {$arrival > $sram_target - $delays * $sram_buffer_delay} continue
      lappend candidates [list [expr {abs($x - $macro_x) + abs($y - $macro_y)}] $net $x $y]
    }
    if {[llength $candidates]} break
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_tries - 1}]]
  if {![llength $candidates]} { error "clock: no net below $origin early enough for $name" }

  if {[dict exists $sram_gates $name]} {
    set last [dict get $sram_gates $name]
    [$last findITerm CLK] connect [$block findNet [lindex $candidates 0 1]]
    lassign [location_of_pin $macro_pin] x y
    $last setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $last swapMaster [[ord::get_db] findMaster [lindex $sram_gate_cells 1]]
    set last_input "[$last getName]/CLK"
  } else {
    $macro_pin connect [$block findNet [lindex $candidates 0 1]]
    set last [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $name/clk] \
      -location [location_of_pin $macro_pin] -buffer_name sram${index}_clkbuf -net_name sram${index}_clk]
    set last_input "[$last getName]/A"
  }
  if {$delays == 2} {
    set first [insert_buffer -buffer_cell [lindex $sram_branch_buffers 0] -load_pins [list $last_input] \
      -buffer_name sram${index}_clkroot -net_name sram${index}_clkbranch]
    set place {}
  } else {
    set first $last
    set place [location_of_pin $macro_pin]
  }
  dict set branches $name [list $first $candidates $place]
}

proc hang_branch {first net x y cell} {
  set input [$first findITerm A]
  if {$input eq "NULL"} { set input [$first findITerm CLK] }
  $input disconnect
  $input connect [[ord::get_db_block] findNet $net]
  $first setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $first swapMaster [[ord::get_db] findMaster $cell]
}

foreach round {1 2} {
  dict for {name branch} $branches {
    lassign $branch first candidates place
    set best ""
    foreach entry $candidates {
      lassign $entry distance net x y
      if {[llength $place]} { lassign $place x y }
      set cells $sram_branch_buffers
      if {[string match ICG* [[$first getMaster] getName]]} { set cells $sram_gate_cells }
      foreach cell $cells {
        hang_branch $first $net $x $y $cell
        estimate_parasitics -placement
        set miss [expr {abs([clock_arrival $name/clk slow core_clk] - $sram_target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $x $y $cell] }
      }
    }
    lassign $best miss net x y cell
    hang_branch $first $net $x $y $cell
    puts [format "clock: round %d, %s hung on %s through %s at (%.1f, %.1f), %.1f ps off the aim" $round $name $net $cell $x $y $miss]
  }
}

# The gate's registers are brought back to the others once the window
# macros load its output.
dict for {gate_name entry} $gates {
  lassign $entry label sample others loads
  set gate [$block findInst $gate_name]
  set aim [mean_arrival $others]
  set stage 0
  while {$aim - [mean_arrival $sample] > $sram_buffer_delay / 4.0 && $stage < 4} {
    incr stage
    set delay [insert_buffer -buffer_cell [lindex $sram_branch_buffers 0] -load_pins $loads \
      -location [location_of $gate] -buffer_name ${label}_delay -net_name ${label}_delay]
    set loads [list "[$delay getName]/A"]
    set best ""
    foreach cell $sram_branch_buffers {
      $delay swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set miss [expr {abs([mean_arrival $sample] - $aim)}]
      if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $cell] }
    }
    $delay swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
  }
  puts [format "clock: %s fed from %s, output at %.1f ps, %d buffers ahead of its tree, registers at %.1f ps against %.1f" \
    $gate_name $root_net [clock_arrival $gate_name/GCLK slow core_clk] $stage [mean_arrival $sample] $aim]
}
detailed_placement
estimate_parasitics -placement


# CONSTRAINTS
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
report_stage cts
