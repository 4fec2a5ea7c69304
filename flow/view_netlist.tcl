read_db $::env(VIEW_ODB)

# Fillers, bond pads and other cells without a signal pin stay out of both
# netlists, except that the supply pads are kept where supply pins are written.
set physical {}
set supply_pads {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [string match COVER* [$master getType]]} {
      lappend physical [$master getName]
      if {[$master getType] eq "PAD_POWER"} {
        lappend supply_pads [$master getName]
      }
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEW_OUT)
write_verilog -include_pwr_gnd -remove_cells [lmap name $physical {expr {$name in $supply_pads ? [continue] : $name}}] \
  $::env(VIEW_SUPPLY_OUT)
