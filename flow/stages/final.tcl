# coastline final database and netlist

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] special.tcl]
load_stage $build_dir/5_5_setup.odb

# Close the TopMetal1 notches at the north and south pad joins. The grid stage (pdn.tcl) draws a row of TopVia2
# cuts across the whole width of each pad's TopMetal2 stub, but narrows the stub's TopMetal1 continuation to keep
# 3 um from the other net; the cuts past the continuation's end keep only their own 1.9 um enclosures, 0.06 um
# apart, which breaks TM1.b (fp-9: 15 markers at y 2277.81 to 2279.71 um). A TopMetal1 plate over each such row
# of enclosures joins them to each other and to the continuation. The plate covers no more than the row's own
# extent, so it comes no nearer the other net than the enclosures already are; the stage stops if that is less
# than the layer's 1.64 um spacing. This is done here, on the routed database, and not in the grid stage, so that
# the placed and routed stages of fp-9 stay valid; no signal wire uses TopMetal1.
proc plate_pad_join_cuts {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top1 [$tech findLayer TopMetal1]
  set units [$block getDbUnitsPerMicron]
  set space [expr {round(1.64 * $units)}]
  set plates 0
  foreach name {VDD VSS} other {VSS VDD} {
    set net [$block findNet $name]
    set own {}
    set enclosures {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $top1} {
            lappend own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL" || [$via getName] ne "TopVia2EWNS"} continue
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $top1} {
            lappend enclosures [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      }
    }
    # the enclosures that no TopMetal1 shape of the net holds whole, by row
    set rows [dict create]
    foreach e $enclosures {
      lassign $e x0 y0 x1 y1
      set held 0
      foreach o $own {
        lassign $o a0 b0 a1 b1
        if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
          set held 1
          break
        }
      }
      if {!$held} {
        dict lappend rows [list $y0 $y1] [list $x0 $x1]
      }
    }
    set others {}
    foreach swire [[$block findNet $other] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top1} {
          lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    dict for {ys spans} $rows {
      lassign $ys y0 y1
      # runs of enclosures closer than the spacing
      set runs {}
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span a b
        if {[llength $runs] > 0 && $a - [lindex $runs end 1] < $space} {
          lset runs end 1 [expr {max($b, [lindex $runs end 1])}]
        } else {
          lappend runs [list $a $b]
        }
      }
      foreach run $runs {
        lassign $run x0 x1
        # reach a shape of the net's own that the run ends closer to than the spacing
        foreach o $own {
          lassign $o a0 b0 a1 b1
          if {$b0 >= $y1 || $b1 <= $y0} continue
          if {$a0 > $x1 && $a0 - $x1 < $space} {
            set x1 $a0
          } elseif {$a1 < $x0 && $x0 - $a1 < $space} {
            set x0 $a1
          }
        }
        foreach o $others {
          lassign $o a0 b0 a1 b1
          set gap_x [expr {max($a0 - $x1, $x0 - $a1, 0)}]
          set gap_y [expr {max($b0 - $y1, $y0 - $b1, 0)}]
          if {$gap_x * $gap_x + $gap_y * $gap_y < $space * $space} {
            error [format "a TopMetal1 plate of %s at (%.2f %.2f %.2f %.2f) would come within 1.64 um of %s" \
              $name [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] \
              [expr {$y1 / double($units)}] $other]
          }
        }
        odb::dbSBox_create $swire $top1 $x0 $y0 $x1 $y1 STRIPE
        puts [format "coastline: TopMetal1 plate of %s over pad join cuts at x %.2f to %.2f, y %.2f to %.2f um" \
          $name [expr {$x0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y0 / double($units)}] \
          [expr {$y1 / double($units)}]]
        incr plates
      }
    }
  }
  return $plates
}
puts "coastline: [plate_pad_join_cuts] TopMetal1 plates over pad join cuts"

# Draw the clock trunk as plain wiring, so that extraction sees it.
set trunk [clock_trunk_nets]
puts "coastline: [special_to_wire $trunk] clock trunk nets drawn as plain wiring: [join $trunk {, }]"

global_connect
check_supplies
check_placement -verbose
check_macros
save_stage $build_dir/6_final.odb

# netlist and DEF for the GDS, the scan shift simulation and hand-off
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pwr.v
write_def $build_dir/6_final.def
