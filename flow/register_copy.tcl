source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Repair may put clock buffers and inverters on data nets too.
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKBUF|CKINV)} [[$inst getMaster] getName]
}

# Buffers and inverters left without loads go, back from a net to the
# first flop, and to the buffer of a port, which stays.
proc remove_unloaded {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {![is_buffer $inst] || $input eq "NULL" || [$input getNet] eq "NULL"} return
    set next [$input getNet]
    if {[llength [$next getBTerms]]} return
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Sinks of a register output: the pins that it reaches through buffers and
# inverters, each with its inversion, and the buffers and inverters passed.
proc sinks_behind {net} {
  set sinks {}
  set tree {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net parity
      if {[llength [$net getBTerms]]} { error "copy: [$net getName] reaches a port" }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {[is_buffer $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend tree $inst
          lappend next [list [$output getNet] [expr {[regexp {^(CK)?INV} $master] ? 1 - $parity : $parity}]]
        } else {
          lappend sinks [list $iterm $parity {*}[center_of $inst]]
        }
      }
    }
    set frontier $next
  }
  list $sinks $tree
}

# Sinks are cut in two along the longer side of their box, each half
# taking its share of the copies, until no group is over the limit.
proc split_by_place {sinks limit} {
  set count [llength $sinks]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex $sink 2 }]
  set ys [lmap sink $sinks { lindex $sink 3 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $sinks]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_by_place [lrange $sorted $first end] $limit]
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 2]
    incr y [lindex $sink 3]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc registers_named {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm QN] eq "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The port and the buffer of that port whose output reaches a register's
# data pin through buffers alone, or nothing when logic drives the pin.
proc port_source {inst} {
  set net [[$inst findITerm D] getNet]
  set buffer NULL
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list $net $buffer] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]] || [$cell findITerm A] eq "NULL"} break
    set buffer $cell
    set net [[$cell findITerm A] getNet]
  }
  return {}
}

proc report_register_paths {title} {
  global copy_registers
  set pins [lmap inst [registers_named $copy_registers] { get_pins "[$inst getName]/QN" }]
  puts "copy: $title"
  report_checks -path_delay max -through $pins -format end -group_path_count 5 -digits 1
}

# TIMING BEFORE
estimate_parasitics -placement
report_register_paths "worst setup slack from the registers before copying"

# CHAINS OFF
# Every scan input and scan output port is taken off its chain, and the
# buffers that served only the chain go. The port buffers stay.
set loose {}
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  lappend loose [[$input getNet] getName]
  $input disconnect
}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set driver [[$bterm getNet] getFirstOutput]
  set input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  lappend loose [[$input getNet] getName]
  $input disconnect
}
set before [llength [$block getInsts]]
foreach name [lsort -unique $loose] {
  remove_unloaded $name
}
puts "copy: [expr {$before - [llength [$block getInsts]]}] chain buffers removed"

# COPIES
# Each group of sinks gets a flop of the original's master on the same
# data, clock and scan enable, placed amid its sinks; the group nearest
# the original stays on it, and the original moves there. Sinks that were
# inverted get an inverter of their own group, since the scan flops have
# QN alone. The old buffers and inverters go, and repair buffers anew.
# Where a release sets copy_port_buffers and a port feeds the register
# through its port buffer, each copy takes its data from a buffer of its
# own on the port net, placed at the port buffer, and the port net is
# kept from the repairs, so that no path from the port drives or pads
# more than one flop: each copy's hold buffers go behind its own buffer.
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set copies 0
set port_buffers 0
set registers 0
set serial 0
foreach inst [registers_named $copy_registers] {
  set name [$inst getName]
  set output [$inst findITerm QN]
  lassign [sinks_behind [$output getNet]] sinks tree
  if {[llength $sinks] <= $copy_sink_limit} {
    puts "copy: $name keeps its [llength $sinks] sinks"
    continue
  }
  incr registers

  set source {}
  if {[info exists copy_port_buffers] && $copy_port_buffers} {
    set source [port_source $inst]
  }
  lassign $source port_net port_buffer
  set groups [split_by_place $sinks $copy_sink_limit]
  lassign [center_of $inst] home_x home_y
  set home 0
  set nearest ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [centroid [lindex $groups $index]] x y
    set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set home $index
    }
  }

  # Names of the new nets and inverters are numbered, since bracketed
  # register names do not survive every parasitics reader.
  set sizes {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    incr serial
    if {$index == $home} {
      set flop $inst
      set net [$output getNet]
    } else {
      incr copies
      set flop [odb::dbInst_create $block [$inst getMaster] "${name}_copy$index"]
      foreach pin {D CLK SE} {
        [$flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "register_copy${serial}"]
      [$flop findITerm QN] connect $net
      if {[llength $source] && $port_buffer ne "NULL"} {
        set data_net [odb::dbNet_create $block "register_copy${serial}_d"]
        set buffer [odb::dbInst_create $block [$port_buffer getMaster] "register_copy${serial}_port"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $data_net
        place_at $buffer [center_of $port_buffer]
        [$flop findITerm D] disconnect
        [$flop findITerm D] connect $data_net
        incr port_buffers
      }
    }
    place_at $flop [centroid $group]

    set inverted [lsearch -all -inline -index 1 $group 1]
    if {[llength $inverted]} {
      set inverted_net [odb::dbNet_create $block "register_copy${serial}_n"]
      set gate [odb::dbInst_create $block $inverter "register_copy${serial}_inv"]
      [$gate findITerm A] connect $net
      [$gate findITerm Y] connect $inverted_net
      place_at $gate [centroid $inverted]
    }
    foreach sink $group {
      lassign $sink iterm parity
      $iterm disconnect
      $iterm connect [expr {$parity ? $inverted_net : $net}]
    }
    lappend sizes [llength $group]
  }
  if {[llength $source] && $port_buffer ne "NULL"} {
    $port_net setDoNotTouch 1
  }

  foreach cell [lreverse $tree] {
    set tree_net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {$tree_net ne "NULL" && [llength [$tree_net getITerms]] == 0} { odb::dbNet_destroy $tree_net }
  }
  puts "copy: $name drives [llength $sinks] sinks from [llength $groups] flops of $sizes"
}
global_connect
puts "copy: $copies copies of $registers registers"
if {$port_buffers} { puts "copy: $port_buffers copies take their data from port buffers of their own" }

# LEGALIZE
detailed_placement

# CHAINS ON
# The chains are stitched again by location, copies included. The first
# flop of a chain then sits on the port net beside the port buffer, so it
# moves behind that buffer.
set restitch 1
source flow/scan_stitch.tcl
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[is_buffer [$iterm getInst]]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} continue
  set buffered [[$buffer findITerm Y] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $buffered
  }
}

# REPAIR
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
report_register_paths "worst setup slack from the registers and their copies"

# SCAN ENABLE
# The copies hang on the scan enable nets of their originals, far below
# the port. Under case analysis those nets get no wire estimate, so repair
# passes over them. The case is lifted for this repair alone, after the
# timing repair, which it then leaves as it was.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
report_stage register_copy
