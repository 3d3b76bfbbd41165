foreach variable {DEF LEF_FILES PART TABLE} {
  if {![info exists ::env($variable)]} { error "measure: $variable is not set" }
}
if {![file exists $::env(DEF)]} { error "measure: no layout at $::env(DEF)" }

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set rows {}
set misses 0

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc physical_only {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc row {item measured limit result} {
  global rows misses
  if {$result in {MISS FAIL}} { incr misses }
  lappend rows [list $item $measured $limit $result]
}

# The table goes to the log and, as tab-separated lines, to TABLE. The
# floorplan's own session leaves its row there for the final one to read.
proc finish {} {
  global rows misses
  if {$::env(PART) ne "start"} {
    if {![info exists ::env(START_TABLE)] || ![file exists $::env(START_TABLE)]} {
      set rows [linsert $rows 0 [list "utilization at floorplan (%)" "no floorplan measured" "54 +-0.5" FAIL]]
      incr misses
    } else {
      set handle [open $::env(START_TABLE)]
      foreach line [split [string trim [read $handle]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 4} { error "measure: unreadable line in $::env(START_TABLE): $line" }
        if {[lindex $fields 3] in {MISS FAIL}} { incr misses }
        set rows [linsert $rows 0 $fields]
      }
      close $handle
    }
  }
  set handle [open $::env(TABLE) w]
  foreach entry $rows {
    puts $handle [join $entry \t]
    puts [format "%-70s %-40s %-10s %s" {*}$entry]
  }
  close $handle
  if {$misses} {
    puts "measure: $misses misses"
    exit 1
  }
}

# UTILIZATION
# Cells are those that serve the function, so taps, fill and decaps stay
# out, as in the specification's starting figure.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![physical_only $master]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
  }
}
if {$core_area <= 0 || $cells == 0} {
  row "utilization $::env(PART)" "no core or no cells" - FAIL
  finish
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

if {$::env(PART) eq "start"} {
  set result [expr {abs($utilization - 54.0) <= 0.5 ? "ok" : "MISS"}]
  row "utilization at floorplan (%)" [format %.1f $utilization] "54 +-0.5" $result
  set misses 0
  finish
  exit 0
}
row "utilization final (%)" [format %.1f $utilization] - ok

# SLOT
# The requirements' slot: 1.5:1, samples in at the west edge and out at the
# east. A derivative for another slot gives its own in SLOT_SETTINGS.
set slot_aspect 1.5
set slot_aspect_text 1.5
set slot_aspect_label "west to east"
set slot_sides {
  in_*        west
  out_*       east
  reg_*       south
  cfg_*       south
  core_clk    north
  core_rst_n  north
  scan_*      north
}
if {[info exists ::env(SLOT_SETTINGS)] && $::env(SLOT_SETTINGS) ne ""} {
  source $::env(SLOT_SETTINGS)
}

# OUTLINE
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_aspect [expr {$die_width / $die_height}]
row "die (um)" [format "%.2f x %.2f" $die_width $die_height] - ok
row "die aspect ratio, $slot_aspect_label" [format %.4f $die_aspect] "$slot_aspect_text +-1%" \
  [expr {abs($die_aspect / $slot_aspect - 1) <= 0.01 ? "ok" : "MISS"}]
row "cells" $cells - ok
row "SLVT share of cells (%)" [format %.1f [expr {100.0 * $slvt_cells / $cells}]] "<= 28" \
  [expr {100.0 * $slvt_cells / $cells <= 28.0 ? "ok" : "MISS"}]

# SINKS PER COPY
# The sinks of a register are the pins that its output reaches through
# buffers and inverters, clock ones included, since a buffer tree makes no
# copy. A copy is any flop whose D pin shares the net of the RTL register's
# D pin, whatever name the copying gave it.
proc sinks_of {net} {
  set sinks 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      incr sinks [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|HB|INV|CKBUF|CKINV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        } else {
          incr sinks
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# A release whose selects differ gives its own list of register names
# (COPY_REGISTERS, a regular expression) and their count in bits.
set copy_limit 32
set copy_registers {u_coeff\.coef_[ab]|u_ingress\.capture_lane|u_delay_buffer\.read_select}
set copy_bits 44
if {[info exists ::env(COPY_REGISTERS)] && $::env(COPY_REGISTERS) ne ""} {
  set copy_registers $::env(COPY_REGISTERS)
  set copy_bits $::env(COPY_REGISTER_BITS)
}
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^($copy_registers)(?:\\\\?\\\[(\\d+)\\\\?\\\]|(?=\\\$|_copy|\$))" $name -> base bit]} continue
  if {[$inst findITerm D] eq "NULL"} continue
  dict lappend registers [expr {$bit eq "" ? $base : "$base\[$bit\]"}] $inst
}
if {[dict size $registers] != $copy_bits} {
  row "coefficient and lane-select registers" "[dict size $registers] bits found" "$copy_bits bits" FAIL
}
set data_nets [dict create]
dict for {register insts} $registers {
  foreach inst $insts {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} { dict set data_nets [$net getName] $register }
  }
}
foreach inst [$block getInsts] {
  set pin [$inst findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net_name [[$pin getNet] getName]
  if {![dict exists $data_nets $net_name]} continue
  set register [dict get $data_nets $net_name]
  if {$inst ni [dict get $registers $register]} { dict lappend registers $register $inst }
}
foreach register [lsort -dictionary [dict keys $registers]] {
  set insts [dict get $registers $register]
  set worst 0
  set total 0
  foreach inst $insts {
    set output [$inst findITerm QN]
    if {$output eq "NULL"} { set output [$inst findITerm Q] }
    set sinks [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? 0 : [sinks_of [$output getNet]]}]
    incr total $sinks
    if {$sinks > $worst} { set worst $sinks }
  }
  row "sinks per copy of $register ([llength $insts] copies, $total sinks)" $worst "<= $copy_limit" \
    [expr {$worst <= $copy_limit ? "ok" : "MISS"}]
}

# PIN SIDES
set sides $slot_sides
set die [$block getDieArea]
set placed [dict create]
set wrong [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pattern ""
  foreach {candidate side} $sides {
    if {[string match $candidate $name]} {
      set pattern $candidate
      break
    }
  }
  if {$pattern eq ""} {
    row "pin side of $name" "no side given" - FAIL
    continue
  }
  dict incr placed $pattern
  set pins [$bterm getBPins]
  set edges {}
  if {[llength $pins]} {
    set box [[lindex $pins 0] getBBox]
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
  }
  if {[dict get $sides $pattern] ni $edges} { dict lappend wrong $pattern $name }
}
foreach {pattern side} $sides {
  if {![dict exists $placed $pattern]} {
    row "pins $pattern on the $side edge" "no such port" $side FAIL
    continue
  }
  set count [dict get $placed $pattern]
  set off [expr {[dict exists $wrong $pattern] ? [llength [dict get $wrong $pattern]] : 0}]
  set shown [expr {$off ? "$off of $count elsewhere ([lindex [dict get $wrong $pattern] 0] ...)" : "$count of $count"}]
  row "pins $pattern on the $side edge" $shown $side [expr {$off ? "MISS" : "ok"}]
}

# CLOCK TREES
# A domain has a tree when no net of its clock network drives more than a
# leaf buffer's share of clock pins. Until then skew and insertion delay
# say nothing, and the row is a miss.
proc clock_pin_counts {net depth} {
  set most 0
  set pins 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
    if {$pin in {CLK A} && $output ne "NULL" && [$output getNet] ne "NULL" && $depth < 40 \
        && [regexp {^(BUF|HB|INV|CLK|ICG)} [$master getName]]} {
      set below [clock_pin_counts [$output getNet] [expr {$depth + 1}]]
      if {$below > $most} { set most $below }
    } else {
      incr pins
    }
  }
  expr {max($most, $pins)}
}

