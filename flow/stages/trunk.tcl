# coastline clock trunk wiring

# Draw the clock trunk from the clk pad to the first fanout point at twice the minimum width, pins included, as
# fixed special wiring. Global and detailed routing skip special nets and keep clear of their shapes, so they
# add no narrow pin access. The trunk's cells are set FIRM and dont_touch, because a moved or resized cell
# would leave the wiring open.
proc route_clock_trunk {pad_pin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  foreach name {Metal1 Metal2 Metal3 Metal4} {
    set half($name) [[$tech findLayer $name] getWidth]
  }
  set clearance [expr {2 * [[$tech findLayer Metal3] getSpacing]}]
  set pitch [[$tech findLayer Metal4] getPitch]
  set grid [$tech getManufacturingGrid]

  # follow the trunk down single-load buffers, as check_clock.py does
  set nets {}
  set net [$pad_pin getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    set net NULL
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
    }
  }

  # Land every net's pins first, so that each net's wiring can keep clear of the others' landings.
  set trunk_pins [dict create]
  set trunk_landings [dict create]
  foreach net $nets {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      error "clock trunk net $name is already wired"
    }
    set rule [$net getNonDefaultRule]
    foreach layer {Metal2 Metal3 Metal4} {
      if {$rule eq "NULL" || [[$rule getLayerRule [$tech findLayer $layer]] getWidth] != 2 * $half($layer)} {
        error "clock trunk net $name needs a rule of twice the minimum width on $layer"
      }
    }
    set pins [lsort -command trunk_driver_first [$net getITerms]]

    # Land each pin on Metal3. A landing is {x y stack load}: for a cell's Metal1 pin, Via1 and Via2 of one or
    # two cuts stacked at x y inside the pin's widest shape; for the pad's p2c pin, a stub over its own Metal3
    # shape that leaves the pad and ends at x y, so that no layer changes inside the pad.
    set landings {}
    foreach iterm $pins {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set landing {}
      if {[[$inst getMaster] isCore]} {
        set best 0
        foreach shape [$iterm getGeometries] {
          lassign $shape layer rect
          if {[$layer getName] ne "Metal1" || [$rect dy] < 2 * $half(Metal1) + $grid} continue
          set columns [expr {[$rect dx] >= 2 * [trunk_pad 2 0] ? 2 : 1}]
          if {[$rect dx] < 2 * [trunk_pad $columns $half(Metal1)] + $grid} continue
          set score [expr {$columns * 1e12 + [$rect area]}]
          if {$score > $best} {
            set best $score
            set x [trunk_on_track $rect [trunk_pad $columns $half(Metal2)]]
            set landing [list $x [trunk_centre [$rect yMin] [$rect yMax]] [list via $columns] [$iterm isInputSignal]]
          }
        }
      } else {
        set bbox [$inst getBBox]
        foreach shape [$iterm getGeometries] {
          lassign $shape layer rect
          if {[$layer getName] ne "Metal3"} continue
          set h $half(Metal3)
          set x [trunk_on_track $rect $h]
          set y [trunk_centre [$rect yMin] [$rect yMax]]
          if {[$rect yMax] == [$bbox yMax] && [$rect dx] >= 2 * $h} {
            set y [expr {[$bbox yMax] + $units}]
            set stub [list [expr {$x - $h}] [$rect yMin] [expr {$x + $h}] [expr {$y + $h}]]
          } elseif {[$rect yMin] == [$bbox yMin] && [$rect dx] >= 2 * $h} {
            set y [expr {[$bbox yMin] - $units}]
            set stub [list [expr {$x - $h}] [expr {$y - $h}] [expr {$x + $h}] [$rect yMax]]
          } elseif {[$rect xMax] == [$bbox xMax] && [$rect dy] >= 2 * $h} {
            set x [expr {[$bbox xMax] + $units}]
            set stub [list [$rect xMin] [expr {$y - $h}] [expr {$x + $h}] [expr {$y + $h}]]
          } elseif {[$rect xMin] == [$bbox xMin] && [$rect dy] >= 2 * $h} {
            set x [expr {[$bbox xMin] - $units}]
            set stub [list [expr {$x - $h}] [expr {$y - $h}] [$rect xMax] [expr {$y + $h}]]
          } else {
            continue
          }
          set landing [list $x $y [list stub {*}$stub] [$iterm isInputSignal]]
        }
      }
      if {$landing eq {}} {
        error "clock trunk pin $pin has no shape that takes a landing of twice the minimum width"
      }
      lappend landings $landing
    }
    dict set trunk_pins $net $pins
    dict set trunk_landings $net $landings
  }

  foreach net $nets {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    set pins [dict get $trunk_pins $net]
    set landings [dict get $trunk_landings $net]

    # Collect what the wiring must clear: other nets' special wiring (a via counts on both its metals),
    # routing obstructions, and every pad and macro that is not one of the net's own cells.
    set xs [lmap landing $landings {lindex $landing 0}]
    set ys [lmap landing $landings {lindex $landing 1}]
    set margin [expr {50 * $units}]
    set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    set obstacles [dict create Metal2 {} Metal3 {} Metal4 {}]
    foreach other [$block getNets] {
      if {$other eq $net} continue
      foreach swire [$other getSWires] {
        foreach box [$swire getWires] {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {![trunk_near $rect $area 0]} continue
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$box getTechLayer] getName]]
          }
          foreach layer $layers {
            if {[dict exists $obstacles $layer]} {
              dict lappend obstacles $layer $rect
            }
          }
        }
      }
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [[$box getTechLayer] getName]
      if {[dict exists $obstacles $layer]} {
        dict lappend obstacles $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    # Keep clear of the other trunk nets' landings too. Their wiring is drawn later or already counts above,
    # but a branch drawn first across a pin of the shared repeater blocked the next net's landing there.
    set reach [trunk_pad 2 $half(Metal4)]
    foreach other $nets {
      if {$other eq $net} continue
      foreach landing [dict get $trunk_landings $other] {
        lassign $landing x y
        foreach layer {Metal2 Metal3 Metal4} {
          dict lappend obstacles $layer [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] \
            [expr {$y + $reach}]]
        }
      }
    }
    set own [lmap iterm $pins {$iterm getInst}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore] || $inst in $own} continue
      set box [$inst getBBox]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[trunk_near $rect $area 0]} {
        foreach layer {Metal2 Metal3 Metal4} {
          dict lappend obstacles $layer $rect
        }
      }
    }

    # Take the Metal4 track nearest the driver on which the spine, the branches and the pin stacks all stay
    # twice the minimum spacing away from those shapes.
    set start [expr {round(double([lindex $xs 0]) / $pitch) * $pitch}]
    set spine_x NULL
    for {set step 0} {$step <= 48 && $spine_x eq "NULL"} {incr step} {
      set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $pitch}]
      set clear 1
      foreach item [trunk_layout $landings $x] {
        lassign $item kind layer
        if {$kind eq "via"} continue
        set rect [lrange $item 2 5]
        foreach obstacle [dict get $obstacles $layer] {
          if {[trunk_near $rect $obstacle $clearance]} {
            set clear 0
            break
          }
        }
        if {!$clear} break
      }
      if {$clear} {
        set spine_x $x
      }
    }
    if {$spine_x eq "NULL"} {
      error "clock trunk net $name finds no clear Metal4 track within [expr {24 * $pitch / double($units)}] um of its driver"
    }

    # Draw the net twice over the same shapes: as fixed special wiring, which the routers keep clear of, and as
    # a fixed wire at the clock_trunk widths, which the routers ignore on a special net. OpenRCX extracts only
    # the wire and check_clock.py reads only the wire. The stream holds both, shape on shape.
    $net setSpecial
    set swire [odb::dbSWire_create $net FIXED]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set cuts 0
    foreach item [trunk_layout $landings $spine_x] {
      switch [lindex $item 0] {
        wire {
          lassign $item - layer x1 y1 x2 y2
          set layer [$tech findLayer $layer]
          set h [$layer getWidth]
          if {$x2 - $x1 > $y2 - $y1} {
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $odb::dbSBox_HORIZONTAL
            set path [list [expr {$x1 + $h}] [expr {($y1 + $y2) / 2}] [expr {$x2 - $h}] [expr {($y1 + $y2) / 2}]]
          } else {
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $odb::dbSBox_VERTICAL
            set path [list [expr {($x1 + $x2) / 2}] [expr {$y1 + $h}] [expr {($x1 + $x2) / 2}] [expr {$y2 - $h}]]
          }
          $encoder newPath $layer FIXED [$rule getLayerRule $layer]
          $encoder addPoint {*}[lrange $path 0 1]
          $encoder addPoint {*}[lrange $path 2 3]
        }
        via {
          lassign $item - cut_layer rows columns x y
          set via [trunk_via $cut_layer $rows $columns]
          odb::dbSBox_create $swire $via $x $y STRIPE
          $encoder newPath [$via getBottomLayer] FIXED
          $encoder addPoint $x $y
          $encoder addVia $via
          incr cuts [expr {$rows * $columns}]
        }
      }
    }
    $encoder end

    # keep the net and its cells as wired
    $net setDoNotTouch 1
    foreach inst $own {
      if {[[$inst getMaster] isCore]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
      }
    }
    puts [format "coastline: clock trunk %s on a Metal4 spine at x %.2f um from y %.2f to %.2f um, %d pins, %d cuts" \
      $name [expr {double($spine_x) / $units}] [expr {double([tcl::mathfunc::min {*}$ys]) / $units}] \
      [expr {double([tcl::mathfunc::max {*}$ys]) / $units}] [llength $pins] $cuts]
  }
  return [lmap net $nets {$net getName}]
}

