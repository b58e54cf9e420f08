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

# The antenna diodes on a net: a list of their input pins, and of those within limit_um of one of the given pins.
# A diode protects the gates at the far end of the long wire beside which it was put. When a buffer takes over a
# net's loads, the diodes go with them: in rel-1's round 4, coef[21] drove a buf_8 21 um away and two diodes 815
# and 1,236 um away that had stayed on its net (0.37 pF against the 0.30 pF limit of its Q).
proc routed_diodes {net {pins {}} {limit_um -1}} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set diodes {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} continue
    if {$limit_um >= 0} {
      lassign [routed_pin_xy $load] x y
      set near 0
      foreach pin $pins {
        lassign [routed_pin_xy $pin] px py
        if {abs($x - $px) + abs($y - $py) <= $limit_um * $units} {
          set near 1
          break
        }
      }
      if {!$near} continue
    }
    lappend diodes $load
  }
  return $diodes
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
# in the round times what is left. These registers leave scripts/check_clock.py's window on purpose (0.7 ns after
# the register mean at the slow corner in fp-9g), and balance_routed_clock leaves them out: with their delay cells
# taken out and the decimator's tree balanced, ECO round 5 on fp-9g's database ended its repairs at -0.717 ns of
# setup slack on partial_high[38] (11 endpoints), against +0.05 ns with them.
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
# The antenna diodes go with the loads that they protect: all of them behind a buffer beside the driver, those
# within 30 um of the SRAM pin behind a buffer at the pin.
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
        insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name \
          -load_pins [concat [list $pin] [routed_diodes $net [list $pin] 30]] \
          -location [routed_um [routed_pin_xy $pin]] -buffer_name u_routed_fix -net_name routed_fix
        incr index
        incr macro_buffers
      }
    } elseif {[regexp {^sg13g2_buf_[124]$} [get_property [get_cells -of_objects $driver] ref_name]]} {
      replace_cell [get_cells -of_objects $driver] sg13g2_buf_8
      incr upsized
    } else {
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins [concat $loads [routed_diodes $net]] \
        -location [routed_um [routed_pin_xy $driver]] -buffer_name u_routed_fix -net_name routed_fix
      incr index
      incr driver_buffers
    }
  }
  puts "coastline: routed electrical misses on [dict size $misses] nets: $macro_buffers buffers at SRAM pins,\
    $upsized buffers upsized, $driver_buffers buffers beside weak drivers"
}

# Clock arrivals on the extracted wires. The clock tree stage balances its groups on placement estimates, which
# take a wire straight over a macro; routed, the wire goes round it. In fp-9g's sign-off, lane 4's register tree
# (leaves on both sides of the delay-line stores) was clocked 0.58 to 1.16 ns after the register mean at the
# slow corner, behind three balancing delay cells (about 1.4 ns) put in on the estimate, and lane 5's 0.30 to
# 1.04 ns; the coefficient store's read registers +0.41 to +0.46 ns, the matrix registers -0.33 ns.
# scripts/check_clock.py holds registers within 0.3 ns of the mean and SRAM clock pins within 0.5 ns, at the
# slow and fast corners. The procs below read the tree from the clk pad down (buffers, delay cells, inverters and
# clock gates; clock muxes and what lies below them are left alone) and move whole subtrees:
# - a balancing delay cell comes out where a register below it is further from the mean than ::clock_act and
#   taking the cell's own delay out brings the registers nearer the mean;
# - then, from the top, a node with a register further out than ::clock_act gets delay cells in front of its
#   input, the combination of the long and the short cell that centres them best;
# - an SRAM clock pin outside its window gets delay cells at the pin.
# The decimator's capture registers behind balance_decimator_capture's delay cells are left out (see there).
# Each cell's delay is measured on the extracted wires (a removed cell takes its own; an added one the median
# of its kind). The shifts are estimates: the next round measures again on the new routes.
set ::clock_target 0.2
# A node is acted on only where a register below it is more than 0.25 ns from the mean (the check's window is
# 0.3 ns). At 0.22 ns, run rel-2's pass went round in a circle at the smoothing unit's leaf clkbuf_leaf_5 (96
# registers): without a delay cell in front of it the registers sat at -0.25 to -0.13 ns slow, and with one at
# +0.11 to +0.23 ns, both inside the window, and rounds 2 to 4 each took the cell out and put a new one in.
# Each such edit put the leaf's 0.29 pF parent net on a placement estimate for the round's repairs.
set ::clock_act 0.25
# An added cell delays the fast corner less than the slow one (0.40 of it for dlygate4sd1_1) and a routed wire
# more (about 0.6), so a subtree late at the fast corner and early at the slow one can need a shift that ends
# past the 0.2 ns target at the fast corner: lane 4's product registers stood at -0.34 ns slow and +0.12 ns fast
# after fp-9h's round 6, where one short cell gives -0.11 and +0.21 ns. An addition may end up to 0.25 ns late.
set ::clock_late_limit 0.25
set ::clock_macro_window 0.45
set ::clock_macro_aim -0.25

