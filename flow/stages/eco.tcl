# coastline timing ECO on the routed database: one round

# Repair the setup, hold and electrical misses that are left after detailed routing, with parasitics extracted
# from the routed wires. flow/stages/eco.sh runs up to four rounds (ECO_ROUNDS), each in an OpenROAD session
# of its own (ECO_ROUND, ECO_INPUT): a round reads the database that the round before wrote (the routed database for
# round 1), extracts its wires, counts the misses and stops if there are none; else it repairs every mode,
# legalizes only the new and resized cells with every other cell held, takes the wires off the nets whose cells
# changed, routes the design globally and routes those nets in detail while the other wires stay, and repairs
# the antennas that the new routes break.
# Extraction runs in a session of its own (extract.tcl) on a copy of the database, since extract_parasitics
# drops the detailed router's patches, and its capacitance is scaled to the sign-off corners (slow 1.12, fast
# 0.88 times nominal, as sign-off's own SPEF of each corner states in its C_UNIT).
# A round needs no global routing of its session until its repairs are done: with incremental global routing
# started on the stored guides, repair_timing stopped with GRT-0703 (no segment connects to the pin position)
# at its first setup move, in fp-9's ECO and again on the wires as the router wrote them.
# The stage reads and writes databases of its own, so that the routed database stays as it was.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] late.tcl]
source [file join [file dirname [info script]] special.tcl]
source [file join [file dirname [info script]] routed_fixes.tcl]
foreach name {ECO_ROUND ECO_INPUT} {
  if {![info exists ::env($name)]} {
    error "eco.tcl needs $name (flow/stages/eco.sh sets it)"
  }
}
set round $::env(ECO_ROUND)
load_two_corners $::env(ECO_INPUT)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $late_dont_use
set_dont_touch [get_nets -of_objects [get_pins u_pad_out_clk/c2p]]
set_dont_touch [get_nets -of_objects $data_registers]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]

# Extract the wires as they stand, in a session of its own on a copy of the database, and read the result at
# both corners, with capacitance scaled to each sign-off corner.
proc read_extracted {tag} {
  global build_dir
  set odb $build_dir/5_3_eco_${tag}_extract.odb
  set spef $build_dir/5_3_eco_${tag}.spef
  # the round before extracted its own database at its end
  if {[file exists $build_dir/5_3_eco_${tag}_slow.spef] && [file exists $build_dir/5_3_eco_${tag}_fast.spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $build_dir/5_3_eco_${tag}_$corner.spef
    }
    puts "coastline: $tag: parasitics read at both corners"
    ::est::set_parasitics_src placement
    return
  }
  write_db $odb
  set script [file join $::env(PROJECT_DIR) flow stages extract.tcl]
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -exit -no_init -threads $::env(NUM_CORES) $script \
    > $build_dir/5_3_eco_${tag}_extract.log 2>@ stderr
  file delete $odb
  if {![file exists $spef] || [catch {exec grep -q "^coastline: wrote" $build_dir/5_3_eco_${tag}_extract.log}]} {
    error "the extraction of $tag wrote no SPEF (see 5_3_eco_${tag}_extract.log)"
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $build_dir/5_3_eco_${tag}_$corner.spef
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $build_dir/5_3_eco_${tag}_$corner.spef}]} {
      error "the capacitance unit of $spef was not scaled for the $corner corner"
    }
    read_spef -corner $corner $build_dir/5_3_eco_${tag}_$corner.spef
  }
  puts "coastline: $tag: parasitics extracted and read at both corners"
  # The extracted parasitics stay on every net that repair leaves alone; the nets that repair makes or changes
  # get placement estimates (Steiner trees and the kit's wire RC). Without a source the resizer took such nets
  # as wireless (EST-0027 at every repair of fp-7): round 2 of fp-7 ended at +0.054 ns of setup slack by its own
  # count and at -0.649 ns once the new nets were routed and extracted.
  ::est::set_parasitics_src placement
}

