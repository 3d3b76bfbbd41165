set interfaces {
  sample_in    -from in_*            {sample input}      in_*
  sample_out   -to   out_*           {sample output}     out_*
  register_in  -from {reg_* cfg_*}   {register port in}  {reg_*, cfg_rst_n}
  register_out -to   reg_*           {register port out} reg_*
  scan_in      -from scan_in*        {scan in}           scan_in*
  scan_out     -to   scan_out*       {scan out}          scan_out*
}

# TABLE
# Without a corner, the parts of the four sessions are put together.
if {![info exists ::env(CORNER)]} {
  set parts {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set path $::env(PARTS)/$mode.$corner.txt
      if {![file exists $path]} { error "report_interfaces: no part $path" }
      set channel [open $path]
      foreach line [split [string trim [read $channel]] \n] { dict lappend parts $mode.$corner $line }
      close $channel
    }
  }
  set table [open $::env(TABLE) w]
  set lines {}
  lappend lines "Interface figures of the routed layout, in ps"
  lappend lines "Database $::env(IN_DB), SPEF and SDC from $::env(VIEWS_DIR)"
  if {[info exists ::env(SAMPLE_IN_DELAY)] && $::env(SAMPLE_IN_DELAY) ne ""} {
    lappend lines "func mode with the sample inputs at $::env(SAMPLE_IN_DELAY) ps, a copy of the func SDC with that figure alone changed"
  }
  lappend lines ""
  lappend lines "Worst slack of the port paths (none: no constrained path)"
  lappend lines [format "%-18s %-18s %14s %14s %14s %14s" Interface Ports "func setup SS" "func hold FF" "shift setup SS" "shift hold FF"]
  foreach {key side pattern label ports} $interfaces {
    set row [format "%-18s %-18s" $label $ports]
    foreach part {func.slow func.fast shift.slow shift.fast} {
      set value none
      foreach line [dict get $parts $part] {
        if {[lindex $line 0] eq "slack" && [lindex $line 1] eq $key} { set value [lindex $line 2] }
      }
      if {$value ne "none"} { set value [format %+.1f $value] }
      append row [format " %14s" $value]
    }
    lappend lines $row
  }

  lappend lines "" "Clock arrival at the sinks, func mode, midway between early and late"
  lappend lines [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s" Clock Corner Sinks Count Min Max Mean Skew]
  foreach part {func.slow func.fast} label {SS FF} {
    foreach line [dict get $parts $part] {
      if {[lindex $line 0] ne "clock"} continue
      lassign $line -> clock sinks count low high mean
      lappend lines [format "%-9s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock $label $sinks $count $low $high $mean [expr {$high - $low}]]
    }
  }

  lappend lines "" "Window macros, func mode: clock lead on the core_clk register mean"
  lappend lines [format "%-32s %8s %8s %14s %14s" Macro "Lead SS" "Lead FF" "Read setup SS" "Input hold FF"]
  set macros {}
  foreach part {func.slow func.fast} {
    foreach line [dict get $parts $part] {
      if {[lindex $line 0] eq "window"} { dict set macros [lindex $line 1] $part [lrange $line 2 end] }
    }
  }
  dict for {macro figures} $macros {
    lassign [dict get $figures func.slow] slow_lead setup
    lassign [dict get $figures func.fast] fast_lead hold
    if {$setup ne "none"} { set setup [format %+.1f $setup] }
    if {$hold ne "none"} { set hold [format %+.1f $hold] }
    lappend lines [format "%-32s %8.1f %8.1f %14s %14s" $macro $slow_lead $fast_lead $setup $hold]
  }
  puts $table [join $lines \n]
  close $table
  exit
}

# DESIGN
# One corner and one mode a session.
set corner $::env(CORNER)
set mode $::env(MODE)
read_db $::env(IN_DB)
read_liberty [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set part [open $::env(PART) w]

# Setup at the slow corner, hold at the fast one.
set check [expr {$corner eq "slow" ? "max" : "min"}]
proc worst_slack {args} {
  set worst none
  foreach path [find_timing_paths {*}$args -path_delay $::check -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# PORT PATHS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach {key side pattern label ports} $interfaces {
  set direction [expr {$side eq "-from" ? "input" : "output"}]
  set group {}
  foreach port [get_ports $pattern -filter "direction == $direction"] {
    if {[get_full_name $port] ni $clock_ports} { lappend group $port }
  }
  if {![llength $group]} { error "report_interfaces: no ports for $key" }
  set slack [worst_slack $side $group]
  puts $part [list slack $key $slack]
  puts "report_interfaces: $mode $corner $key $check [llength $group] ports, worst slack $slack"
  # The log lists the worst sample input ends and gives the worst path.
  if {$key eq "sample_in" && $slack ne "none"} {
    report_checks $side $group -path_delay $check -group_path_count 12 -endpoint_path_count 1 -format end -digits 1
    report_checks $side $group -path_delay $check -fields {fanout cap slew} -digits 1
  }
}

# CLOCKS
# Only func mode: the shift mode holds the clock gates open, which the
# timer takes as no clock edge at all behind them.
if {$mode ne "func"} {
  close $part
  exit
}
set sram_pins {}
set windows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  lappend sram_pins [get_pins $name/clk]
  if {[string match *.u_window.u_macro $name]} { lappend windows $name }
}
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc sink_figures {pins} {
  set values [lmap pin $pins { arrival $pin }]
  list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {$pin in $sram_pins} { lappend macros $pin } else { lappend registers $pin }
  }
  set figures [sink_figures $registers]
  puts $part [list clock $name registers {*}$figures]
  if {[llength $macros]} { puts $part [list clock $name "SRAM clk" {*}[sink_figures $macros]] }
  if {$name eq "core_clk"} { set register_mean [lindex $figures 3] }
}

# WINDOW MACROS
# Read paths start at the macro's clock pin; hold is checked at its inputs.
foreach macro $windows {
  set lead [expr {$register_mean - [arrival [get_pins $macro/clk]]}]
  if {$check eq "max"} {
    set slack [worst_slack -from [get_pins $macro/clk]]
  } else {
    set inputs [lsearch -all -inline -not -exact [get_pins $macro/* -filter "direction == input"] [get_pins $macro/clk]]
    set slack [worst_slack -to $inputs]
  }
  puts $part [list window $macro $lead $slack]
  puts "report_interfaces: $macro lead $lead ps, slack $slack"
}
close $part
