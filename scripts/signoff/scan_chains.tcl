foreach variable {NETLIST LEF_FILES CHAINS_OUT} {
  if {![info exists ::env($variable)]} { error "scan_chains: $variable is not set" }
}
if {![file exists $::env(NETLIST)]} { error "scan_chains: no netlist at $::env(NETLIST)" }

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design curassow_pdm
set block [ord::get_db_block]

# WALK
# From a net, the scan loads (SI pins and the scan_out port) that it
# reaches directly or through buffers and inverters, each with the number
# of inverters on the way. Repair buffers a flop's output for its
# functional loads too, so the SI pin can sit behind any of them.
proc scan_loads {net} {
  set found {}
  set frontier [list [list $net 0]]
  for {set level 0} {$level < 12 && [llength $frontier]} {incr level} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverters
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port $bterm $inverters] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop $inst $inverters]
        } elseif {[regexp {^(BUF|HB|INV)} $master kind] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output eq "NULL"} continue
          lappend next [list $output [expr {$inverters + ($kind eq "INV")}]]
        }
      }
    }
    set frontier $next
  }
  return $found
}

set report [open $::env(CHAINS_OUT) w]
set failures 0
for {set chain 0} {$chain < 17} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "scan_chains: FAIL scan_in\[$chain\] is missing or unconnected"
    incr failures
    continue
  }
  set net [$port getNet]
  set flops 0
  set inverters 0
  set visited [dict create]
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "net [$net getName] reaches [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind object passed
    incr inverters $passed
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $visited [$object getName]]} {
      set end "loops at [$object getName]"
      break
    }
    dict set visited [$object getName] 1
    incr flops
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "stops at [$object getName], whose output is unconnected"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "scan_chains: FAIL chain $chain after $flops flops: $end"
    incr failures
    continue
  }
  set stages [expr {$flops + $inverters}]
  puts $report "chain $chain flops $flops inverters $inverters inverted [expr {$stages % 2}]"
  puts "scan_chains: chain $chain holds $flops flops and $inverters inverters"
}
close $report
if {$failures} { error "scan_chains: $failures chains could not be traced" }
