# coastline abstract, netlists and mode constraints

source [file join [file dirname [info script]] session.tcl]
set handoff $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
read_corner_libraries slow_1p08V_125C

# abstract
puts "coastline: writing the abstract LEF"
write_abstract_lef -bloat_occupied_layers $handoff/coastline_chip.lef

# netlists
puts "coastline: writing the netlists"
write_verilog $handoff/coastline_chip.v
write_verilog -include_pwr_gnd $handoff/coastline_chip_pwr.v

# Write each mode's constraints as one file, so that it sources neither the project's other SDCs nor the
# sign-off helpers.
foreach mode {func mbist shift} {
  puts "coastline: writing the $mode constraints"
  set_mode $mode
  read_checked_sdc $::env(PROJECT_DIR)/flow/sdc/$mode.sdc $mode
  # the scan links' exceptions of the modes that hold scan_en at 0, as sign-off reads them
  if {$mode in {func mbist}} {
    read_checked_sdc $::env(PROJECT_DIR)/flow/sdc/scan_links.sdc $mode
  }
  write_sdc -no_timestamp $handoff/coastline_chip_$mode.sdc
}
