# coastline hand-off session procs

# Read the cell, pad and SRAM views of one corner, as sign-off loads them. The kit's SRAMs have no -40 C view,
# so the fast corner takes their -55 C one, as the flow does.
proc read_corner_libraries {corner} {
  set views {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  if {![dict exists $views $corner]} {
    error "no libraries for corner $corner"
  }
  lassign [dict get $views $corner] stdcell_view io_view sram_view
  set files [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$stdcell_view.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$io_view.lib]
  foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
                RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend files $::env(SRAM_DIR)/lib/${sram}_$sram_view.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "missing Liberty $file"
    }
    read_liberty $file
  }
}

# Read an SDC, optionally into a mode. OpenSTA only warns about a name that matches nothing, so those warnings
# are turned into an error.
proc read_checked_sdc {file {mode ""}} {
  set options [expr {$mode eq "" ? "" : "-mode $mode"}]
  tee -variable messages "read_sdc $options $file"
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
  if {[llength $unmatched] > 0} {
    error "$file: [llength $unmatched] constraints match nothing:\n[join $unmatched \n]"
  }
}