# Where every cell stands and what it is, so that new, moved and resized cells can be found.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $states
}
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# The pins of every signal net, so that the nets whose pins change can be found: a buffer that repair removes
# joins its output net's loads to its input net, whose cells need not change, so that net keeps a wire that
# reaches none of its new pins. fp-9's first incremental round routed such a net with its old wire and detailed
# routing stopped with DRT-0206 (a pin not reached) on it.
proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# Legalize only the new and resized cells, with every other cell held, so that the global routes of the
# unchanged nets stay valid. With every cell free (a trial on fp-6), legalization moved 6,522 cells and the
# incremental global routing of their nets ran for 40 minutes without finishing.
proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Upsize the clock buffers whose routed nets give a register clock pin more than the limit of slew at the slow
# corner. repair_design leaves clock nets alone, and the tree builder leaves some buffers far from the sinks
# that they drive. A limit of 0.2 ns left fp-9e at 159 ps at the typical corner (0.189 ns at the slow one, on
# lane 4's shifted_re): the typical corner's clock slew is about 0.84 of the slow one's on these nets, so
# 0.16 ns keeps the typical corner near 135 ps, under its 150 ps limit.
set clock_slew_limit 0.16
proc upsize_clock_buffers {clock_slew_limit} {
  set upsized [dict create]
  set left {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $upsized $name]} continue
    if {[string match "sg13g2_buf_*" [get_property $cell ref_name]] && [get_property $cell ref_name] ne "sg13g2_buf_16"} {
      replace_cell $cell sg13g2_buf_16
      dict set upsized $name 1
    } elseif {$name ni $left} {
      lappend left $name
    }
  }
  puts "coastline: [dict size $upsized] clock buffers upsized for slew, [llength $left] other drivers over the limit: [lrange $left 0 9]"
}

# Buffer the register clock pins that their net still reaches with more than the limit of slew at the slow
# corner once the driver is the largest buffer. The tree builder joined registers on both sides of a macro
# stack in one net: in fp-7 a lane's leaf net ran 0.46 pF of wire round the delay-line and coefficient stores
# and gave 0.9 ns of slew at the far register. A buf_16 beside each group of such pins (80 um squares)
# restores the edge there; the repair rounds then time the few tens of picoseconds that it adds.
proc buffer_slow_clock_pins {limit} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set square [expr {80 * $units}]
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[get_property $pin slew_max] <= $limit} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [get_full_name [get_nets -of_objects $pin]] [expr {$x / $square}] [expr {$y / $square}]]
    dict lappend groups $key [list $pin $x $y]
  }
  set added 0
  dict for {key members} $groups {
    set net [lindex $key 0]
    set x 0
    set y 0
    set pins {}
    foreach member $members {
      lassign $member pin px py
      lappend pins $pin
      incr x $px
      incr y $py
    }
    set location [list [expr {$x / [llength $members] / double($units)}] [expr {$y / [llength $members] / double($units)}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $pins -location $location \
      -buffer_name u_clock_slew_$::clock_slew_buffers -net_name clock_slew_$::clock_slew_buffers
    incr ::clock_slew_buffers
    incr added
  }
  puts "coastline: $added clock buffers beside [dict size $groups] groups of register clock pins over [expr {$limit * 1000}] ps"
}
set ::clock_slew_buffers 0

# Hold repair guard. In a session with two corners, the divided and forwarded clocks (out_clk_div, out_clk_data,
# out_clk) take the slow corner's latency up to their mux at the fast corner too, so the fast corner shows hold
# and removal misses at the output-port registers and ports that sign-off, one corner at a time, does not see
# (fp-6: -1.58 ns at core_out_data[*] RESET_B in this session, func hold met at every corner in sign-off).
# Repairing them put delay cells on the shared reset tree, which then broke recovery at other registers.
# This exception exists only in this stage's session: sign-off reads func.sdc, mbist.sdc and shift.sdc.
proc guard_hold_repair {} {
  set clocks [get_clocks -quiet {out_clk_div out_clk_data out_clk}]
  if {[llength $clocks] > 0} {
    set_false_path -hold -to $clocks
  }
}

# Delete the clocks and read another mode's constraints. The shift constraints replace the functional clocks:
# the divided clocks on the output-port muxes would otherwise stay on registers that shift clocks from clk.
proc replace_clocks {sdc} {
  delete_generated_clock [get_clocks -filter "is_generated==1"]
  delete_clock [all_clocks]
  unset_case_analysis [get_ports {test_mode scan_en bist_en}]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  guard_hold_repair
}

# Electrical repair in the flow's constraints with the test straps free. The flow holds test_mode and bist_en
# by case analysis, and repair_design leaves a net that is constant under it alone: in fp-7 an inverter of
# test_mode (sg13g2_inv_1) drove 16 gates across the core with 1.0 pF and a slew of 7 ns, which sign-off
# counts in every mode.
proc repair_electrical {} {
  unset_case_analysis [get_ports {test_mode bist_en}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports bist_en]
}

# Misses left in the flow's constraints: setup and hold at both corners, and slew and load limits at the slow
# one with the test straps free, leaving out the board side of the output pads.
proc count_misses {tag} {
  global build_dir
  set misses 0
  foreach corner {slow fast} {
    foreach min_max {max min} {
      incr misses [llength [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
    }
  }
  unset_case_analysis [get_ports {test_mode bist_en}]
  report_check_types -max_slew -max_capacitance -violators -scene slow > $build_dir/5_3_eco_${tag}.electrical.rpt
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports bist_en]
  set file [open $build_dir/5_3_eco_${tag}.electrical.rpt]
  set electrical 0
  foreach line [split [read $file] \n] {
    # the output pads' board side is left to the board's budget, as sign-off does
    if {[string match "*VIOLATED*" $line] && ![string match "u_pad_*/pad *" $line]} {
      incr electrical
    }
  }
  close $file
  # clock arrivals outside scripts/check_clock.py's windows (flow/stages/routed_fixes.tcl)
  set clock [clock_measure]
  puts "coastline: $tag: $misses timing endpoints, $electrical slew or load pins and $clock clock pins miss"
  return [expr {$misses + $electrical + $clock}]
}

# Buffer chains that the setup repair strings on the placement estimate. In rel-1's second round,
# repair_timing -setup put 54 buf_1 in series (rebuffer35161 to rebuffer35214, each driving the next, 0.01 pF a
# net) on the eigen engine's path into group_middle[1]: on the estimate the path met its setup, and on the routed
# wires the chain took 6.5 ns and the path missed by 2.02 ns. A rebuffer* cell that this session added goes when
# its input net has no other load and is driven by another buffer within 100 um, so that a chain keeps only its
# first buffer; the repair and hold repair that follow time what is left. Returns the number removed.
proc remove_new_chains {existing} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] || ![string match "rebuffer*" $name]} continue
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || $driver eq "NULL"} continue
    if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    if {abs($x - $dx) + abs($y - $dy) > 100 * $units} continue
    lappend names $name
  }
  # one buffer at a time, as remove_setup_chains does
  foreach name $names {
    remove_buffers [get_cells $name]
  }
  puts "coastline: [llength $names] buffers of the setup repair's chains removed"
  return [llength $names]
}

