# coastline clock latency balancing

# The tree builder balances each gated net on its own, so a register behind two clock gates is clocked up to
# 2.9 ns after a free one. These procs delay the early branches after the tree is built: a leaf clock gate
# gets delay cells on its CLK input, and a gate or root net that also drives registers directly gets them in
# front of the register tree's top buffer.

# Follow a clock net through tree buffers to registers, SRAMs and further clock gates.
proc clock_fanout {net} {
  set registers {}
  set gates {}
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "sg13g2_*lgcp_1" $master] && $pin eq "CLK"} {
        lappend gates $inst
      } elseif {[string match "sg13g2_sdf*" $master] && $pin eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend registers "[$inst getName]/$pin"
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [list $registers $gates $nets]
}

# Register groups of the core clock: for each group, the pin in front of which delay can go and its registers.
proc clock_groups {root_net} {
  set block [ord::get_db_block]
  set groups {}
  set pending [list [list $root_net ""]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net gate
    lassign [clock_fanout $net] registers gates nets
    if {[llength $registers] > 0} {
      if {[llength $gates] == 0 && $gate ne ""} {
        set pin "[$gate getName]/CLK"
      } else {
        # the register tree hangs from a buffer whose output net the tree builder names <net>_regs
        set regs_net NULL
        foreach visited $nets {
          if {[string match "*_regs" [$visited getName]]} {
            set regs_net $visited
            break
          }
        }
        if {$regs_net eq "NULL"} {
          error "no register tree found below [$net getName]"
        }
        set driver ""
        foreach iterm [$regs_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        set pin "[$driver getName]/A"
      }
      lappend groups [list $pin $registers]
    }
    foreach child $gates {
      lappend pending [list [[$child findITerm GCLK] getNet] $child]
    }
  }
  return $groups
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay every group to within tolerance of the latest one, in rounds, with the delay of one cell measured
# as it goes. Returns the number of cells added.
proc balance_clock {root_net cell tolerance rounds} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set groups [clock_groups $root_net]
    set means {}
    foreach group $groups {
      lappend means [mean_arrival [lindex $group 1]]
    }
    set latest [tcl::mathfunc::max {*}$means]
    set earliest [tcl::mathfunc::min {*}$means]
    puts [format "coastline: balance round %d, %d groups, mean arrivals %.2f to %.2f ns" $round \
      [llength $groups] $earliest $latest]
    if {$latest - $earliest <= $tolerance} break

    # measure one cell's delay on the earliest group
    set step 0.0
    foreach group $groups mean $means {
      lassign $group pin registers
      set shortfall [expr {$latest - $mean}]
      if {$shortfall <= $tolerance} continue
      if {$step == 0.0} {
        set before $mean
        add_clock_delay $pin $cell 1
        incr added
        estimate_parasitics -placement
        set step [expr {[mean_arrival $registers] - $before}]
        puts [format "coastline: one %s adds %.3f ns" $cell $step]
        set shortfall [expr {$shortfall - $step}]
      }
      set count [expr {int(floor($shortfall / $step + 0.5))}]
      if {$count > 0} {
        add_clock_delay $pin $cell $count
        incr added $count
      }
    }
  }
  return $added
}

# Put a chain of delay cells right in front of one clock pin, at the pin itself: an SRAM's lower-left corner
# can lie a macro's height from its clock pin, and a delay cell there gave A_CLK a slew of 0.78 ns.
set ::clock_delays 0
proc add_clock_delay {pin cell count} {
  set block [ord::get_db_block]
  lassign [split $pin /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm $pin_name] getBBox]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  for {set index 0} {$index < $count} {incr index} {
    set net [[$inst findITerm $pin_name] getNet]
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $pin] -location $location \
      -buffer_name "u_clock_delay_$::clock_delays" -net_name "clock_delay_$::clock_delays"
    incr ::clock_delays
  }
}

# Bring each SRAM's clock to a given advance on its group's register mean. The tree builder clocks a macro
# from its gate's macro tree, about 1.8 ns before the registers, and the write paths into A_DIN lose that time.
proc balance_macros {root_net cell advance} {
  set added 0
  estimate_parasitics -placement
  foreach group [clock_groups $root_net] {
    set registers {}
    set macros {}
    foreach pin [lindex $group 1] {
      if {[string match "*/CLK" $pin]} {
        lappend registers $pin
      } else {
        lappend macros $pin
      }
    }
    if {[llength $macros] == 0 || [llength $registers] == 0} continue
    set target [expr {[mean_arrival $registers] - $advance}]
    foreach pin $macros {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set count [expr {int(floor(($target - $arrival) / 0.2 + 0.5))}]
      if {$count > 0} {
        add_clock_delay $pin $cell $count
        incr added $count
        puts [format "coastline: %s at %.2f ns, %d delay cells toward %.2f ns" $pin $arrival $count $target]
      }
    }
  }
  return $added
}

