# coastline: keep the fixed special wiring of signal nets through parasitic extraction

# OpenRCX's extract_parasitics takes the special wiring off every net that it extracts, the clock trunk's
# included (seen on fp-6: both trunk nets lost all their special shapes in the timing ECO's first extraction,
# and the ECO's detailed routing then took their wires too). Record the special shapes of the given nets before
# an extraction and draw them again after it.
proc special_shapes {names} {
  set block [ord::get_db_block]
  set shapes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      set boxes {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            error "clock trunk net $name has a special via that is not one of the block's"
          }
          set xy [$box getViaXY]
          lappend boxes [list via [$via getName] [lindex $xy 0] [lindex $xy 1] [$box getWireShapeType]]
        } else {
          lappend boxes [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$box getWireShapeType] [$box getDirection]]
        }
      }
      lappend shapes [list $name [$swire getWireType] $boxes]
    }
  }
  return $shapes
}

proc restore_special_shapes {shapes} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set restored 0
  foreach name [lsort -unique [lmap item $shapes {lindex $item 0}]] {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  foreach item $shapes {
    lassign $item name type boxes
    set net [$block findNet $name]
    set swire [odb::dbSWire_create $net $type]
    foreach box $boxes {
      if {[lindex $box 0] eq "via"} {
        lassign $box - via x y shape
        odb::dbSBox_create $swire [$block findVia $via] $x $y $shape
      } else {
        lassign $box - layer x1 y1 x2 y2 shape dir
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 $shape $dir
      }
      incr restored
    }
  }
  return $restored
}