proc clock_sta_pin {iterm} {
  return [sta::find_pin "[string map [list "\\" ""] [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# The late rising edge of clk at the pin at each corner, as {slow fast} in ns, or {} where it has none.
proc clock_arrival {pin} {
  set period [get_property [get_clocks clk] period]
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return {}
  }
  set iterator [$vertex path_iterator rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    set tag [$path tag]
    if {[lindex $tag 3] ne "clk" || ![string match "*(clock prop)*" $tag]} continue
    set corner [lindex $tag 1]
    set edge [expr {[lindex $tag 4] eq "^" ? 0.0 : $period / 2.0}]
    set value [expr {[$path arrival] * 1e9 - $edge}]
    if {![dict exists $found $corner] || $value > [dict get $found $corner]} {
      dict set found $corner $value
    }
  }
  $iterator finish
  if {![dict exists $found slow] || ![dict exists $found fast]} {
    return {}
  }
  return [list [dict get $found slow] [dict get $found fast]]
}

# The tree below the clk pad: ::clock_children (node to child keys), ::clock_kind (cell, reg or macro),
# ::clock_iterm (the node's clock input). A key is the instance name, with the pin for an SRAM's two clocks.
proc clock_read_tree {} {
  set block [ord::get_db_block]
  set ::clock_children [dict create]
  set ::clock_kind [dict create]
  set ::clock_iterm [dict create]
  set queue [list [list ROOT [[[$block findInst u_pad_clk] findITerm p2c] getNet]]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] parent net
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set kind macro
        set key [$inst getName]/$pin
      } elseif {[string match "u_clock_capture*" [$inst getName]]} {
        # the decimator's capture registers, clocked later on purpose (balance_decimator_capture)
        continue
      } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_|s?lgcp_)} [$master getName]]} {
        set kind cell
        set key [$inst getName]
      } elseif {$pin eq "CLK" && ![regexp {^sg13g2_mux} [$master getName]]} {
        set kind reg
        set key [$inst getName]
      } else {
        continue
      }
      dict lappend ::clock_children $parent $key
      dict set ::clock_kind $key $kind
      dict set ::clock_iterm $key $iterm
      if {$kind eq "cell"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list $key [$output getNet]]
          }
        }
      }
    }
  }
}

# Register and SRAM clock arrivals less the register mean of each corner: ::clock_offset (key to {slow fast}).
proc clock_read_offsets {} {
  set ::clock_offset [dict create]
  set sums {0.0 0.0}
  set count 0
  dict for {key kind} $::clock_kind {
    if {$kind eq "cell"} continue
    set arrival [clock_arrival [clock_sta_pin [dict get $::clock_iterm $key]]]
    if {$arrival eq ""} continue
    dict set ::clock_offset $key $arrival
    if {$kind eq "reg"} {
      set sums [list [expr {[lindex $sums 0] + [lindex $arrival 0]}] [expr {[lindex $sums 1] + [lindex $arrival 1]}]]
      incr count
    }
  }
  if {$count == 0} {
    error "clock_read_offsets: no register has a clk arrival"
  }
  set ::clock_mean [list [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}]]
  dict for {key arrival} $::clock_offset {
    dict set ::clock_offset $key [list [expr {[lindex $arrival 0] - [lindex $::clock_mean 0]}] \
      [expr {[lindex $arrival 1] - [lindex $::clock_mean 1]}]]
  }
  return $count
}

# Registers below a node: {lo_slow hi_slow lo_fast hi_fast count}.
proc clock_span {key} {
  set span {1e9 -1e9 1e9 -1e9 0}
  set stack [list $key]
  while {[llength $stack] > 0} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set kind [dict get $::clock_kind $node]
    if {$kind eq "reg"} {
      if {![dict exists $::clock_offset $node]} continue
      lassign [dict get $::clock_offset $node] slow fast
      lassign $span a b c d n
      set span [list [expr {min($a, $slow)}] [expr {max($b, $slow)}] [expr {min($c, $fast)}] [expr {max($d, $fast)}] [incr n]]
    } elseif {$kind eq "cell" && [dict exists $::clock_children $node]} {
      lappend stack {*}[dict get $::clock_children $node]
    }
  }
  return $span
}

