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

# Give the given nets a plain wire drawn over their special shapes, with the net's non-default rule, and then
# take the special shapes off and clear the special flag. OpenRCX extracts no special net (fp-6: sign-off's
# parasitics check found none on the clock trunk), and detailed routing keeps no plain wire on one, so the
# trunk stays special through routing and the ECO and becomes a plain net in the final database.
proc special_to_wire {names} {
  set block [ord::get_db_block]
  set converted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} continue
    set rule [$net getNonDefaultRule]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          lassign [$box getViaXY] x y
          $encoder newPath [$via getBottomLayer] FIXED
          $encoder addPoint $x $y
          $encoder addVia $via
          continue
        }
        set layer [$box getTechLayer]
        set half [expr {[$box getDirection] == 2 ? [$box getDX] / 2 : [$box getDY] / 2}]
        if {[$box getDirection] == 2} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set path [list $x [expr {[$box yMin] + $half}] $x [expr {[$box yMax] - $half}]]
        } else {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set path [list [expr {[$box xMin] + $half}] $y [expr {[$box xMax] - $half}] $y]
        }
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          $encoder newPath $layer FIXED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer FIXED
        }
        $encoder addPoint {*}[lrange $path 0 1]
        $encoder addPoint {*}[lrange $path 2 3]
      }
    }
    $encoder end
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    incr converted
  }
  return $converted
}

# The special nets of the clock trunk, by their non-default rule; an error if there is none.
proc clock_trunk_nets {} {
  set trunk {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] && $rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend trunk [$net getName]
    }
  }
  if {[llength $trunk] == 0} {
    error "no special clock trunk net in the database"
  }
  return $trunk
}
