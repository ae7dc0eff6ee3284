# Flat layout without the top's vias onto u_tile3

# Remove every via of the top's wiring that lands on M6 inside the copy
set edit_copy u_tile3
set edit_row [lsearch -inline -index 0 $copies $edit_copy]
if {$edit_row eq ""} {
  error "no copy $edit_copy in the layout"
}
lassign [lrange $edit_row 2 5] x0 y0 x1 y1
set removed 0
foreach net $nets {
  foreach sbox [[lindex [[$block findNet $net] getSWires] 0] getWires] {
    if {![$sbox isVia]} {
      continue
    }
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    lassign [$sbox getViaXY] x y
    if {[[$via getBottomLayer] getName] eq "M6" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "flat_drop: removed $removed of the top's vias onto M6 inside $edit_copy"
if {!$removed} {
  error "the top has no via onto M6 inside $edit_copy to remove"
}
