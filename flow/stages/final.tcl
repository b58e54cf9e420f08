# coastline final database and netlist

source [file join [file dirname [info script]] setup.tcl]
load_stage $build_dir/5_3_eco.odb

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

# Draw the clock trunk as plain wiring, so that extraction sees it.
set block [ord::get_db_block]
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net isSpecial] && $rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk [$net getName]
  }
}
if {[llength $trunk] == 0} {
  error "no special clock trunk net in the ECO database"
}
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