# One repair of every mode: electrical first, then setup and hold in the flow's constraints (func with scan_en
# free, so that the chains' hold is repaired too), MBIST over them, shift (where rst_n reaches every flop's
# reset pin within 8.68 ns), and electrical again in the flow's constraints, since the hold buffers of the
# rounds before can drive long nets. The margins leave room for the parasitics of the new routes.
# Setup repair swaps no pins here: a swapped pin leaves the net's routed wire ending at the other pin, and the
# incremental global router then stops with GRT-0703 (no segment connects to the pin position), as fp-9's
# round 1 did after 23 swaps in func.
# fp-9e's second round repaired hold with a 0.05 ns margin on estimated wires and ended at -0.034 ns at the
# fast corner once the new cells were routed: the margin is 0.1 ns.
set ::hold_margin 0.1
proc repair_modes {tag} {
  global build_dir
  guard_hold_repair
  repair_electrical
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap
  remove_new_chains $::round_start
  repair_timing -hold -hold_margin $::hold_margin
  write_corner_report $build_dir/5_3_eco_${tag}_func.corners.rpt

  read_sdc $::env(PROJECT_DIR)/flow/sdc/mbist.sdc
  # the scan links' exceptions that sign-off reads with mbist.sdc (flow.sdc carries the same for func)
  read_sdc $::env(PROJECT_DIR)/flow/sdc/scan_links.sdc
  set_propagated_clock [all_clocks]
  guard_hold_repair
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap
  remove_new_chains $::round_start
  repair_timing -hold -hold_margin $::hold_margin
  write_corner_report $build_dir/5_3_eco_${tag}_mbist.corners.rpt

  # The shift mode's multicycle paths on the SPI ports stay in the session after it, which only eases this
  # stage's own reports of those ports.
  replace_clocks $::env(PROJECT_DIR)/flow/sdc/shift.sdc
  write_corner_report $build_dir/5_3_eco_${tag}_shift_before.corners.rpt
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_pin_swap
  remove_new_chains $::round_start
  repair_timing -hold -hold_margin $::hold_margin
  write_corner_report $build_dir/5_3_eco_${tag}_shift.corners.rpt

  replace_clocks $::env(PROJECT_DIR)/flow/sdc/flow.sdc
  repair_electrical
  # hold again, since the electrical repair's buffers can speed up short paths
  repair_timing -hold -hold_margin $::hold_margin
  write_corner_report $build_dir/5_3_eco_${tag}_repaired.corners.rpt
}

