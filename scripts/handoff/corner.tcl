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
write_spef $handoff/coastline_chip_$corner.spef
read_spef $handoff/coastline_chip_$corner.spef
report_parasitic_annotation

# Read the functional constraints without the input drive, because write_timing_model counts the clock port's
# driving cell into every arc of the model.
puts "coastline: $corner: timing model"
read_checked_sdc $::env(HANDOFF_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name coastline_chip_$corner -cell_name coastline_chip \
  $handoff/coastline_chip_$corner.lib

# worst slack, for the log
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
