# Release 5.0 has one window macro (256 x 128) in place of 4.0's two, flush
# north in R0 with the accumulator strip west of it or flush south in MY,
# and lays its pins anew, so this check allows no pin over a macro and sees
# the grid reach the supply pins of all three macros. The rest is the 4.0
# check with its figures.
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
set target_delay_master fakeram7_256x256
set target_control_pins {core_clk core_rst_n scan_en scan_mode}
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

# Delay macros: flush north, a facing pair (MY then R0 for pins on the
# left edge of the master), pins into the channel between them. The
# channel's rows must hold one crossing track for every macro wire that
# opens into it, on the layers that cross the pin layer.
set delays [macros_of $target_delay_master]
if {[llength $delays] != 2} { fail "[llength $delays] delay macros of $target_delay_master" }
set delay_master [[ord::get_db] findMaster $target_delay_master]
set wires 0
set pin_layer ""
set left_pins 1
foreach mterm [$delay_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr wires
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_layer [[$box getTechLayer] getName]
      if {[$box xMin] > 0} { set left_pins 0 }
    }
  }
}
set orientations [expr {$left_pins ? {MY R0} : {R0 MY}}]
foreach delay $delays orientation $orientations {
  if {$delay eq ""} break
  if {[$delay getOrient] ne $orientation} { fail "[$delay getName] is [$delay getOrient], not $orientation" }
  if {[[$delay getBBox] yMax] != [$core yMax]} { fail "[$delay getName] is not flush north" }
}
if {[llength $delays] == 2} {
  lassign $delays west east
  scan $target_signal_layers M%d-M%d lowest highest
  set pin_level [[[ord::get_db] getTech] findLayer $pin_layer]
  set supply 0.0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $lowest || $level > $highest || ($level - [$pin_level getRoutingLevel]) % 2 == 0} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      fail "no tracks on [$layer getName]"
      continue
    }
    set supply [expr {$supply + 1.0 / [microns [lindex [$grid getGridPatternX 0] 2]]}]
  }
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  set tracks [expr {($channel - 2 * $macro_halo) * $supply}]
  puts [format "check_floorplan: delay channel %.3f um, %.0f crossing tracks for %d wires" $channel $tracks [expr {2 * $wires}]]
  if {$tracks < 2 * $wires} {
    fail [format "the channel between [$west getName] and [$east getName] is %.3f um, %.0f tracks for %d wires" \
      $channel $tracks [expr {2 * $wires}]]
  }
}

# Window macro: flush north in R0 with its pins west and the accumulator
# strip west of it, or flush south in MY with its pins east.
set windows [macros_of fakeram_256x128]
if {[llength $windows] != 1} { fail "[llength $windows] window macros of fakeram_256x128" }
foreach window $windows {
  set box [$window getBBox]
  set strip [expr {[microns [expr {[$box xMin] - [$core xMin]}]] - $macro_halo}]
  if {[$box yMax] == [$core yMax] && [$window getOrient] eq "R0"} {
    if {$strip < $target_accumulator_strip} { fail [format "the accumulator strip is %.1f um" $strip] }
    puts [format "check_floorplan: window macro flush north, pins west, strip %.1f um" $strip]
  } elseif {[$box yMin] == [$core yMin] && [$window getOrient] eq "MY"} {
    puts [format "check_floorplan: window macro flush south, pins east, %.1f um from the west core edge" $strip]
  } else {
    fail "[$window getName] is [$window getOrient] and neither flush north in R0 nor flush south in MY"
  }
}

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

# PINS OVER MACROS
# No pin stands over a macro that meets the north or south core edge, and
# the clock, reset and test controls stay clear of its halo too, since
# they must come down beside it.
foreach macro $macros {
  set keep [$macro getBBox]
  set edges {}
  if {[$keep yMax] == [$core yMax]} { lappend edges [$die yMax] }
  if {[$keep yMin] == [$core yMin]} { lappend edges [$die yMin] }
  set over {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {!(([$box yMax] == [$die yMax] && [$die yMax] in $edges) || ([$box yMin] == [$die yMin] && [$die yMin] in $edges))} continue
      if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax]} {
        lappend over $name
        fail "port $name stands over [$macro getName]"
      }
      if {$name in $target_control_pins && [$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo} {
        fail "port $name stands within the halo of [$macro getName]"
      }
    }
  }
  if {[llength $edges]} {
    puts "check_floorplan: pins over [string map {\\ {}} [$macro getName]]: [expr {[llength $over] ? [join $over] : "none"}]"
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

# Each M4 supply pin of a macro is crossed by the M5 straps of the macro
# grid, with a via to it.
foreach net {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach delay [concat $delays $windows] {
    set pins 0
    set bare 0
    foreach iterm [$delay getITerms] {
      if {[[$iterm getMTerm] getSigType] ne [expr {$net eq "VDD" ? "POWER" : "GROUND"}]} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "M4"} continue
        incr pins
        set joined 0
        foreach point $vias {
          lassign $point x y
          if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            set joined 1
            break
          }
        }
        if {!$joined} { incr bare }
      }
    }
    puts "check_floorplan: [string map {\\ {}} [$delay getName]] $net: $pins M4 supply pins, [expr {$pins - $bare}] joined to M5"
    if {$pins == 0 || $bare} { fail "[$delay getName] has $bare of $pins M4 $net pins without a via to M5" }
  }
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
