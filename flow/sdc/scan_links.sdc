# coastline scan links between unrelated clocks, for the modes that hold scan_en at 0 (func and mbist)
#
# Sign-off reads this file after func.sdc and after mbist.sdc (signoff/coastline.toml), and so do the timing ECO
# and the hand-off views. The false paths themselves depend on how the chains were stitched, so
# flow/stages/scan_links.tcl writes them from the stitched database into the build folder (scan_links.sdc beside
# the stage databases), one for each pair of unrelated clocks that a chain link joins, and this file reads that.
# The build folder is BUILD_DIR where the flow sets it, else build/coastline beside flow/. A missing file stops
# the reading: the links would otherwise be timed as synchronous paths.
if {[info exists ::env(BUILD_DIR)]} {
  set scan_links_sdc [file join $::env(BUILD_DIR) scan_links.sdc]
} else {
  set scan_links_sdc [file normalize [file join [file dirname [info script]] .. .. build coastline scan_links.sdc]]
}
if {![file exists $scan_links_sdc]} {
  error "$scan_links_sdc is missing: make writes it from the stitched database (flow/stages/scan_links.tcl)"
}
source $scan_links_sdc