# Route again after the fillers are back, and repair the antennas that long new routes can break.
proc route_and_antennas {} {
  global build_dir
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  # If the detailed routing of the changed nets stops, route every signal net again on the same global routing,
  # as fp-9's ECO did.
  if {[catch {detailed_route -output_drc $build_dir/5_3_eco.drc.rpt -verbose 1} message]} {
    puts "coastline: detailed routing of the changed nets stopped ($message); every signal net is routed again"
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    puts "coastline: $rerouted nets to route again"
    detailed_route -output_drc $build_dir/5_3_eco.drc.rpt -verbose 1
  }
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 3} {
    remove_fillers
    # Keep the diode nets' new global routes usable where the ECO's global routing left overflow: without
    # -allow_congestion, fp-7's next detailed routing refused the guides (DRT-0352).
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    detailed_route -output_drc $build_dir/5_3_eco.drc.rpt -verbose 1
    incr antenna_rounds
  }
}

# The nets of the given cells, leaving out supplies and special nets.
proc nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set previous [expr {$round == 1 ? "before" : "round[expr {$round - 1}]"}]
# Count as the round before counted at its end, with the hold guard that its repairs set: without it, round 5 on
# fp-9g's database counted 22 endpoints at its start (the divided clocks' two-corner hold phantoms), where round 4
# had ended with none, so no round could find the design clean.
guard_hold_repair
read_extracted $previous
if {$round == 1} {
  write_timing_reports $build_dir/5_3_eco_before
  write_corner_report $build_dir/5_3_eco_before.corners.rpt
}
if {[count_misses $previous] == 0} {
  puts "coastline: round $round: no miss left, nothing to repair"
  close [open $build_dir/5_3_eco_round$round.met w]
  exit
}

set before [cell_states]
set nets_before [net_states]
set ::round_start $before
upsize_clock_buffers $clock_slew_limit
buffer_slow_clock_pins $clock_slew_limit
# fixes that read the extracted wires (flow/stages/routed_fixes.tcl)
balance_routed_clock
balance_decimator_capture
# The clock edits above take a clock net whose pins change off its extracted wire, and the resizer puts a
# placement estimate in its place. On a clock net round a macro that estimate is far from the routed wire: in
# rel-2's fourth round, one delay cell on a sink of the smoothing unit's 0.29 pF net clkbuf_1_1_0 moved the
# launch clock of the registers on its other sinks 0.13 ns later (1.553 to 1.688 ns at the fast corner), hold
# repair left their paths alone, and the routed result missed hold on 146 endpoints by up to 0.029 ns. Read the
# extracted wires again, so that every net that keeps its name times on its routed wire; only the new nets
# between a new cell and its loads keep an estimate. A replay of that round on round 3's database (probe s19)
# timed the path at -0.032 ns after the reading (-0.0295 ns on the routed result, +0.105 ns before), the
# register clock arrivals off the routed result's by over 20 ps fell from 1,686 to 364 at the fast corner, and
# hold repair then mended the path.
read_extracted $previous
remove_setup_chains
repair_routed_setup_wires
repair_routed_electrical
remove_fillers
repair_modes round$round
legalize_changed $before
set changed [changed_cells $before]
set nets [nets_of $changed]
set joined 0
dict for {name pins} [net_states] {
  if {![dict exists $nets $name] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins)} {
    dict set nets $name [$block findNet $name]
    incr joined
  }
}
puts "coastline: round $round: $joined nets with new or lost pins and no changed cell"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "coastline: round $round: [llength $changed] cells new, moved or resized; [dict size $nets] nets to route again"
# Route the design globally (the nets that keep their wires keep them), allowing the overflow that the new cells
# bring, as the global-route stage does; detailed routing clears it. Then route the nets without wires.
global_route -allow_congestion -congestion_report_file $build_dir/5_3_eco_global$round.rpt
route_and_antennas
check_antennas -report_file $build_dir/5_3_eco_round${round}_antenna.rpt
check_supplies
save_stage $build_dir/5_3_eco_round$round.odb

read_extracted round$round
write_timing_reports $build_dir/5_3_eco_round$round
write_corner_report $build_dir/5_3_eco_round$round.corners.rpt
count_misses round$round
