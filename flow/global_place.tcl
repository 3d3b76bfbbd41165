source flow/setup.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

write_db $::env(OUT_DB)
report_stage global_place