# Put the driver first, so that the spine starts looking at its landing.
proc trunk_driver_first {a b} {
  return [expr {[$b isOutputSignal] - [$a isOutputSignal]}]
}

# Put a landing on the Metal4 track nearest the pin's centre if its pad, of a half width, stays inside the pin,
# and on the centre if not. A landing on the spine's track needs no branch.
proc trunk_on_track {rect half} {
  set pitch [[[ord::get_db_tech] findLayer Metal4] getPitch]
  set centre [trunk_centre [$rect xMin] [$rect xMax]]
  set x [expr {round(double($centre) / $pitch) * $pitch}]
  if {$x - $half < [$rect xMin] || $x + $half > [$rect xMax]} {
    return $centre
  }
  return $x
}

# Give the middle of a pin shape on the manufacturing grid, so that every shape of the wiring is on it too.
proc trunk_centre {low high} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  return [expr {($low + $high) / 2 / $grid * $grid}]
}

# Tell whether two rectangles come closer than a spacing.
proc trunk_near {a b spacing} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 + $spacing && $bx1 < $ax2 + $spacing && $ay1 < $by2 + $spacing && $by1 < $ay2 + $spacing}]
}

# Give the half size of a via pad over a row of cuts: the cuts with the 0.05 um endcap of rules V1.c1 and
# M2.c1 to M5.c1, and never less than the half width of the wire. Every cut layer takes 0.19 um cuts (V1.a,
# Vn.a), but the kit's LEF gives Via1 no width, so the size is read from Via2.
proc trunk_pad {cuts half} {
  set tech [ord::get_db_tech]
  set cut [[$tech findLayer Via2] getWidth]
  set spacing [[$tech findLayer Via2] getSpacing]
  set endcap [expr {round(0.05 * [$tech getDbUnitsPerMicron])}]
  return [expr {max(($cuts * $cut + ($cuts - 1) * $spacing) / 2 + $endcap, $half)}]
}

