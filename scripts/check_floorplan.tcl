source flow/config.tcl
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

set block [ord::get_db_block]
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# TARGETS
set target_utilization 0.54
set target_aspect 1.5
set target_signal_layers M2-M7
set target_supply_layers {M8 M9}
set target_chains 16
set target_chain_limit 440
set target_accumulator_strip 25.0
set target_pin_sides {
  in_*        left
  out_*       right
  reg_*       bottom
  cfg_*       bottom
  core_clk    top
  core_rst_n  top
  scan_*      top
}

# FLOW SETTINGS
if {$utilization != $target_utilization} { fail "utilization is set to $utilization" }
if {$aspect != $target_aspect} { fail "aspect ratio is set to $aspect" }
if {$signal_layers ne $target_signal_layers} { fail "signal layers are set to $signal_layers" }
if {$scan_core_chains != $target_chains} { fail "$scan_core_chains core chains are set" }
if {$scan_chain_limit > $target_chain_limit} { fail "the chain limit is set to $scan_chain_limit" }
if {$accumulator_strip < $target_accumulator_strip} { fail "the accumulator strip is set to $accumulator_strip um" }
if {$pin_sides ne $target_pin_sides} { fail "the pin sides are set to $pin_sides" }

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
if {abs($die_width / $die_height / $target_aspect - 1) > 0.01} {
  fail [format "die is %.2f x %.2f um (%.3f:1), not %.1f:1 west to east within 1%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $target_aspect]
}
puts [format "check_floorplan: die %.2f x %.2f um (%.4f:1, %.0f um2)" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "check_floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100 * $used}]]
# The utilization is set at the floorplan; placement adds scan cells,
# buffers and taps to it.
set stage $::env(STAGE)
if {$stage eq "floorplan" && abs($used - $target_utilization) > 0.005} {
  fail [format "the floorplan starts at %.1f%% utilization" [expr {100 * $used}]]
}

# MACROS
# Each lies in the core on the M4 pin grid, locked, with its halo clear of
# the other macros.
set grid [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { fail "$name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  if {([$box yMin] - [$die yMin]) % $grid} { fail "$name is off the M4 pin grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + 2 * $halo && [$near xMin] < [$box xMax] + 2 * $halo &&
        [$box yMin] < [$near yMax] + 2 * $halo && [$near yMin] < [$box yMax] + 2 * $halo} {
      fail "$name and [$other getName] are closer than their halos"
    }
  }
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Delay banks: flush north, two facing pairs (MY then R0), pins into the
# channel between each pair.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 4} { fail "[llength $banks] delay banks" }
foreach bank $banks orientation {MY R0 MY R0} {
  if {$bank eq ""} break
  if {[$bank getOrient] ne $orientation} { fail "[$bank getName] is [$bank getOrient], not $orientation" }
  if {[[$bank getBBox] yMax] != [$core yMax]} { fail "[$bank getName] is not flush north" }
}
foreach {west east} $banks {
  if {$east eq ""} break
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < 2 * $macro_halo} { fail "the channel between [$west getName] and [$east getName] is $channel um" }
}

# Window macros: one column, pins west, flush north and south, with the
# accumulator strip west of it.
set windows [macros_of fakeram7_64x256]
if {[llength $windows] != 2} { fail "[llength $windows] window macros" }
set tops 0
set bottoms 0
foreach window $windows {
  set box [$window getBBox]
  if {[$window getOrient] ne "R0"} { fail "[$window getName] is [$window getOrient], not R0" }
  if {[$box xMin] != [[[lindex $windows 0] getBBox] xMin]} { fail "the window macros are not in one column" }
  incr tops [expr {[$box yMax] == [$core yMax]}]
  incr bottoms [expr {[$box yMin] == [$core yMin]}]
  set strip [expr {[microns [expr {[$box xMin] - [$core xMin]}]] - $macro_halo}]
  if {$strip < $target_accumulator_strip} { fail [format "the accumulator strip is %.1f um" $strip] }
}
if {$tops != 1 || $bottoms != 1} { fail "the window macros are not flush north and south" }

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      if {[incr intruders] <= 5} { fail "[$inst getName] stands in the halo of [$macro getName]" }
    }
  }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells stand in macro halos" }

# PINS
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $target_supply_layers} { fail "supply pin $name on $layer" }
      }
    }
    continue
  }
  set side ""
  foreach {pattern edge} $target_pin_sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set found [dict create \
    left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
    bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
  if {$side eq "" || ![dict get $found $side]} { fail "port $name is not on the $side edge" }
  scan $target_signal_layers M%d-M%d lowest highest
  if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
    fail "port $name is on [$layer getName]"
  }
}

# SUPPLY
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "$net grid: $message" }
}

if {$stage eq "floorplan"} {
  if {$failures} {
    puts "check_floorplan: floorplan FAILED ($failures)"
    exit 1
  }
  puts "check_floorplan: floorplan passed"
  exit 0
}

# SCAN CHAINS
# Chains are traced from scan_in to scan_out.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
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

# Scan inputs and output ports that a net reaches through buffers and
# pairs of inverters, which repair may put on the links.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list $bterm $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $inverted]
      }
    }
  }
  return $found
}

# Whether a flop's data input sees, within a few gates, a flop of another
# clock or a reset pin, as synchronizer first stages do.
proc fed_from_afar {inst domain} {
  global domain_of
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {core_rst_n cfg_rst_n}} { return 1 }
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[info exists domain_of([$source getName])]} {
        if {$domain_of([$source getName]) ne $domain} { return 1 }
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

set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} { fail "[$inst getName] is no scan flop" }
    continue
  }
  set domain_of([$inst getName]) [clock_root [$inst findITerm CLK]]
  incr scan_flops
}

set chained 0
for {set chain 0} {$chain <= $target_chains} {incr chain} {
  set domain [expr {$chain < $target_chains ? "core_clk" : "cfg_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $chain forks or breaks after [expr {$last eq "" ? "its input" : $last}]"
      break
    }
    lassign [lindex $loads 0] load inverted
    if {$inverted} { fail "chain $chain is inverted after [expr {$last eq "" ? "its input" : $last}]" }
    if {[string match *BTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends at [$load getName]" }
      break
    }
    set inst [$load getInst]
    set last [$inst getName]
    if {[info exists seen($last)]} {
      fail "chain $chain passes $last twice"
      break
    }
    set seen($last) $chain
    if {$domain_of($last) ne $domain} { fail "chain $chain holds $last of $domain_of($last)" }
    incr length
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  incr chained $length
  if {$last ne "" && [fed_from_afar [$block findInst $last] $domain]} {
    fail "chain $chain ends on $last, which is fed from another clock or a reset pin"
  }
  if {$chain < $target_chains && $length > $target_chain_limit} {
    fail "chain $chain holds $length flops, over $target_chain_limit"
  }
  puts "check_floorplan: chain $chain holds $length flops of $domain"
}
foreach name [array names domain_of] {
  if {![info exists seen($name)]} {
    if {[incr unchained] <= 5} { fail "$name of $domain_of($name) is in no chain" }
  }
}
puts "check_floorplan: $chained of $scan_flops scan flops in chains"

if {$failures} {
  puts "check_floorplan: $stage FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $stage passed"
