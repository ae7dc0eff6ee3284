# False path on one copy's carry loop

# The flat layout names each copy's cells u_tileN/..., so this exception
# reaches inside u_tile6 and the check must refuse it.
set_false_path -setup -from [get_cells {u_tile6/u_carry_unit.state[*]*}] -to [get_cells {u_tile6/u_carry_unit.state[*]*}]
