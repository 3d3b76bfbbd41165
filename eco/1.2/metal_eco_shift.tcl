set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set reports $::env(REPORTS)
set eco_report [open $reports/metal_eco_shift.txt w]
proc note {text} {
  puts "metal_eco_shift: $text"
  puts $::eco_report $text
}

# SHIFT-MODE HOLD OF THE NEW SCAN CONNECTIONS
# The spare flop's scan input and the scan input that it now drives are
# the only new shift paths. A pin short of the margin gets a spare buffer
# ahead of it, the nearest free one, and the net is routed again; at most
# four rounds.
set links [open $::env(SCAN_LINKS)]
set scan_pins {}
while {[gets $links line] >= 0} {
  lassign $line flop neighbour clock
  lappend scan_pins "$flop/SI" "$neighbour/SI"
}
close $links
if {![llength $scan_pins]} { error "metal_eco_shift: no scan connections in $::env(SCAN_LINKS)" }

proc free_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c*_bufx2_* [$inst getName]]} continue
    regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
    if {[[$inst findITerm A] getNet] eq [[ord::get_db_block] findNet ${cluster}_low] && [[$inst findITerm Y] getNet] eq "NULL"} {
      lappend found $inst
    }
  }
  return $found
}
proc hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -to [get_pins $pin] -scenes fast]
  if {![llength $paths]} { error "metal_eco_shift: no hold path to $pin" }
  get_property [lindex $paths 0] slack
}

extract_parasitics -for_timing
report_worst_slack -min -digits 1
set inserted 0
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach pin $scan_pins {
    set slack [hold_slack $pin]
    note [format "round %d: hold at %s %.1f ps" $round $pin $slack]
    if {$slack < $hold_margin} { lappend short $pin }
  }
  if {![llength $short]} break
  global_route -start_incremental
  foreach pin $short {
    lassign [split $pin /] name term
    set iterm [[$block findInst $name] findITerm $term]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set distance inf
    foreach buffer [free_buffers] {
      lassign [$buffer getLocation] bx by
      set d [expr {abs($bx - $x) + abs($by - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $buffer
      }
    }
    if {$best eq ""} { error "metal_eco_shift: no free spare buffer for $pin" }
    set net [$iterm getNet]
    set low [[$best findITerm A] getNet]
    $best setDoNotTouch 0
    $low setDoNotTouch 0
    [$best findITerm A] disconnect
    [$best findITerm A] connect $net
    set delayed [odb::dbNet_create $block "scan_hold_[incr inserted]"]
    [$best findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    $best setDoNotTouch 1
    $low setDoNotTouch 1
    foreach touched [list $net $delayed $low] {
      if {[$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
    }
    note [format "round %d: %s ahead of %s (%.2f um away)" $round [$best getName] $pin [expr {$distance / 1000.0}]]
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/metal_eco_shift.route.drc.rpt
  extract_parasitics -for_timing
}
foreach pin $scan_pins {
  set slack [hold_slack $pin]
  if {$slack < 0} { error "metal_eco_shift: hold at $pin is still $slack ps" }
}
note "$inserted spare buffers on the new scan connections"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
close $eco_report
