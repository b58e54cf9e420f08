# coastline power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/2_4_scan.odb

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring on the two top metals and join it to the twelve core supply pads. Two 14 um rings and
# their 5 um gap fill the 42.88 um between the core and the pads' inner edge, less the offset. The rings run
# side by side for the whole core edge, so their gap is the kit's recommended TopMetal2 space beside a line
# wider than 5 um over a run of more than 50 um (TM2.bR, 5 um), which the north and south sides need.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 14.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads -connect_to_pad_layers {TopMetal1}

# Metal1 rails
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# top straps
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 18.9 -extend_to_core_ring

# vias
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' upright Metal4 supply pins with horizontal Metal5 straps. The array pins (VDDARRAY!) of the
# 64 um high coefficient stores span only 18.9 um, so their straps repeat every 15.12 um per net. The other
# stores' pin bands are 38.8 um and more, and a strap every 30.24 um per net crosses each band at least once
# and leaves twice the Metal5 tracks.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} -halo 1.0 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
define_pdn_grid -name sram_wide_grid -macro \
  -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo 1.0 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_wide_grid -layer Metal5 -width 2.2 -pitch 30.24 -offset 5.0
add_pdn_connect -grid sram_wide_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_wide_grid -layers {Metal5 TopMetal1}

# Put the Metal5 straps over the logic in a grid of their own, without rails. In the core grid pdngen wants
# every rail to reach the strap layer just above it, and a horizontal Metal5 strap crosses no horizontal rail,
# so every row between two straps became a channel that it could not repair (PDN-0179).
# Centre each strap between two rails, 5.67 um and then every 15.12 um from the core edge. This grid does not
# see the rail via stacks of the core grid, and a strap over a rail shorted their Metal5 pads.
define_pdn_grid -name logic_grid -voltage_domains CORE
add_pdn_stripe -grid logic_grid -layer Metal5 -width 2.2 -pitch 30.24 -offset 5.67
add_pdn_connect -grid logic_grid -layers {Metal5 TopMetal1}

pdngen

# Join the north and south supply pads to their rings. pdngen draws each pad's connection on TopMetal2, which
# is also the layer of the rings' north and south sides, so it stops every one 2 um short of the outer ring,
# and those pads reached the grid only through the pad ring's own supply bands. Continue each stub on
# TopMetal1 from its end to the far edge of its own ring, crossing the outer ring on the other layer, with
# TopVia2 arrays onto the stub and onto the ring.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set core [$block getCoreArea]
set um [expr {int($dbu)}]

# shapes of one net on one layer, as boxes
proc net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# TopVia2 cuts already drawn, by 10 um bucket
set cut_bucket [expr {10 * $um}]
proc add_cut {x0 y0 x1 y1} {
  global cuts cut_bucket
  lappend cuts([expr {$x0 / $cut_bucket}],[expr {$y0 / $cut_bucket}]) [list $x0 $y0 $x1 $y1]
}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] via_x via_y
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "TopVia2"} {
          add_cut [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
            [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]
        }
      }
    }
  }
}

# Check a new cut against the TopVia2 spacing of 1.06 um. pdngen's own arrays lie under parts of the pad
# connections, and a cut drawn over or beside one of them breaks TV2.a or TV2.b.
proc cut_is_free {x0 y0 x1 y1} {
  global cuts cut_bucket um
  set space [expr {round(1.06 * $um)}]
  set column [expr {$x0 / $cut_bucket}]
  set row [expr {$y0 / $cut_bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {![info exists cuts($key)]} continue
      foreach cut $cuts($key) {
        lassign $cut a0 b0 a1 b1
        set gap_x [expr {max($a0 - $x1, $x0 - $a1, 0)}]
        set gap_y [expr {max($b0 - $y1, $y0 - $b1, 0)}]
        if {$gap_x * $gap_x + $gap_y * $gap_y < $space * $space} {
          return 0
        }
      }
    }
  }
  return 1
}

# fill a rectangle with TopVia2 cuts at their 1.96 um pitch, 1 um inside its edges, leaving out every cut too
# close to one already drawn
proc via_array {swire x0 y0 x1 y1} {
  global top_via um
  set pitch [expr {round(1.96 * $um)}]
  set margin $um
  set half [expr {round(0.45 * $um)}]
  set count 0
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
      set cut [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      if {![cut_is_free {*}$cut]} continue
      odb::dbSBox_create $swire $top_via $x $y STRIPE
      add_cut {*}$cut
      incr count
    }
  }
  return $count
}

# the widest part of the interval low..high that no interval of blocked overlaps, as {low high}
proc widest_free {low high blocked} {
  set best [list $low $low]
  set start $low
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval a b
    if {$b <= $start} continue
    if {$a >= $high} break
    if {$a > $start && $a - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  if {$high > $start && $high - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $high]
  }
  return $best
}

