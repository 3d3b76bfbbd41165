source flow/config.tcl

# DESIGN
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
# A stage that sets corners before this file times setup at the slow corner
# and hold at the fast one; the earlier stages read the slow corner alone.
if {[info exists corners]} {
  define_corners {*}$corners
  read_liberty -corner [lindex $corners 0] $::env(LIB_FILES)
  read_liberty -corner [lindex $corners 1] $::env(FAST_LIB_FILES)
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
if {![info exists ::env(IN_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $design
}
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE)
if {[llength $usable_cells]} {
  unset_dont_use [get_lib_cells $usable_cells]
}

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which a drop analysis of the
# supply straps needs; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on the trunk layers rather than by the
# platform's figure, which is near M2's resistance.
set_wire_rc -clock -layers $clock_wire_layers
if {[info exists ::env(IN_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# CLOCK FIGURES
# Clock arrival at a pin, midway between early and late, at one corner.
proc clock_arrival {pin corner clock} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock: no $clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Register clock pins behind a clock gate, through the buffers of its tree.
proc gated_registers {gate} {
  set found {}
  set nets [list [[[ord::get_db_block] findInst $gate] findITerm GCLK]]
  set nets [list [[lindex $nets 0] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [$output getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [string map {\\ ""} "[$inst getName]/CLK"]
      }
    }
  }
  return $found
}

# Latency and skew of the registers of each clock at each corner, the
# gated branches apart, and the lead of the SRAM clock pins.
proc report_clock_figures {{channel stdout}} {
  global corners clock_gates
  set block [ord::get_db_block]
  set gated {}
  foreach gate $clock_gates {
    foreach pin [gated_registers $gate] { dict set gated $pin $gate }
  }
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [string map {\\ ""} "[$inst getName]/clk"] }
  }
  foreach clock {core_clk cfg_clk} {
    set pins {}
    foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
      if {[get_full_name $pin] ni $srams} { lappend pins [get_full_name $pin] }
    }
    foreach corner $corners {
      set groups {}
      foreach pin $pins {
        set group [expr {[dict exists $gated $pin] ? [dict get $gated $pin] : "free"}]
        dict lappend groups all [clock_arrival $pin $corner $clock]
        dict lappend groups $group [clock_arrival $pin $corner $clock]
      }
      set values [dict get $groups all]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict for {group values} $groups {
        puts $channel [format "clock_figures: %s %s %-10s %5d registers, latency %.1f to %.1f, mean %.1f, skew %.1f ps" \
          $clock $corner $group [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
          [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
      }
      if {$clock eq "core_clk"} {
        foreach pin $srams {
          set arrival [clock_arrival $pin $corner $clock]
          puts $channel [format "clock_figures: %s %s %s at %.1f, %.1f ps ahead of the mean" $clock $corner $pin $arrival [expr {$mean - $arrival}]]
        }
      }
    }
  }
}

# Each stage ends with the same figures, so runs compare line by line.
proc report_stage {name {parasitics -placement}} {
  set reports $::env(REPORTS)
  if {$parasitics ne ""} { estimate_parasitics $parasitics }
  report_worst_slack -max -digits 1 > $reports/$name.wns.txt
  report_tns -max -digits 1 > $reports/$name.tns.txt
  report_worst_slack -min -digits 1 > $reports/$name.hold.txt
  report_checks -path_delay max -group_path_count 50 -format end > $reports/$name.ends.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$name.paths.txt
  report_design_area > $reports/$name.area.txt
  if {[info exists ::clock_tree_built]} {
    set channel [open $reports/$name.clocks.txt w]
    report_clock_figures $channel
    close $channel
  }
}