# Make a via of rows by columns cuts at the minimum spacing, with pads of twice the minimum width on both
# metals.
proc trunk_via {cut_name rows columns} {
  set block [ord::get_db_block]
  set name "coastline_trunk_${cut_name}_${rows}x${columns}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set cut_layer [$tech findLayer $cut_name]
  set cut [[$tech findLayer Via2] getWidth]
  set pitch [expr {$cut + [[$tech findLayer Via2] getSpacing]}]
  set via [odb::dbVia_create $block $name]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {($column - ($columns - 1) / 2.0) * $pitch - $cut / 2}]
      set y [expr {($row - ($rows - 1) / 2.0) * $pitch - $cut / 2}]
      odb::dbBox_create $via $cut_layer [expr {round($x)}] [expr {round($y)}] [expr {round($x) + $cut}] \
        [expr {round($y) + $cut}]
    }
  }
  foreach layer [list [$cut_layer getLowerLayer] [$cut_layer getUpperLayer]] {
    set half_x [trunk_pad $columns [$layer getWidth]]
    set half_y [trunk_pad $rows [$layer getWidth]]
    odb::dbBox_create $via $layer [expr {-$half_x}] [expr {-$half_y}] $half_x $half_y
  }
  return $via
}

# List a net's wiring for a spine at x, as {wire layer x1 y1 x2 y2}, {via cut_layer rows columns x y} and, for
# the clearance check alone, {pad layer x1 y1 x2 y2} for each via pad on Metal2 to Metal4.
proc trunk_layout {landings spine_x} {
  set tech [ord::get_db_tech]
  set half3 [[$tech findLayer Metal3] getWidth]
  set half4 [[$tech findLayer Metal4] getWidth]
  set jump [expr {3 * [[$tech findLayer Metal4] getPitch]}]
  set junction [trunk_pad 2 $half4]
  set ys [lmap landing $landings {lindex $landing 1}]
  set items [list [list wire Metal4 [expr {$spine_x - $half4}] [expr {[tcl::mathfunc::min {*}$ys] - $junction}] \
    [expr {$spine_x + $half4}] [expr {[tcl::mathfunc::max {*}$ys] + $junction}]]]
  foreach landing $landings {
    lassign $landing x y stack load
    if {[lindex $stack 0] eq "via"} {
      lappend items [list via Via1 1 [lindex $stack 1] $x $y] [list via Via2 1 [lindex $stack 1] $x $y]
    } else {
      lappend items [list wire Metal3 {*}[lrange $stack 1 4]]
    }

    # Lift a load to Metal4 at its pin, so that its gate sees only via pads while Metal3 is etched and meets
    # the branch together with the driver's diffusion. A 244 um Metal3 branch straight onto a delay cell's
    # gate (0.11 um2) gives an antenna ratio near 900, against 200. Near the spine, Metal4 runs straight to
    # it; farther away, a short Metal4 jumper leads down to the Metal3 branch.
    set side [expr {$spine_x > $x ? 1 : -1}]
    if {$load} {
      lappend items [list via Via3 2 1 $x $y]
      if {abs($spine_x - $x) <= 2 * $jump} {
        if {$spine_x != $x} {
          lappend items [list wire Metal4 [expr {min($x, $spine_x) - $half4}] [expr {$y - $half4}] \
            [expr {max($x, $spine_x) + $half4}] [expr {$y + $half4}]]
        }
        continue
      }
      lappend items [list wire Metal4 [expr {min($x, $x + $side * $jump) - $half4}] [expr {$y - $half4}] \
        [expr {max($x, $x + $side * $jump) + $half4}] [expr {$y + $half4}]]
      set x [expr {$x + $side * $jump}]
      lappend items [list via Via3 2 1 $x $y]
    }

    # Metal3 branch and its Via3 onto the spine
    if {$spine_x != $x} {
      lappend items [list wire Metal3 [expr {min($x, $spine_x) - $half3}] [expr {$y - $half3}] \
        [expr {max($x, $spine_x) + $half3}] [expr {$y + $half3}]]
      lappend items [list via Via3 2 1 $spine_x $y]
    } elseif {!$load} {
      lappend items [list via Via3 2 1 $spine_x $y]
    }
  }

  # via pads
  foreach item $items {
    lassign $item kind cut_layer rows columns x y
    if {$kind ne "via"} continue
    set cut_layer [$tech findLayer $cut_layer]
    foreach layer [list [$cut_layer getLowerLayer] [$cut_layer getUpperLayer]] {
      if {[$layer getName] eq "Metal1"} continue
      set half_x [trunk_pad $columns [$layer getWidth]]
      set half_y [trunk_pad $rows [$layer getWidth]]
      lappend items [list pad [$layer getName] [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] \
        [expr {$y + $half_y}]]
    }
  }
  return $items
}
