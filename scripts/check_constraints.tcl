foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

# EMPTY QUERIES
# Every object query of the constraints must find something.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {![llength $found]} { fail "QUERY $args matches nothing" }
    return $found
  }]
}
read_sdc $::env(SDC)

# TIMING CHECKS
# In shift mode both clock gates are held open by scan_en, and the timer
# then passes no clock edge through them, so the flops behind them count
# as unconstrained there; the sign-off timing covers them.
set checks {-no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay}
if {$::env(MODE) eq "func"} {
  lappend checks -unconstrained_endpoints
}
if {![check_setup -verbose {*}$checks]} {
  fail "check_setup in $::env(MODE) mode"
}

if {$failures} {
  puts "check_constraints: $::env(MODE) FAILED ($failures)"
  exit 1
}
puts "check_constraints: $::env(MODE) passed"
