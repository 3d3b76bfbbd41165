# The register copy stage sources this file again on its open design.
if {![info exists restitch]} { source flow/setup.tcl }

set block [ord::get_db_block]

# The pin of an instance that drives a net, or NULL for a port or an
# undriven net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# Whether the data input of a flop sees, within a few gates, a flop of
# another clock or a reset pin. Synchronizer first stages and held crossing
# data are such flops, and none of them may end a chain, since the scan
# output would then read a signal that can still settle.
proc fed_from_afar {inst domain} {
  global domain_of reset_pins
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $reset_pins} { return 1 }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set name [$source getName]
      if {[info exists domain_of($name)]} {
        if {$domain_of($name) ne $domain} { return 1 }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} { lappend next [$input getNet] }
      }
    }
    set frontier $next
  }
  return 0
}

# DOMAINS
set reset_pins {core_rst_n cfg_rst_n}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {core_clk cfg_clk}} {
    error "scan: [$inst getName] is clocked from '$root'"
  }
  set domain_of([$inst getName]) $root
  dict lappend flops $root $inst
}

# CHAINS
# The core flops are cut into stripes of equal count across the edge that
# holds the scan ports, in the order of the ports along it. Each chain runs
# away from that edge along one half of its stripe and back along the
# other, so it starts and ends near its ports. With the ports on the north
# edge the stripes stand upright, west to east; on the east edge they lie
# flat, north to south.
proc along_edge {location} {
  global scan_port_edge
  lassign $location x y
  expr {$scan_port_edge eq "right" ? -$y : $x}
}

proc from_edge {location} {
  global scan_port_edge
  lassign $location x y
  expr {$scan_port_edge eq "right" ? -$x : -$y}
}

proc stripe_order {insts} {
  set placed {}
  foreach inst $insts {
    set location [$inst getLocation]
    lappend placed [list [along_edge $location] [from_edge $location] $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set down [lsort -integer -increasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set up [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  lmap entry [concat $down $up] { lindex $entry 2 }
}

set core_flops {}
foreach inst [dict get $flops core_clk] {
  lappend core_flops [list [along_edge [$inst getLocation]] $inst]
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] { lindex $entry 1 }]
set count [llength $core_flops]
set chains {}
for {set stripe 0} {$stripe < $scan_core_chains} {incr stripe} {
  set first [expr {$stripe * $count / $scan_core_chains}]
  set last [expr {($stripe + 1) * $count / $scan_core_chains - 1}]
  lappend chains [stripe_order [lrange $core_flops $first $last]]
}
set longest [tcl::mathfunc::max {*}[lmap chain $chains { llength $chain }]]
if {$longest > $scan_chain_limit} {
  puts "scan: WARNING $count core_clk flops give chains of $longest, over the limit of $scan_chain_limit"
}

# Stripes go to chains in the order of their ports along the edge.
proc port_along {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  along_edge [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set by_port {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  lappend by_port [list [port_along "scan_in\[$chain\]"] $chain]
}
set stitched {}
foreach entry [lsort -integer -index 0 $by_port] stripe_chain $chains {
  dict set stitched [lindex $entry 1] $stripe_chain
}
dict set stitched $scan_core_chains [stripe_order [dict get $flops cfg_clk]]

# A chain that would end on a flop fed from another clock ends one flop
# earlier, with that flop moved to the front.
dict for {chain members} $stitched {
  set domain [expr {$chain < $scan_core_chains ? "core_clk" : "cfg_clk"}]
  for {set tries 0} {[fed_from_afar [lindex $members end] $domain]} {incr tries} {
    if {$tries >= [llength $members]} { error "scan: chain $chain has no flop that may end it" }
    set members [concat [lrange $members end end] [lrange $members 0 end-1]]
  }
  dict set stitched $chain $members
}

# WIRING
proc net_of_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

dict for {chain members} $stitched {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [net_of_output $inst]
  }

  # The RTL ties the scan output low through a port buffer; the buffer now
  # takes the chain's last flop, and a tie cell left without loads goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input connect $net
  } else {
    set tie_net $port_net
    $scan_out connect $net
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain holds [llength $members] flops"
}

if {![info exists restitch]} {
  write_db $::env(OUT_DB)
  report_stage scan_stitch
}
