include = "signoff/coastline.limits.toml"
design = "design.json"
# a flat design of about 80,000 cells: the decks and the gate-level runs need more than the default time-outs
patience = 3

# The kit's main DRC rules run in every whole run; its extra rules (about two hours on this die, against about
# twenty minutes for the main ones) run in a drc run of their own, and a release leaves them out above 10,000
# cells. The runs that held them are named in runs/.
[decks]
extra_rules = false

[files]
synth = "build/coastline/1_synth.v"
odb = "build/coastline/6_final.odb"
gds = "build/coastline/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc", "flow/sdc/scan_links.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc", "flow/sdc/scan_links.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Kit corners, with the pad library beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Monitor pads
[[timing.analog_port]]
name = ["mon_pm", "mon_td"]
reason = "process monitor and temperature diode pads, wired to the inherited cells and to no core logic"

# Output pads into the board's 10 pF
[[timing.macro_pin]]
name = ["u_pad_out_data*/pad", "u_pad_out_valid/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad", "u_pad_scan_out*/pad"]
reason = "the output pads drive the specification's 10 pF board load, above their Liberty capacitance limit of about 2 pF, while their delay tables reach 10 to 30 pF"

# SRAMs from the kit, simulated through the bench's wrappers of the kit model,
# which can inject a stuck bit for the MBIST fault run
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/macro_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv", "tb/macro_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "tb/macro_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tb/macro_model.sv"]

# Drop at the power of the workload while it streams sample sets, fed at the core supply pads
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# ADC sample handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.sp_toggle*"]
reason = "the sample port toggles once per 64-slot frame and the core takes it through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_core.sp_sample*"]
reason = "the three samples are held for a whole frame and taken when the synchronized toggle moves"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_port.sp_reset*"]
reason = "the sample-port reset bit is a level held by software for at least four adc_sck periods"

# SPI request handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.spi_req_toggle*"]
reason = "one toggle per SPI request, taken through sync_2ff in the register file"

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_req_addr*", "u_core.spi_req_wdata*", "u_core.spi_req_write*"]
reason = "address, data and direction are held from the toggle until the next transfer, at least 32 spi_sck periods"

[[crossing]]
scheme = "other"
from = ["u_core.spi_rdata*"]
reason = "the core's read data holding register is stable at least 700 ns before spi_port shifts it out, so it is sampled directly"

# Asynchronous and static inputs
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core_spi_miso", "u_core.spi_req_*", "u_core.u_spi_port.*"]
modes = ["func", "mbist"]
reason = "the SPI port's registers take rst_n asynchronously, the transfer state also spi_cs_n high, and spi_sck runs only while spi_cs_n is low, so the release of rst_n meets no spi_sck edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset asserts asynchronously and is released through reset_sync in the clk and adc_sck domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan the reset synchronizers are bypassed and every flop takes rst_n directly, which the tester holds high while shifting"

[[crossing]]
scheme = "static"
from = ["bist_en", "test_mode"]
reason = "straps that change only while rst_n is low, at least 200 ns before its release"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the test enables of inferred clock gates and the chains are added after synthesis"
