# coastline scan shift mode

source /opt/signoff/sdc.tcl

# shift clock, 25 MHz on the core clock pad
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]

# The out_clk mux passes clk in shift, so out_clk is forwarded as a clock here too, and the result port is timed
# against it as in func. Timed as data against clk, out_clk's falling edge at half the period could never meet
# the 15.6 ns output budget.
create_generated_clock -name out_clk -source [get_ports clk] -combinational [get_ports out_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the monitor pads by 10%, because the kit gives them only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_cells {u_pad_mon_pm u_pad_mon_td}]
set_timing_derate -late 1.10 -cell_delay [get_cells {u_pad_mon_pm u_pad_mon_td}]

# Hold the scan straps. test_mode puts every flop on clk through the clock muxes and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

# Drive and load the digital ports only. The monitor pads' analog pins, the only inout ports, pass no
# digital signal, and a buffer's drive and a 10 pF load on them showed as slew and load misses.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction==input"]
set_load 10.0 [get_ports -filter "direction==output"]
set_max_fanout 8 [current_design]

# scan chains, a quarter period each way, against the clock's edge at the clk pad (pin timing, as the
# specification's port budgets are given)
set shift_clock [list -clock clk]
set_input_delay {*}$shift_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_clock -min 0.0 [get_ports {scan_out[*]}]

# functional ports, all on clk in shift
set_input_delay {*}$shift_clock -max 26.0 [get_ports {adc_fs adc_sdx adc_sdy adc_sdz}]
set_input_delay {*}$shift_clock -min 0.0 [get_ports {adc_fs adc_sdx adc_sdy adc_sdz}]
set_input_delay {*}$shift_clock -max 50.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$shift_clock -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$shift_clock -max 50.0 [get_ports spi_miso]
set_output_delay {*}$shift_clock -min 0.0 [get_ports spi_miso]

# result port, against the forwarded clock
set_output_delay -clock out_clk -max 15.6 [get_ports {out_valid out_data[*]}]
set_output_delay -clock out_clk -min 0.0 [get_ports {out_valid out_data[*]}]

# Give the SPI port two shift periods. Its 50 ns budgets are longer than the 40 ns shift clock, and the tester
# holds spi_cs_n and spi_mosi static and ignores spi_miso through shift and capture, which the scan shift
# simulation (scripts/scan_shift.sh) does too.
set_multicycle_path 2 -setup -from [get_ports {spi_cs_n spi_mosi}]
set_multicycle_path 1 -hold -from [get_ports {spi_cs_n spi_mosi}]
set_multicycle_path 2 -setup -to [get_ports spi_miso]
set_multicycle_path 1 -hold -to [get_ports spi_miso]

# Bound rst_n like the functional modes, because it reaches every flop's reset pin directly in scan and is not
# sampled as data.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
