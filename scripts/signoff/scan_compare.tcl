lassign $argv chains_file log_file
foreach file [list $chains_file $log_file] {
  if {$file eq "" || ![file exists $file]} { puts "scan: FAIL missing $file"; exit 1 }
}
set chain_limit 440

# STRUCTURE
set structure [dict create]
set handle [open $chains_file]
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  if {![regexp {^chain (\d+) flops (\d+) inverters (\d+) inverted ([01])$} $line -> chain flops inverters inverted]} {
    puts "scan: FAIL unreadable line in $chains_file: $line"
    exit 1
  }
  dict set structure $chain [list $flops $inverters $inverted]
}
close $handle

# SIMULATION
set simulated [dict create]
set verdict ""
set handle [open $log_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^scan: chain (\d+) length (\d+) inverted ([01]) compared (\d+)$} $line -> chain length inverted compared]} {
    dict set simulated $chain [list $length $inverted $compared]
  } elseif {[regexp {SCAN (PASS|FAIL)} $line -> word]} {
    if {$verdict ne "FAIL"} { set verdict $word }
    if {$word eq "FAIL"} { puts $line }
  }
}
close $handle
if {$verdict eq ""} { puts "scan: FAIL the simulation printed no verdict"; exit 1 }

# TABLE
set failures [expr {$verdict eq "FAIL"}]
puts [format "%-6s %7s %10s %10s %9s %9s  %s" chain flops inverters simulated polarity compared result]
for {set chain 0} {$chain < 17} {incr chain} {
  if {![dict exists $structure $chain] || ![dict exists $simulated $chain]} {
    puts [format "%-6d %7s %10s %10s %9s %9s  %s" $chain - - - - - "FAIL not traced or not simulated"]
    incr failures
    continue
  }
  lassign [dict get $structure $chain] flops inverters inverted
  lassign [dict get $simulated $chain] length seen_inverted compared
  set result ok
  if {$length != $flops} {
    set result "FAIL length differs from the stitched chain"
  } elseif {$seen_inverted != $inverted} {
    set result "FAIL polarity differs from the stage count"
  }
  if {$result ne "ok"} { incr failures }
  if {$result eq "ok" && $chain < 16 && $flops > $chain_limit} { set result "ok (over the $chain_limit flop target)" }
  puts [format "%-6d %7d %10d %10d %9s %9d  %s" $chain $flops $inverters $length \
    [expr {$seen_inverted ? "inverted" : "true"}] $compared $result]
}
if {$failures} { puts "scan: FAIL ($failures)"; exit 1 }
puts "scan: every chain shifts its pattern through"