proc clock_shift {key slow fast} {
  set stack [list $key]
  while {[llength $stack] > 0} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $::clock_offset $node]} {
      lassign [dict get $::clock_offset $node] s f
      dict set ::clock_offset $node [list [expr {$s + $slow}] [expr {$f + $fast}]]
    }
    if {[dict exists $::clock_children $node]} {
      lappend stack {*}[dict get $::clock_children $node]
    }
  }
}

# Registers outside the check's windows: 0.3 ns of the mean, SRAM clock pins 0.5 ns.
proc clock_outside {} {
  set registers 0
  set macros 0
  dict for {key offset} $::clock_offset {
    lassign $offset slow fast
    if {[dict get $::clock_kind $key] eq "reg"} {
      if {abs($slow) > 0.3 || abs($fast) > 0.3} {
        incr registers
      }
    } elseif {abs($slow) > 0.5 || abs($fast) > 0.5} {
      incr macros
    }
  }
  return [list $registers $macros]
}

# The worst distance from the mean once a span is shifted.
proc clock_cost {span slow fast} {
  lassign $span a b c d
  return [expr {max(abs($a + $slow), abs($b + $slow), abs($c + $fast), abs($d + $fast))}]
}

# A node where delay may go in front: not the trunk (held, dont_touch) and not a cell fed by it.
proc clock_node_free {key} {
  set iterm [dict get $::clock_iterm $key]
  set net [$iterm getNet]
  return [expr {![$net isSpecial] && ![$net isDoNotTouch] && ![[$iterm getInst] isDoNotTouch]}]
}

# Put count cells of the kind in front of the node's clock input, beside it.
proc clock_insert_delay {key cell count} {
  set pin [clock_sta_pin [dict get $::clock_iterm $key]]
  set location [routed_um [routed_pin_xy $pin]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -location $location -buffer_name u_clock_rebalance -net_name clock_rebalance
    set pin [get_pins -of_objects [routed_driver_cell $pin] -filter "direction==input"]
  }
}

# The tree and its arrivals as they stand. The path iterator reads arrivals only after a timing update, which the
# latency report starts.
proc clock_measure {} {
  report_clock_latency -clocks clk -scenes slow > /dev/null
  report_clock_latency -clocks clk -scenes fast > /dev/null
  clock_read_tree
  set registers [clock_read_offsets]
  lassign [clock_outside] out_registers out_macros
  puts [format "coastline: clock arrivals: %d registers, mean %.3f ns slow and %.3f ns fast; %d registers and %d SRAM clock pins outside the windows" \
    $registers {*}$::clock_mean $out_registers $out_macros]
  return [expr {$out_registers + $out_macros}]
}

# One pass per ECO round, on the extracted wires. The arrivals after it are estimates: a net whose pins change
# loses its extracted wire for a placement estimate, which takes no detour round a macro. On fp-9g's round-4
# database, one pass predicted no register outside; timed again with the changed nets estimated, 58 were outside
# (lane 4 at -0.44 ns slow, whose removed delay cells drove routed wires of 0.26 pF), and a second pass on those
# figures left 66. The next round measures the routed result and corrects from there. ::clock_offset keeps the
# pass's prediction, which balance_decimator_capture reads. After the clock edits, flow/stages/eco.tcl reads the
# extracted wires again for the round's repairs.
proc balance_routed_clock {} {
  if {[clock_measure] > 0} {
    balance_routed_clock_pass
  }
}

