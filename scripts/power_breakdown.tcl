# DESIGN
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(IN_DB)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)

# WORKLOAD ACTIVITY
# The activity file keeps its figures in the ::so namespace.
namespace eval ::so {}
source $::env(ACTIVITY)

# SPLIT INSTANCES
# Each line names an instance and the one pin that keeps its toggles, or
# a dash where none does.
set keep [dict create]
set list [open $::env(SPLIT_LIST)]
while {[gets $list line] >= 0} {
  lassign [split $line \t] name pin
  dict set keep $name $pin
}
close $list

set scene [sta::cmd_scene]
set split {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[dict exists $keep $name]} { lappend split $name $inst }
}
if {[llength $split] != 2 * [dict size $keep]} {
  error "power_breakdown: [expr {[llength $split] / 2}] of [dict size $keep] listed instances found"
}

# FULL ACTIVITY
set before [dict create]
foreach {name inst} $split {
  dict set before $name [sta::instance_power $inst $scene]
}

# ONLY THE KEPT PIN TOGGLES
# The duty is kept, because the clock pin's energy tables are chosen by
# the levels of D, SE, SI and QN. Every pin is read before any is set,
# since each change makes the next read propagate the whole design again.
set quiet {}
foreach {name inst} $split {
  set kept 0
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    lassign [get_property $pin activity] density duty origin
    if {[get_property $pin lib_pin_name] eq [dict get $keep $name]} {
      if {$origin ne "user"} { error "power_breakdown: [get_full_name $pin] has no workload activity" }
      incr kept
    } else {
      lappend quiet $pin $duty
    }
  }
  if {$kept != ([dict get $keep $name] ne "-")} {
    error "power_breakdown: $name has no pin [dict get $keep $name] with activity"
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0 $duty
}

# TABLE
set table [open $::env(SPLIT_TABLE) w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w\tkept_internal_w"
foreach {name inst} $split {
  lassign [dict get $before $name] internal switching leakage
  set kept [lindex [sta::instance_power $inst $scene] 0]
  puts $table [join [list $name $internal $switching $leakage $kept] \t]
}
close $table
puts "power_breakdown: [dict size $keep] instances, [expr {[llength $quiet] / 2}] pins without toggles"
