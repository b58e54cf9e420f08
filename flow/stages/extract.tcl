# coastline parasitic extraction of a saved database, in an OpenROAD session of its own
#
# The timing ECO (eco.tcl) writes its database and runs this script on it. extract_parasitics rewrites the
# wires of the nets that it extracts and drops the detailed router's patches (fp-9: the ECO database that was
# saved after an extraction in the same session broke the minimum area rule on 19,374 pieces of Metal2 to
# Metal4, and its GDS held 751,576 vias against 645,169 in its DEF), so it never runs in a session that saves a
# database. Here the clock trunk is drawn as plain wiring first, as the final stage does, so that its nets are
# extracted as sign-off extracts them.
#   EXTRACT_ODB   the database to read
#   EXTRACT_SPEF  the SPEF to write, at nominal capacitance
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] special.tcl]
foreach name {EXTRACT_ODB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    error "extract.tcl needs $name"
  }
}
read_db $::env(EXTRACT_ODB)
puts "coastline: [special_to_wire [clock_trunk_nets]] clock trunk nets drawn as plain wiring for extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "coastline: wrote $::env(EXTRACT_SPEF)"
