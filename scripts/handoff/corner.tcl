# coastline parasitics and timing model of one corner

source [file join [file dirname [info script]] session.tcl]
set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_DB)
read_corner_libraries $corner

# parasitics
puts "coastline: $corner: extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Scale the capacitance to the corner, as sign-off does (slow 1.12, fast 0.88 times nominal in its SPEF's
# C_UNIT; the same scaling as the timing ECO's, flow/stages/eco.tcl). The resistance is the extraction's.
set scale [dict get {slow 1.12 typ 1 fast 0.88} [lindex [split $corner _] 0]]
write_spef $handoff/coastline_chip_${corner}_nominal.spef
exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $handoff/coastline_chip_${corner}_nominal.spef \
  > $handoff/coastline_chip_$corner.spef
file delete $handoff/coastline_chip_${corner}_nominal.spef
if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $handoff/coastline_chip_$corner.spef}]} {
  error "the capacitance unit of the $corner SPEF was not scaled to $scale"
}
puts "coastline: $corner: capacitance scaled by $scale"
read_spef $handoff/coastline_chip_$corner.spef
report_parasitic_annotation

# Read the functional constraints without the input drive, because write_timing_model counts the clock port's
# driving cell into every arc of the model.
puts "coastline: $corner: timing model"
read_checked_sdc $::env(HANDOFF_SDC_DIR)/func.sdc
read_checked_sdc $::env(HANDOFF_SDC_DIR)/scan_links.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name coastline_chip_$corner -cell_name coastline_chip \
  $handoff/coastline_chip_$corner.lib

# worst slack, for the log
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