proc balance_routed_clock_pass {} {

  # the delay of each kind of cell, measured: output less input arrival
  set delays [dict create]
  set measured [dict create]
  dict for {key kind} $::clock_kind {
    if {$kind ne "cell"} continue
    set master [[[dict get $::clock_iterm $key] getInst] getMaster]
    if {![string match "sg13g2_dlygate*" [$master getName]]} continue
    set inst [[dict get $::clock_iterm $key] getInst]
    set in [clock_arrival [clock_sta_pin [dict get $::clock_iterm $key]]]
    set out [clock_arrival [clock_sta_pin [$inst findITerm X]]]
    if {$in eq "" || $out eq ""} continue
    set delay [list [expr {[lindex $out 0] - [lindex $in 0]}] [expr {[lindex $out 1] - [lindex $in 1]}]]
    dict set measured $key $delay
    dict lappend delays [$master getName] $delay
  }
  set median [dict create]
  foreach {cell slow fast} {sg13g2_dlygate4sd3_1 0.62 0.28 sg13g2_dlygate4sd1_1 0.20 0.09} {
    set values {}
    if {[dict exists $delays $cell]} {
      set values [dict get $delays $cell]
    }
    if {[llength $values] >= 5} {
      set slows [lsort -real [lmap v $values {lindex $v 0}]]
      set fasts [lsort -real [lmap v $values {lindex $v 1}]]
      set index [expr {[llength $values] / 2}]
      dict set median $cell [list [lindex $slows $index] [lindex $fasts $index]]
    } else {
      dict set median $cell [list $slow $fast]
    }
    puts [format "coastline: %s adds %.3f ns slow, %.3f ns fast (median of %d)" $cell {*}[dict get $median $cell] [llength $values]]
  }

  # removals, from the top down
  set removed {}
  set queue [dict get $::clock_children ROOT]
  while {[llength $queue] > 0} {
    set key [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict get $::clock_kind $key] ne "cell"} continue
    if {[dict exists $::clock_children $key]} {
      lappend queue {*}[dict get $::clock_children $key]
    }
    if {![dict exists $measured $key] || ![clock_node_free $key]} continue
    lassign [clock_span $key] lo_s hi_s lo_f hi_f n
    if {$n == 0} continue
    lassign [dict get $measured $key] d_s d_f
    # It comes out only where that brings the registers below it nearer the mean, by at least 0.05 ns as for an
    # addition: rel-2's rule looked only at the latest register and took out cells whose removal left the
    # earliest ones further out than before (clkbuf_leaf_5 above: +0.23 ns now, -0.25 ns without the cell).
    set span [list $lo_s $hi_s $lo_f $hi_f]
    set now [clock_cost $span 0 0]
    if {$now > $::clock_act && [clock_cost $span [expr {-$d_s}] [expr {-$d_f}]] < $now - 0.05} {
      lappend removed $key
      puts [format "coastline:   %s out, registers at %+.2f to %+.2f ns slow, %+.2f to %+.2f ns fast (%d)" $key $lo_s $hi_s $lo_f $hi_f $n]
      clock_shift $key [expr {-$d_s}] [expr {-$d_f}]
    }
  }

  # additions, from the top down
  lassign [dict get $median sg13g2_dlygate4sd3_1] long_s long_f
  lassign [dict get $median sg13g2_dlygate4sd1_1] short_s short_f
  set added 0
  set insertions {}
  set queue [dict get $::clock_children ROOT]
  while {[llength $queue] > 0} {
    set key [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set kind [dict get $::clock_kind $key]
    if {$kind eq "macro"} continue
    if {$kind eq "cell" && [dict exists $::clock_children $key]} {
      lappend queue {*}[dict get $::clock_children $key]
    }
    if {$key in $removed || ![clock_node_free $key]} continue
    set span [clock_span $key]
    if {[lindex $span 4] == 0} continue
    set now [clock_cost $span 0 0]
    if {$now <= $::clock_act} continue
    set best {0 0}
    set best_cost $now
    foreach {long short} {0 1 0 2 1 0 1 1 2 0 2 1 3 0} {
      set shift_s [expr {$long * $long_s + $short * $short_s}]
      set shift_f [expr {$long * $long_f + $short * $short_f}]
      # no register below may end up later than the late limit, since nothing below can take delay out again
      if {[lindex $span 1] + $shift_s > $::clock_late_limit || [lindex $span 3] + $shift_f > $::clock_late_limit} continue
      set cost [clock_cost $span $shift_s $shift_f]
      if {$cost < $best_cost - 0.05} {
        set best [list $long $short]
        set best_cost $cost
      }
    }
    lassign $best long short
    if {$long + $short == 0} continue
    lappend insertions [list $key $long $short]
    puts [format "coastline:   %s: %d long and %d short delay cells, registers at %+.2f to %+.2f ns slow, %+.2f to %+.2f ns fast (%d)" \
      $key $long $short {*}$span]
    clock_shift $key [expr {$long * $long_s + $short * $short_s}] [expr {$long * $long_f + $short * $short_f}]
    incr added [expr {$long + $short}]
  }

  # SRAM clock pins, toward 0.25 ns before the register mean
  set macro_cells 0
  dict for {key kind} $::clock_kind {
    if {$kind ne "macro" || ![dict exists $::clock_offset $key]} continue
    lassign [dict get $::clock_offset $key] slow fast
    if {max(abs($slow), abs($fast)) <= $::clock_macro_window} continue
    set best {0 0}
    set best_cost [expr {max(abs($slow - $::clock_macro_aim), abs($fast - $::clock_macro_aim))}]
    foreach {long short} {0 1 0 2 1 0 1 1 2 0} {
      set s [expr {$slow + $long * $long_s + $short * $short_s}]
      set f [expr {$fast + $long * $long_f + $short * $short_f}]
      if {max(abs($s), abs($f)) > $::clock_macro_window} continue
      set cost [expr {max(abs($s - $::clock_macro_aim), abs($f - $::clock_macro_aim))}]
      if {$cost < $best_cost} {
        set best [list $long $short]
        set best_cost $cost
      }
    }
    lassign $best long short
    if {$long + $short == 0} {
      puts [format "coastline: %s at %+.3f ns slow, %+.3f ns fast, and no delay brings it inside" $key $slow $fast]
      continue
    }
    lappend insertions [list $key $long $short]
    clock_shift $key [expr {$long * $long_s + $short * $short_s}] [expr {$long * $long_f + $short * $short_f}]
    incr macro_cells [expr {$long + $short}]
  }

  lassign [clock_outside] left_registers left_macros
  # the changes, one at a time (remove_buffers on many cells at once stopped OpenROAD in fp-9e)
  foreach key $removed {
    remove_buffers [get_cells [string map [list "\\" ""] $key]]
  }
  foreach insertion $insertions {
    lassign $insertion key long short
    if {$long > 0} {
      clock_insert_delay $key sg13g2_dlygate4sd3_1 $long
    }
    if {$short > 0} {
      clock_insert_delay $key sg13g2_dlygate4sd1_1 $short
    }
  }
  puts "coastline: clock arrivals: [llength $removed] delay cells removed, $added added in front of\
    [expr {[llength $insertions]}] nodes and SRAM pins ($macro_cells at SRAM pins); estimated $left_registers registers and\
    $left_macros SRAM clock pins left outside the windows"
}

