# coastline fixes of the timing ECO that read the extracted wires
#
# The resizer's own repairs model a wire from the placement (Steiner trees and the kit's wire RC), also on a
# net that has extracted parasitics: it finds a slew or load miss from the extracted wire, then repairs it on
# the estimate, where the net is fine. In fp-9e's second round repair_design found 184 slew misses and fixed 17;
# lane 4's product registers sit 400 um from their adder across a macro stack, and the routed wire of one such
# net is 0.25 pF against a 0.08 pF estimate (3.22 ns of slew at the slow corner). The procs below act on the
# misses as the extracted wires give them, before the resizer's rounds, so that flow/stages/eco.tcl's repairs
# start from nets that the estimate describes.
# They need the extracted parasitics read at both corners and the flow's constraints.

# An instance's name in the database, where the brackets of a register name are escaped.
proc routed_db_name {cell} {
  return [string map {[ \\[ ] \\]} [get_full_name $cell]]
}

# The pin's location in database units, from its instance terminal.
proc routed_pin_xy {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [routed_db_name [get_cells -of_objects $pin]]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc routed_um {xy} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[lindex $xy 0] / double($units)}] [expr {[lindex $xy 1] / double($units)}]]
}

proc routed_centroid {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [routed_pin_xy $pin] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# The cell that drives the pin's net.
proc routed_driver_cell {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
}

# Balance the decimator's capture registers. The tree builder clocks partial_high, which captures the
# multiplier's high half, 0.39 ns before pair and coef, which launch it (fp-9e sign-off, slow corner: launch
# 4.246 ns, capture 3.862 ns), and the multiplier and adder take about 8 ns of the 8.68 ns period. The paths
# that partial_high launches have 5.0 ns of setup slack or more (fp-9e, extracted wires). A register of
# partial_high with less than 0.3 ns of setup slack at the slow corner gets its clock through a delay cell and
# a buf_8 (one pair per leaf net): dlygate4sd3_1, about 0.7 ns later at the slow corner and 0.3 ns at the fast,
# where its hold slack at the fast corner is at least 0.5 ns, else dlygate4sd1_1, about 0.35 and 0.15 ns.
# Registers with less hold slack than that keep their clock. The low bits, whose adder paths are short (0.34
# ns of hold slack at the fast corner on partial_high[1] in fp-9e), keep theirs. The hold repair that follows
# in the round times what is left.
proc balance_decimator_capture {} {
  set registers [get_cells {u_core.u_decimator.partial_high[*]*}]
  if {[llength $registers] == 0} {
    error "balance_decimator_capture: no partial_high register in the decimator"
  }
  set groups [dict create]
  foreach register $registers {
    set d [get_pins -of_objects $register -filter "lib_pin_name==D"]
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $d] 0] slack]
    if {$setup >= 0.3} continue
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $d] 0] slack]
    if {$hold >= 0.5} {
      set delay sg13g2_dlygate4sd3_1
    } elseif {$hold >= 0.3} {
      set delay sg13g2_dlygate4sd1_1
    } else {
      continue
    }
    set clock_pin [get_pins -of_objects $register -filter "lib_pin_name==CLK"]
    # a register that a round before balanced keeps its delay cell and gets no second one
    if {[string match "u_clock_capture*" [get_full_name [routed_driver_cell $clock_pin]]]} continue
    dict lappend groups [list [get_full_name [get_nets -of_objects $clock_pin]] $delay] $clock_pin
  }
  set added 0
  set moved 0
  dict for {key members} $groups {
    lassign $key net delay
    set location [routed_um [routed_centroid $members]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $members -location $location \
      -buffer_name u_clock_capture -net_name clock_capture
    # insert_buffer makes the names unique with a number of its own: find the buffer from its load
    set buffer [routed_driver_cell [lindex $members 0]]
    insert_buffer -buffer_cell $delay -net $net -load_pins [get_pins -of_objects $buffer -filter "direction==input"] \
      -location $location -buffer_name u_clock_capture_delay -net_name clock_capture_delay
    incr added
    incr moved [llength $members]
  }
  puts "coastline: $moved of partial_high's [llength $registers] registers clocked later, behind $added delay cells"
}

