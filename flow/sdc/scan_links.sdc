# coastline scan links between unrelated clocks, for the modes that hold scan_en at 0 (func and mbist)
#
# Sign-off reads this file after func.sdc and after mbist.sdc (signoff/coastline.toml), and the hand-off
# constraints of those modes include it. No functional path joins adc_sck, spi_sck and the divided output clocks:
# the ADC and SPI ports cross only into and out of clk, with the bounds of interfaces.sdc, and the output port's
# registers take their data from clk. The scan chains link registers of these clocks through the flops' SCD
# pins, which scan_en = 0 leaves unobserved, but the kit's scan flop is timed at SCD whatever SCE holds, so each
# such link was timed as a synchronous path at the closest edges of two unrelated periods: run rel-1's sign-off
# read -2.03 ns in func and mbist at spi_req_wdata[24]/SCD from u_reset_sync_adc.stages[1] (adc_sck to spi_sck,
# edges 0.1 ns apart at 9,699.9 and 9,700.0 ns). The shift mode times every link on clk.
set port_clocks [get_clocks {adc_sck spi_sck}]
set output_clocks [get_clocks {out_clk_div out_clk_data}]
set_false_path -from [get_clocks adc_sck] -to [get_clocks spi_sck]
set_false_path -from [get_clocks spi_sck] -to [get_clocks adc_sck]
set_false_path -from $port_clocks -to $output_clocks
set_false_path -from $output_clocks -to $port_clocks
