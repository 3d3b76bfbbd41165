source flow/config.tcl
set ::clock_tree_built 1
set out $::env(OUT_DIR)/$design
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

# DESIGN
read_db $::env(IN_DB)

if {$corner ne ""} {
  read_liberty [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]

  # PARASITICS
  # The wires come before the constraints, which place the port budgets by
  # the clock arrivals.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out.$corner.spef
  read_spef $out.$corner.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # TIMING VIEW
  # One corner a session, so that the fast view keeps its own clock-to-output.
  write_timing_model -library_name ${design}_$corner $out.$corner.lib
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# NETLIST
# The netlist and abstract come once, with the slow corner. Fillers and
# taps have no function and stay out of the netlist; this session writes no
# database, so they are taken out of it.
if {$corner eq "slow"} {
  remove_fillers
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  write_verilog $out.v

  # ABSTRACT
  # The abstract blocks every layer in use, M8 and M9 too, where the chip
  # grid must reach the supply pins, so its obstructions are cut back to
  # the signal layers.
  write_abstract_lef -bloat_occupied_layers $out.lef
  set channel [open $out.lef]
  set lines [split [read $channel] \n]
  close $channel
  set obstructed {M1 M2 M3 M4 M5 M6 M7}
  set kept {}
  set section ""
  set keep 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obstruction
    } elseif {$section eq "obstruction" && [regexp {^\s*END\s*$} $line]} {
      set section ""
      set keep 1
    } elseif {$section eq "obstruction" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in $obstructed}]
    }
    if {$keep} { lappend kept $line }
  }
  set channel [open $out.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}

# HAND-OFF CONSTRAINTS
# The mode's constraints are copied with the files they source written in
# place. The port budgets' reference pins, which the sign-off command's
# constraint procedures pick from the clock arrivals, are written out as
# pins, so the copy reads without those procedures. The pins are chosen
# with both corners loaded.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  define_corners slow fast
  read_liberty -corner slow $::env(LIB_FILES)
  read_liberty -corner fast $::env(FAST_LIB_FILES)
  read_spef -corner slow $out.slow.spef
  read_spef -corner fast $out.fast.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  proc inline_sdc {path} {
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set inlined {}
    foreach line $lines {
      if {![regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
        lappend inlined $line
      } elseif {[file pathtype $file] eq "relative"} {
        lappend inlined "" {*}[inline_sdc $file]
      } else {
        puts "views: $file left out"
      }
    }
    return $inlined
  }
  set text [join [inline_sdc $::env(SDC)] \n]

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {![dict exists $words -reference_pin]} { error "views: $name has no reference pin" }
    set pin [get_full_name [dict get $words -reference_pin]]
    puts "views: $name budgets count from $pin"
    set text [string map [list "\[at_mean_arrival $name\]" \
      "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  if {[regexp -line {^\s*source\s} $text] || [regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    error "views: the $mode constraints still need a sourced file"
  }

  set channel [open $out.$mode.sdc w]
  puts $channel "# $design, $mode mode, for the routed layout with its clock tree."
  puts $channel "# Written by the flow's view step from the project's $mode constraints."
  puts $channel "# Port budgets count from the register nearest the mean clock arrival"
  puts $channel "# at SS and FF."
  puts $channel ""
  puts $channel $text
  puts $channel ""
  puts $channel "# PROPAGATED CLOCKS"
  puts $channel "set_propagated_clock \[all_clocks\]"
  close $channel
}
