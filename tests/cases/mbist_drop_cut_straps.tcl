read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# every supply shape over ring bank 2 removed, so the grid no longer reaches it
set box [[$block findInst u_core/u_ring_bank2/u_macro] getBBox]
set removed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
}
puts "$removed supply shapes removed over ring bank 2"

write_db $::env(CASE_OUT)
