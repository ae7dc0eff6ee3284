# Token port registers

# Return the registers that tok_valid and tok_data reach and those that drive
# tok_ready, the reset synchronizers' stages left out, as a dictionary of names
proc token_port_registers {} {
  set registers {}
  foreach pin [concat [get_fanout -from [get_ports {tok_valid tok_data*}] -endpoints_only -flat] \
      [get_fanin -to [get_ports tok_ready] -startpoints_only -flat]] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]] && ![string match $::synchronizer_stages [get_full_name $cell]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return $registers
}