# The buffers in series on the worst path of each setup miss at the slow corner. A chain of fp-9e (15 buf_1 in a
# 20 um square between two gates of the decimator's adder, 1.84 ns of the 12.74 ns arrival) came from the setup
# repair's rebuffering, and hold needs none of it (1.30 ns of hold slack through it at the fast corner). A buffer
# goes when its input net has no other load, it drives one pin, and its driver and its load are within 100 um.
proc remove_setup_chains {} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set removable [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      if {![string match "sg13g2_buf_*" [get_property $cell ref_name]]} continue
      set name [get_full_name $cell]
      if {[dict exists $removable $name]} continue
      set in_net [get_nets -of_objects [get_pins $name/A]]
      set out_net [get_nets -of_objects $pin]
      if {[llength [get_pins -of_objects $in_net -filter "direction==input"]] != 1} continue
      set loads [get_pins -of_objects $out_net -filter "direction==input"]
      set drivers [get_pins -of_objects $in_net -filter "direction==output"]
      if {[llength $loads] != 1 || [llength $drivers] != 1} continue
      lassign [routed_pin_xy [lindex $drivers 0]] dx dy
      lassign [routed_pin_xy [lindex $loads 0]] lx ly
      if {abs($dx - $lx) + abs($dy - $ly) > 100 * $units} continue
      dict set removable $name 1
    }
  }
  # One buffer at a time: remove_buffers with the 104 buffers of fp-9e's worst paths at once stopped OpenROAD
  # (signal 11 in the timing update after it).
  foreach name [dict keys $removable] {
    remove_buffers [get_cells $name]
  }
  puts "coastline: [dict size $removable] buffers in series removed from the setup misses' worst paths"
}

# Slew and load misses at the slow corner on the extracted wires, with the test straps free as sign-off counts
# them and leaving out the output pads' board side. Returns a dict of net name to a list of {pin kind}, where
# kind is slew or load.
proc routed_electrical_misses {} {
  global build_dir
  unset_case_analysis [get_ports {test_mode bist_en}]
  set report $build_dir/5_3_eco_routed_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators -scene slow > $report
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports bist_en]
  set misses [dict create]
  set kind ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "max slew*" $line]} {
      set kind slew
    } elseif {[string match "max capacitance*" $line]} {
      set kind load
    } elseif {[string match "max *" $line]} {
      set kind ""
    }
    if {![string match "*VIOLATED*" $line] || [string match "u_pad_*/pad *" $line]} continue
    if {$kind eq ""} {
      error "routed_electrical_misses: a miss outside the slew and load sections: '$line'"
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      error "routed_electrical_misses: no pin $name in the line '$line'"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    dict lappend misses [get_full_name $net] [list $pin $kind]
  }
  close $file
  return $misses
}

# Whether an instance is an SRAM (a block in the database).
proc routed_is_macro {cell} {
  set inst [[ord::get_db_block] findInst [routed_db_name $cell]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Repair the misses that routed_electrical_misses finds, each at the net whose routed wire causes it:
# - an SRAM input over the macro's slew limit gets a buf_4 beside it, so that the routed wire up to the pin is
#   short (CF0's A_ADDR[3] in fp-9e: 0.81 ns at the slow corner against 0.60);
# - any other miss is a weak driver on a long routed wire: a buffer that drives it becomes a buf_8 (the load
#   limit is the driving pin's own, 0.3 pF on a buf_1), and any other driver gets a buf_8 beside it. fp-9f's
#   round 3 split such nets' loads in two halves instead; the driver kept a buf_1 and its wires to the two new
#   buffers, and fanout30307 still drove 0.39 pF.
# Clock nets are left to upsize_clock_buffers and buffer_slow_clock_pins.
proc repair_routed_electrical {} {
  set misses [routed_electrical_misses]
  set macro_buffers 0
  set upsized 0
  set driver_buffers 0
  set index 0
  dict for {net_name entries} $misses {
    set net [get_nets $net_name]
    set drivers [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    if {[llength [get_property $driver clocks]] > 0} continue
    # antenna diodes stay on the net that they protect
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} continue
    set macro_pins {}
    foreach entry $entries {
      lassign $entry pin kind
      if {[get_property $pin direction] eq "input" && [routed_is_macro [get_cells -of_objects $pin]] \
            && $pin ni $macro_pins} {
        lappend macro_pins $pin
      }
    }
    if {[llength $macro_pins] > 0} {
      foreach pin $macro_pins {
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins [list $pin] \
          -location [routed_um [routed_pin_xy $pin]] -buffer_name u_routed_fix -net_name routed_fix
        incr index
        incr macro_buffers
      }
    } elseif {[regexp {^sg13g2_buf_[124]$} [get_property [get_cells -of_objects $driver] ref_name]]} {
      replace_cell [get_cells -of_objects $driver] sg13g2_buf_8
      incr upsized
    } else {
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins $loads \
        -location [routed_um [routed_pin_xy $driver]] -buffer_name u_routed_fix -net_name routed_fix
      incr index
      incr driver_buffers
    }
  }
  puts "coastline: routed electrical misses on [dict size $misses] nets: $macro_buffers buffers at SRAM pins,\
    $upsized buffers upsized, $driver_buffers buffers beside weak drivers"
}