set joined 0
set skipped 0
foreach name {VDD VSS} other {VSS VDD} {
  set net [$block findNet $name]
  set rings {}
  foreach box [net_boxes $net $top2] {
    if {[$box getWireShapeType] eq "RING" && [$box getDX] > [$box getDY]} {
      lappend rings $box
    }
  }
  set blockers [net_boxes [$block findNet $other] $top1]
  set own [net_boxes $net $top1]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach stub [net_boxes $net $top2] {
    if {[$stub getWireShapeType] ne "STRIPE" || [$stub getDY] < [$stub getDX]} continue
    if {[$stub yMax] <= [$core yMin]} {
      set side south
    } elseif {[$stub yMin] >= [$core yMax]} {
      set side north
    } else {
      continue
    }
    # the ring side of this net that the stub faces
    set ring ""
    foreach box $rings {
      if {($side eq "south" && [$box yMax] <= [$core yMin]) || ($side eq "north" && [$box yMin] >= [$core yMax])} {
        set ring $box
      }
    }
    if {$ring eq ""} continue
    set x0 [$stub xMin]
    set x1 [$stub xMax]
    if {$side eq "south"} {
      set y0 [expr {[$stub yMax] - round(2.4 * $um)}]
      set y1 [$ring yMax]
    } else {
      set y0 [$ring yMin]
      set y1 [expr {[$stub yMin] + round(2.4 * $um)}]
    }
    # Widen the connection onto a TopMetal1 shape of its own net that it runs beside closer than the layer's
    # 1.64 um spacing (TM1.b).
    foreach box $own {
      if {[$box yMin] >= $y1 || [$box yMax] <= $y0} continue
      if {[$box xMin] >= $x1 && [$box xMin] - $x1 < round(1.64 * $um)} {
        set x1 [$box xMin]
      } elseif {[$box xMax] <= $x0 && $x0 - [$box xMax] < round(1.64 * $um)} {
        set x0 [$box xMax]
      }
    }

    # Keep 3 um from every TopMetal1 shape of the other net: narrow the continuation to the widest part of the
    # stub that is that far from all of them (fp-6 skipped u_pad_vss_s1's whole connection for a VDD strap
    # 2.2 um beside it).
    set gap [expr {3 * $um}]
    set blocked {}
    foreach box $blockers {
      if {[$box yMin] < $y1 + $gap && [$box yMax] > $y0 - $gap} {
        lappend blocked [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
      }
    }
    lassign [widest_free $x0 $x1 $blocked] x0 x1
    if {$x1 - $x0 < 3 * $um} {
      incr skipped
      continue
    }
    lappend own [odb::dbSBox_create $swire $top1 $x0 $y0 $x1 $y1 STRIPE]
    if {$side eq "south"} {
      via_array $swire [$stub xMin] $y0 [$stub xMax] [$stub yMax]
    } else {
      via_array $swire [$stub xMin] [$stub yMin] [$stub xMax] $y1
    }
    via_array $swire $x0 [$ring yMin] $x1 [$ring yMax]
    incr joined
  }
}
puts "coastline: $joined north and south pad connections joined to their rings, $skipped left"
if {$joined == 0} {
  error "no pad connection joined to its ring"
}

# Give each VDD pad a connection of its own. The pads' VDD band (TopMetal1, 22 to 40 um from the pad's core
# edge) lies behind their VSS band (TopMetal1, 2 to 20 um), so pdngen joins VSS pads directly and reaches VDD
# only through other pads' bands: in fp-6 none of the six VDD pads had a wire of its own to the ring. The VDD
# pad also brings its VDD pin up on TopMetal2 (23.5 to 38.5 um from its core edge, 7.5 um in from each end),
# and its TopMetal2 obstruction ends 23.5 um from the core edge. Run a TopMetal2 stub from inside that pin over
# the VSS band to the VDD ring: on the north and south sides it runs into the ring on the same layer; on the
# west and east sides it crosses the TopMetal1 ring and joins it by a TopVia2 array. The stub takes the widest
# part of the pin that keeps 3 um from every other TopMetal2 shape (TopMetal2 spacing is 2 um).
set vdd [$block findNet VDD]
set vdd_swire [odb::dbSWire_create $vdd ROUTED]
set top2_shapes {}
foreach name {VDD VSS} {
  lappend top2_shapes {*}[net_boxes [$block findNet $name] $top2]
}
set vdd_rings {}
foreach box [concat [net_boxes $vdd $top1] [net_boxes $vdd $top2]] {
  if {[$box getWireShapeType] eq "RING"} {
    lappend vdd_rings $box
  }
}
set gap [expr {3 * $um}]
set pad_stubs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVdd"} continue
  set bb [$inst getBBox]
  if {[$bb xMax] <= [$core xMin]} {
    set side west
  } elseif {[$bb xMin] >= [$core xMax]} {
    set side east
  } elseif {[$bb yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }
  # the ring of this side: the VDD ring box that runs along it
  set ring ""
  foreach box $vdd_rings {
    switch $side {
      west  { set hit [expr {[$box getDY] > [$box getDX] && [$box xMax] <= [$core xMin]}] }
      east  { set hit [expr {[$box getDY] > [$box getDX] && [$box xMin] >= [$core xMax]}] }
      south { set hit [expr {[$box getDX] > [$box getDY] && [$box yMax] <= [$core yMin]}] }
      north { set hit [expr {[$box getDX] > [$box getDY] && [$box yMin] >= [$core yMax]}] }
    }
    if {$hit} {
      set ring $box
    }
  }
  if {$ring eq ""} {
    error "no VDD ring on the $side side for [$inst getName]"
  }
  # the stub's extent across the edge: from 30 um inside the pad (inside its pin) to the ring's far edge
  set depth [expr {30 * $um}]
  switch $side {
    west  { set c0 [expr {[$bb xMax] - $depth}]; set c1 [$ring xMax]; set a0 [$bb yMin]; set a1 [$bb yMax] }
    east  { set c0 [$ring xMin]; set c1 [expr {[$bb xMin] + $depth}]; set a0 [$bb yMin]; set a1 [$bb yMax] }
    south { set c0 [expr {[$bb yMax] - $depth}]; set c1 [$ring yMax]; set a0 [$bb xMin]; set a1 [$bb xMax] }
    north { set c0 [$ring yMin]; set c1 [expr {[$bb yMin] + $depth}]; set a0 [$bb xMin]; set a1 [$bb xMax] }
  }
  set a0 [expr {$a0 + round(7.5 * $um)}]
  set a1 [expr {$a1 - round(7.5 * $um)}]
  # other TopMetal2 shapes near the stub, as intervals along the edge
  set blocked {}
  foreach box $top2_shapes {
    if {$box eq $ring} continue
    if {$side in {west east}} {
      set across [list [$box xMin] [$box xMax]]
      set along [list [$box yMin] [$box yMax]]
    } else {
      set across [list [$box yMin] [$box yMax]]
      set along [list [$box xMin] [$box xMax]]
    }
    if {[lindex $across 0] < $c1 + $gap && [lindex $across 1] > $c0 - $gap} {
      lappend blocked [list [expr {[lindex $along 0] - $gap}] [expr {[lindex $along 1] + $gap}]]
    }
  }
  lassign [widest_free $a0 $a1 $blocked] s0 s1
  if {$s1 - $s0 < 5 * $um} {
    error "[$inst getName]: no 5 um wide TopMetal2 path from its VDD pin to the ring"
  }
  if {$side in {west east}} {
    lappend top2_shapes [odb::dbSBox_create $vdd_swire $top2 $c0 $s0 $c1 $s1 STRIPE]
    set stub_cuts [via_array $vdd_swire [$ring xMin] $s0 [$ring xMax] $s1]
  } else {
    lappend top2_shapes [odb::dbSBox_create $vdd_swire $top2 $s0 $c0 $s1 $c1 STRIPE]
    set stub_cuts 0
  }
  puts [format "coastline: %s (%s) joined to the VDD ring by a %.2f um TopMetal2 stub, %d TopVia2 cuts" \
    [$inst getName] $side [expr {double($s1 - $s0) / $um}] $stub_cuts]
  incr pad_stubs
}
if {$pad_stubs != 6} {
  error "$pad_stubs VDD pads joined to the ring, 6 expected"
}

# Check the supply shapes on TopMetal2 against the kit's recommended rule TM2.bR: two disjoint supply boxes, one
# of them wider than 5 um, that face each other over more than 50 um must be at least 5 um apart. The kit's deck,
# which sign-off runs, does not report two wide lines side by side, such as the two rings. This looks at boxes,
# not merged polygons; make check-drc-recommended checks the final GDS.
proc wide_space_misses {boxes} {
  global um
  set misses {}
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] net_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] net_b bx0 by0 bx1 by1
      set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > 5 * $um || min($bx1 - $bx0, $by1 - $by0) > 5 * $um}]
      if {!$wide} continue
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$gap_y > 0 && $gap_y < 5 * $um && $run_x > 50 * $um} {
        lappend misses [format "%s/%s %.2f um apart over %.2f um at (%.2f, %.2f)" $net_a $net_b \
          [expr {double($gap_y) / $um}] [expr {double($run_x) / $um}] \
          [expr {(max($ax0, $bx0) + $run_x / 2.0) / $um}] [expr {(min($ay1, $by1) + $gap_y / 2.0) / $um}]]
      } elseif {$gap_x > 0 && $gap_x < 5 * $um && $run_y > 50 * $um} {
        lappend misses [format "%s/%s %.2f um apart over %.2f um at (%.2f, %.2f)" $net_a $net_b \
          [expr {double($gap_x) / $um}] [expr {double($run_y) / $um}] \
          [expr {(min($ax1, $bx1) + $gap_x / 2.0) / $um}] [expr {(max($ay0, $by0) + $run_y / 2.0) / $um}]]
      }
    }
  }
  return $misses
}
set top2_boxes {}
foreach name {VDD VSS} {
  foreach box [net_boxes [$block findNet $name] $top2] {
    lappend top2_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set misses [wide_space_misses $top2_boxes]
if {[llength $misses]} {
  error "TopMetal2 supply shapes closer than 5 um beside a wide line (TM2.bR): [join $misses {; }]"
}
puts "coastline: TM2.bR: [llength $top2_boxes] TopMetal2 supply boxes, none closer than 5 um beside a wide line"

# check both rails and every supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

save_stage $build_dir/2_5_pdn.odb
