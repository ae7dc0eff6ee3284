# Router settings of the top's routed ECO

# Pad only the ends that miss the hold margin in the hold repair on the
# routed database. By default the repair also pads ends that meet it
# narrowly: from 24 ends under an 8 ps margin it added 997 HB1xp67 cells,
# and again 989 in the next round, where 10 ends had come under it once the
# new nets were routed (runs E33 to E35).
proc options_routed_hold_repair {} {
  list -hold_missed_only
}
