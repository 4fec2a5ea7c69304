# grid of PDN_TCL on the floorplan before its grid
# pdngen cannot run a second time on a database that has a grid: the old
# grid's vias stay in the block, and the new straps lose theirs. The grid is
# therefore built on the floorplan without one and copied over.
read_db $::env(FLOORPLAN_ODB)
source $::env(PDN_TCL)
pdngen
set grid_block [ord::get_db_block]

set database [odb::dbDatabase_create]
odb::read_db $database $::env(PDN_REPLACE_ODB)
set block [[$database getChip] getBlock]
set tech [$database getTech]

set pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] || $type eq "COVER"} {
    lappend pads [$inst getBBox]
  }
}

foreach name {VDD VSS} {
  set net [$block findNet $name]

  # old grid out, the pin shapes on the bond pads kept
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    set kept {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        foreach pad $pads {
          if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] &&
              [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      odb::dbBPin_destroy $pin
    }
    if {[llength $kept]} {
      set pin [odb::dbBPin_create $port]
      foreach box $kept {
        odb::dbBox_create $pin {*}$box
      }
      $pin setPlacementStatus FIRM
    }
  }

  # new grid in
  set count 0
  foreach source [[$grid_block findNet $name] getSWires] {
    set wire [odb::dbSWire_create $net [$source getWireType]]
    foreach box [$source getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$tech findVia [[$box getTechVia] getName]]
        } elseif {[$block findVia [$via getName]] ne "NULL"} {
          set via [$block findVia [$via getName]]
        } else {
          set via [odb::dbVia_copy $block $via]
        }
        odb::dbSBox_create $wire $via {*}[$box getViaXY] [$box getWireShapeType]
      } else {
        odb::dbSBox_create $wire [$tech findLayer [[$box getTechLayer] getName]] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]
      }
      incr count
    }
  }
  utl::info FLW 966 "$name: $count grid shapes replaced"
}

odb::write_db $database $::env(PDN_REPLACE_OUT)
