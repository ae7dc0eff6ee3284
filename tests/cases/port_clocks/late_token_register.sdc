# Late clock at one token register

# Give the leaf wire to the first register of tok_data[5] 150 ps, found by
# query so that the case outlives a new clock tree.
set register_clock [get_pins {u_token_feeder.write_data[5]$_DFF_P_/CLK}]
set leaf_driver [get_pins -of_objects [get_nets -of_objects $register_clock] -filter "direction == output"]
set_assigned_delay -net -from $leaf_driver -to $register_clock 150
