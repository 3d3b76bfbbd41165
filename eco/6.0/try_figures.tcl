source eco/5.0/try_figures.tcl

# The coefficient registers broadcast to the four derotator lanes, which
# lie along the south edge in the tall slot.
set coefficients [get_cells -hierarchical u_coeff.coef_*]
worst_through "coefficient registers" [get_pins -of_objects $coefficients -filter "direction == output"] from