# Long routed nets on the worst paths of setup misses. repair_timing sizes and buffers on the placement estimate,
# where such a net is short: in fp-9h's round 5 the worst path (pair[0] to the decimator's partial_high[38],
# -0.075 ns) had a nand2_2 driving 0.10 pF of routed wire with 0.49 ns of slew at the slow corner (0.42 ns of
# delay, and 0.25 ns in the gate after it), which the round's repairs left. A driver on such a path whose output
# slew is over 0.3 ns at the slow corner gets a buf_8 beside it for its loads, as repair_routed_electrical does
# for a weak driver; the round's setup repair then times the result. A buffer of drive 1, 2 or 4 becomes a buf_8
# instead: in rel-1's round 3, fanout34870 (a buf_1 on the path from mbist_mode to lane 1's clock gate, 1.84 ns
# of slew) got a buf_8 beside it, and after the round the buf_1 still drove 0.33 pF of routed wire with 1.54 ns
# of delay (-0.23 ns at the gate's enable).
proc repair_routed_setup_wires {} {
  # the paths' pins first: a slew query between two paths' points stopped OpenROAD (signal 11 in PathExpanded)
  set outputs {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
  }
  set driven [dict create]
  foreach pin $outputs {
    if {[get_property $pin slew_max] <= 0.3 || [llength [get_property $pin clocks]] > 0} continue
    set cell [get_cells -of_objects $pin]
    if {[routed_is_macro $cell] || [get_property $cell ref_name] in {sg13g2_buf_8 sg13g2_buf_16}} continue
    dict set driven [get_full_name $pin] $pin
  }
  set added 0
  set upsized 0
  dict for {name driver} $driven {
    set net [get_nets -of_objects $driver]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} continue
    puts [format "coastline:   %s: slew %.3f ns, %d loads" $name [get_property $driver slew_max] [llength $loads]]
    set cell [get_cells -of_objects $driver]
    if {[regexp {^sg13g2_buf_[124]$} [get_property $cell ref_name]]} {
      replace_cell $cell sg13g2_buf_8
      incr upsized
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins [concat $loads [routed_diodes $net]] \
      -location [routed_um [routed_pin_xy $driver]] -buffer_name u_routed_fix -net_name routed_fix
    incr added
  }
  puts "coastline: $added buffers beside drivers of slow routed nets on setup misses' worst paths, $upsized\
    buffers upsized"
}
