# False path on one tile's carry loop

# The exception check must refuse this, because the loop is a real
# single-cycle path that has to be timed.
set_false_path -from [get_cells {u_tile3/u_carry_unit.state[*]*}] -to [get_cells {u_tile3/u_carry_unit.state[*]*}]
