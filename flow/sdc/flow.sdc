# coastline flow constraints: the functional mode with scan_en left free
#
# The layout stages from scan stitching on read this file instead of func.sdc. With scan_en free, the shift
# paths from each scan flop's Q to the next one's SCD input are timed on the functional clocks, so that timing
# repair fixes their hold. Sign-off times the modes from func.sdc, mbist.sdc and shift.sdc.

source [file join [file dirname [info script]] clocks.sdc]

# Hold test_mode and bist_en at their functional values, so that the clock muxes pass adc_sck, spi_sck and the
# divided clocks. scan_en is not held.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] interfaces.sdc]

# Leave scan_en itself and the chains' paths to scan_out untimed here. The tester changes scan_en with the
# clock stopped, sign-off holds it by case analysis in every mode, and it times the scan_out muxes' chain
# inputs in the shift mode at the 40 ns shift period. In this file they would only be timed at the core period.
set_false_path -from [get_ports scan_en]
set_false_path -through [get_pins u_scan_out_mux*/A1]

# No functional path joins the ADC and SPI port clocks: each crosses only into and out of clk, with the bounds
# of interfaces.sdc. With scan_en free, the chains' links between adc_sck and spi_sck registers would be timed
# here as synchronous, at the closest edges of the 65.1 ns and 100 ns periods (0.1 ns apart), and the hold
# repair of the shift mode, where both take clk, puts delay cells on such a link that this mode then reads as a
# setup miss (rel-1: -1.87 ns at spi_req_wdata[24]/SCD from u_reset_sync_adc.stages[1], in every ECO round).
# The shift mode times those links on clk.
set_false_path -from [get_clocks adc_sck] -to [get_clocks spi_sck]
set_false_path -from [get_clocks spi_sck] -to [get_clocks adc_sck]
