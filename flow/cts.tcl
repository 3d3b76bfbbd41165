set corners {slow fast}
source flow/setup.tcl

set block [ord::get_db_block]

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
# off before the tree and hung on it afterwards at an earlier level.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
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
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set pin "[$inst getName]/Y"
  if {![sta::is_clock [get_pins $pin]]} continue
  if {[catch {clock_arrival $pin slow core_clk} arrival]} continue
  lappend tree_nets [list [[$output getNet] getName] $arrival {*}[location_of $inst]]
}

# Each macro gets a branch of two buffers: the first beside the driver of
# an early inner net, so that net sees only a short stub, the second beside
# the clock pin. Nets and first-buffer sizes are tried in turn, and the pair
# that gives the lead most closely is kept. A second round corrects for the
# load that the later branches put on the nets of the earlier ones.
set sram_target [expr {$register_mean - $sram_clock_lead}]
# Buffers and nets take the macro's place in the list for a name, since
# names with the macros' brackets do not survive every SPEF reader.
set branches {}
set index 0
dict for {name clock_net} $srams {
  incr index
  set inst [$block findInst $name]
  set macro_pin [$inst findITerm clk]
  lassign [location_of_pin $macro_pin] macro_x macro_y
  set candidates {}
  foreach entry $tree_nets {
    lassign $entry net arrival x y
    if {$arrival > $sram_target - 2 * $sram_buffer_delay} continue
    lappend candidates [list [expr {abs($x - $macro_x) + abs($y - $macro_y)}] $net $x $y]
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_tries - 1}]]
  if {![llength $candidates]} { error "clock: no tree net early enough for $name" }

  $macro_pin connect [$block findNet [lindex $candidates 0 1]]
  set last [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $name/clk] \
    -location [location_of_pin $macro_pin] -buffer_name sram${index}_clkbuf -net_name sram${index}_clk]
  set first [insert_buffer -buffer_cell [lindex $sram_branch_buffers 0] -load_pins [list "[$last getName]/A"] \
    -buffer_name sram${index}_clkroot -net_name sram${index}_clkbranch]
  dict set branches $name [list $first $candidates]
}

proc hang_branch {first net x y cell} {
  set input [$first findITerm A]
  $input disconnect
  $input connect [[ord::get_db_block] findNet $net]
  $first setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $first swapMaster [[ord::get_db] findMaster $cell]
}

foreach round {1 2} {
  dict for {name branch} $branches {
    lassign $branch first candidates
    set best ""
    foreach entry $candidates {
      lassign $entry distance net x y
      foreach cell $sram_branch_buffers {
        hang_branch $first $net $x $y $cell
        estimate_parasitics -placement
        set miss [expr {abs([clock_arrival $name/clk slow core_clk] - $sram_target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $x $y $cell] }
      }
    }
    lassign $best miss net x y cell
    hang_branch $first $net $x $y $cell
    puts [format "clock: round %d, %s hung on %s through %s, %.1f ps off the aim" $round $name $net $cell $miss]
  }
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
