lassign $argv rtl_log gate_log
set limits {sample_latency_cycles 780 matrix_latency_cycles 160}

proc figures_of {log} {
  if {$log eq "" || ![file exists $log]} { puts "latency: FAIL missing log $log"; exit 1 }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^BENCH PASS$} $text] || [regexp {BENCH FAIL} $text]} {
    puts "latency: FAIL the run in $log did not pass"
    foreach line [lrange [regexp -all -inline -line {^.*BENCH FAIL.*$} $text] 0 4] { puts "  $line" }
    exit 1
  }
  set figures [dict create]
  foreach name {sample_latency_cycles matrix_latency_cycles} {
    if {![regexp -line "^FIGURE $name (\\d+)\$" $text -> value]} {
      puts "latency: FAIL $log prints no $name"
      exit 1
    }
    dict set figures $name $value
  }
  return $figures
}

set rtl [figures_of $rtl_log]
set gate [figures_of $gate_log]
set failures 0
puts [format "%-24s %8s %8s %6s  %s" figure netlist RTL limit result]
foreach {name limit} $limits {
  set measured [dict get $gate $name]
  set reference [dict get $rtl $name]
  set result ok
  if {$measured != $reference} {
    set result "FAIL differs from the RTL"
  } elseif {$measured > $limit} {
    set result "FAIL over the limit"
  }
  if {$result ne "ok"} { incr failures }
  puts [format "%-24s %8d %8d %6d  %s" $name $measured $reference $limit $result]
}
if {$failures} { puts "latency: FAIL ($failures)"; exit 1 }
puts "latency: the netlist keeps both latencies of the RTL, within their limits"
