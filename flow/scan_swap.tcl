source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name. D, CLK and QN keep their nets, SE goes to scan_en, and SI waits
# for the stitching after global placement. The scan cell has more pins, so
# the instance is made anew rather than swapped in place.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "scan: no scan twin for [$inst getName] ($master)" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Nothing sequential may stay outside the scan cells but the clock gates.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
    error "scan: [$inst getName] is a [$master getName], which has no scan twin"
  }
}
puts "scan: $swapped flops swapped to their scan twins"

write_db $::env(OUT_DB)
report_stage scan_swap