set leaf_limit 64
set trees 1
foreach clock {core_clk cfg_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    row "clock tree of $clock" "no clock net" - FAIL
    set trees 0
    continue
  }
  set widest [clock_pin_counts [$port getNet] 0]
  if {$widest > $leaf_limit} {
    row "clock tree of $clock" "none (a net drives $widest clock pins)" "built" MISS
    set trees 0
  }
}

if {$trees} {
  foreach variable {LIB_FILES SDC} {
    if {![info exists ::env($variable)]} { error "measure: $variable is not set" }
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]

  # The skew report takes no clock list in this timer, so it runs once for
  # all clocks and is split at its clock headings. Uncertainty is left out
  # of the figure, since it is not part of the tree.
  sta::redirect_string_begin
  report_clock_skew -setup -digits 1
  set skew_report [sta::redirect_string_end]
  set skews [dict create]
  foreach block_text [lrange [split [regsub -all {\nClock } "\n$skew_report" "\x01"] "\x01"] 1 end] {
    set clock [lindex [split $block_text] 0]
    if {[regexp {([-0-9.]+) source latency} $block_text -> source]
        && [regexp {([-0-9.]+) target latency} $block_text -> target]} {
      set crpr 0.0
      regexp {([-0-9.]+) CRPR} $block_text -> crpr
      dict set skews $clock [format %.1f [expr {$source + $target + $crpr}]]
    }
  }
  foreach clock {core_clk cfg_clk} {
    if {[dict exists $skews $clock]} {
      row "clock skew of $clock, without uncertainty (ps)" [dict get $skews $clock] - ok
    } else {
      row "clock skew of $clock (ps)" "unreadable report" - FAIL
    }
    sta::redirect_string_begin
    report_clock_latency -clocks [get_clocks $clock] -digits 1
    set latency_report [sta::redirect_string_end]
    if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $latency_report -> earliest latest]} {
      row "insertion delay of $clock (ps)" "unreadable report" - FAIL
    } else {
      row "insertion delay of $clock, macros included, min/max (ps)" "$earliest / $latest" - ok
    }
  }
}

finish
