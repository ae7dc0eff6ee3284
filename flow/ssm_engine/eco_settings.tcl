# Functional ECO settings

# Registers that the ECO adds or changes, by the start of the name that
# synthesis gives them, as the database spells it. STATUS bit 2 adds the decay range error and its stage in the token
# feeder, and changes the read data register's bit 2, whose multiplexer
# gains the new bit. Equivalence of the result with the patched RTL's
# synthesis shows that no other register changed.
set eco_registers {
  {u_token_feeder.decay_high$}          new
  {u_register_file.decay_error$}        new
  {u_register_file.read_hold\[2\]$}     changed
}

# The new register that lies among the token registers and hangs on their
# clock branch
set eco_token_branch_registers {u_token_feeder.decay_high$*}

# Repair rounds after the first route, and the buffer that splits a start
# driver's net over the slew limit
set eco_repair_rounds 3
set eco_split_buffer BUFx4_ASAP7_75t_R