# Split the loads of every clock buffer that drives more than the fanout limit into groups of at most that many,
# each behind a new buffer. The tree builder gave some gated trees a root of 16 branches against Liberty's and the
# SDC's limit of 8. Every load of such a buffer gets the same extra stage, so the branches stay balanced.
proc split_clock_fanout {cell limit} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        set box [$iterm getBBox]
        lappend loads [list [$box xMin] [$box yMin] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x 0.0
      set y 0.0
      set pins {}
      foreach load $group {
        set x [expr {$x + [lindex $load 0]}]
        set y [expr {$y + [lindex $load 1]}]
        lappend pins [get_pins [string map {[ \\[ ] \\]} [lindex $load 2]]]
      }
      set location [list [expr {$x / [llength $group] / $units}] [expr {$y / [llength $group] / $units}]]
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -location $location \
        -buffer_name "u_clock_split_$split" -net_name "clock_split_$split"
      incr split
    }
  }
  return $split
}

# Move every clock gate to the middle of the sinks that it drives, leaf gates first. The placer pulls a gate
# towards the register that drives its enable, so the unit gates sat together by the controllers, up to 900 um
# from their units, and each level of gating started a new tree that spanned the unit again.
proc clock_gate_sinks {gate} {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {$master ne "sg13g2_antennanp"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc place_clock_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match "sg13g2_*lgcp_1" [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  # order the gates by depth, so that a gate moves after the gates below it
  set depth [dict create]
  set changed 1
  foreach gate $gates {
    dict set depth [$gate getName] 0
  }
  while {$changed} {
    set changed 0
    foreach gate $gates {
      foreach iterm [clock_gate_sinks $gate] {
        set child [[$iterm getInst] getName]
        if {[dict exists $depth $child]} {
          set level [expr {[dict get $depth $child] + 1}]
          if {$level > [dict get $depth [$gate getName]]} {
            dict set depth [$gate getName] $level
            set changed 1
          }
        }
      }
    }
  }
  set ordered {}
  foreach gate $gates {
    lappend ordered [list [dict get $depth [$gate getName]] $gate]
  }

  set moved 0
  set distance 0.0
  foreach item [lsort -integer -index 0 $ordered] {
    set gate [lindex $item 1]
    set sinks [clock_gate_sinks $gate]
    if {[llength $sinks] == 0} continue
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    set y_max -1e12
    foreach iterm $sinks {
      set box [$iterm getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
    lassign [$gate getLocation] x y
    set new_x [expr {round(($x_min + $x_max) / 2.0)}]
    set new_y [expr {round(($y_min + $y_max) / 2.0)}]
    set distance [expr {$distance + abs($new_x - $x) + abs($new_y - $y)}]
    $gate setLocation $new_x $new_y
    incr moved
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "coastline: %d clock gates moved to their sinks, %.0f um in all" $moved [expr {$distance / $units}]]
  return $moved
}

# Delay the core clock's leg of each clock mux, so that in the scan modes the ADC, SPI and output-port
# registers behind it are clocked at the core registers' mean arrival. The functional leg is left alone.
# The clk leg's arrival at the registers is the mux input's arrival, the leg's arc and the subtree below the
# mux, which the functional clock also goes through.
proc balance_clock_muxes {root_net cell tolerance} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  # every net of the core clock tree, and the mean arrival at its registers
  set tree_nets [dict create]
  set total 0.0
  set count 0
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lassign [clock_fanout $net] registers gates nets
    foreach visited $nets {
      dict set tree_nets [$visited getName] 1
    }
    foreach pin $registers {
      if {[string match "*/CLK" $pin]} {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
        incr count
      }
    }
    foreach gate $gates {
      lappend pending [[$gate findITerm GCLK] getNet]
    }
  }
  set target [expr {$total / $count}]
  puts [format "coastline: core clock mean arrival %.2f ns at %d registers" $target $count]

  set added 0
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_mux2_*" [[$inst getMaster] getName]]} continue
    set leg [[$inst findITerm A1] getNet]
    if {$leg eq "NULL" || ![dict exists $tree_nets [$leg getName]]} continue
    set registers [lindex [clock_fanout [[$inst findITerm X] getNet]] 0]
    if {[llength $registers] == 0} continue
    set name [$inst getName]
    # Measure the subtree from the mux output, since the output-port muxes carry generated clocks of their own
    # there, and add the clk leg's own arc.
    set below [expr {[mean_arrival $registers] - [get_property [get_pins $name/X] arrival_max_rise]}]
    set leg_arc [get_timing_edges -from [get_pins $name/A1] -to [get_pins $name/X]]
    set below [expr {$below + [get_property [lindex $leg_arc 0] delay_max_rise]}]
    set arrival [expr {[get_property [get_pins $name/A1] arrival_max_rise] + $below}]
    set shortfall [expr {$target - $arrival}]
    if {$shortfall <= $tolerance} continue
    add_clock_delay $name/A1 $cell 1
    estimate_parasitics -placement
    set step [expr {[get_property [get_pins $name/A1] arrival_max_rise] + $below - $arrival}]
    set count [expr {int(floor(($shortfall - $step) / $step + 0.5))}]
    if {$count > 0} {
      add_clock_delay $name/A1 $cell $count
    }
    incr added [expr {$count + 1}]
    puts [format "coastline: %s clk leg at %.2f ns, %d delay cells toward %.2f ns" $name $arrival [expr {$count + 1}] \
      $target]
  }
  return $added
}

# Where a clock cell that this stage added belongs: a clock gate's buffer at the gate's output, a delay cell at
# the pin at the end of its chain, and a buffer that splits a net's loads in the middle of them.
proc clock_cell_target {inst} {
  if {[string match "u_clock_gate_buffer*" [$inst getName]]} {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set current $inst
  for {set hops 0} {$hops < 100} {incr hops} {
    set loads {}
    foreach iterm [[[$current findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set next [[lindex $loads 0] getInst]
    if {![string match "u_clock_delay_*" [$next getName]]} break
    set current $next
  }
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]]
}

# Move every clock cell that the legalizer left far from the pins that it serves to the nearest free sites
# beside them. The legalizer put two cells of a delay chain in front of a coefficient-store clock gate 280 um
# away, below the next macro, which clocked that store's window registers 5.4 ns late in fp-7 (runs/fp.rst).
# Rows near the target are searched for the nearest gap that holds the cell, on the site grid and clear of
# placement blockages; the cells that are moved are then legal, so the next legalization leaves them there.
proc place_clock_cells_near_sinks {limit_um} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {$limit_um * $units}]
  set window [expr {100 * $units}]

  # occupied intervals per row, and the rows
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set moved 0
  set far 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_clock_(delay|split|gate_buffer)} [$inst getName]]} continue
    lassign [clock_cell_target $inst] tx ty
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set distance [expr {abs([$box xMin] + $width / 2 - $tx) + abs([$box yMin] + $height / 2 - $ty)}]
    if {$distance <= $limit} continue
    incr far

    # the nearest free gap
    set best ""
    set best_cost [expr {$distance}]
    foreach row $rows {
      lassign $row y x_min x_max site orient
      set dy [expr {abs($y + $height / 2 - $ty)}]
      if {$dy > $window || $dy >= $best_cost} continue
      set intervals {}
      if {[dict exists $occupied $y]} {
        set intervals [lsort -integer -index 0 [dict get $occupied $y]]
      }
      set left $x_min
      foreach interval [concat $intervals [list [list $x_max $x_max]]] {
        lassign $interval start end
        set right [expr {min($start, $x_max)}]
        if {$right - $left >= $width} {
          # the site-aligned position in [left, right - width] closest to the target
          set x [expr {$tx - $width / 2}]
          set x [expr {max($left, min($x, $right - $width))}]
          set x [expr {$x_min + int(ceil(($x - $x_min) / double($site))) * $site}]
          if {$x + $width <= $right} {
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            set clear 1
            foreach blockage $blockages {
              lassign $blockage bx0 by0 bx1 by1
              if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $height > $by0} {
                set clear 0
                break
              }
            }
            if {$clear && $cost < $best_cost} {
              set best_cost $cost
              set best [list $x $y $orient]
            }
          }
        }
        set left [expr {max($left, $end)}]
      }
    }
    if {$best eq ""} {
      puts [format "coastline: no free site within %.0f um of %s's pins" [expr {$window / $units}] [$inst getName]]
      continue
    }
    lassign $best x y orient
    # take the cell out of its old place and into the new one
    set old [dict get $occupied [$box yMin]]
    set index [lsearch -exact $old [list [$box xMin] [$box xMax]]]
    if {$index >= 0} {
      dict set occupied [$box yMin] [lreplace $old $index $index]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    puts [format "coastline: %s moved %.1f um to %.1f um from its pins" [$inst getName] \
      [expr {$distance / double($units)}] [expr {$best_cost / double($units)}]]
    incr moved
  }
  puts "coastline: $far clock cells over $limit_um um from their pins, $moved moved beside them"
  return $moved
}
