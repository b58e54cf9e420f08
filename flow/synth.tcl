# coastline synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Mark every pad cell keep, because supply and monitor pads drive nothing and would otherwise be swept.
setattr -set keep 1 t:sg13g2_IOPad*

# Coarse synthesis, flattened, with the multipliers mapped to radix-4 Booth encoders and an adder tree (-booth).
# Without it each multiplier became an array whose rows are added one after another, and the generic ABC pass
# below folds those adders into one carry chain: the decimator's 33 x 9 bit product into partial_high was 121
# cells deep and needed its capture registers clocked 0.7 ns late (balance_decimator_capture in
# flow/stages/routed_fixes.tcl). Both netlists timed at the slow corner without wires, nets of more than 32 loads
# ideal: partial_high -3.84 to -0.97 ns, the lanes' partial products +0.02 to +1.74 ns, 131,892 to 131,041 cells.
synth -flatten -booth -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# refuse inferred memories
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Move every adder and comparator of 12 bits or more into a module of its own. ABC recovers area on any path
# shorter than the longest one in its module, and in the flat design that folded the Kogge-Stone carry trees back
# into chains (a registered 40-bit add and subtract took 4.2 ns, and 1.8 ns in its own module). The rename goes
# through the yosys command, because Tcl has a rename of its own.
yosys rename -enumerate -pattern wide_adder_% t:\$alu r:Y_WIDTH>=12 %i
foreach path [split [string trim [tee -q -s result.string select -list t:\$alu r:Y_WIDTH>=12 %i]] "\n"] {
  setattr -set submod "\"[lindex [split $path /] end]\"" $path
}
# Name every internal wire first: submod names the unnamed signals at a new module's ports n1, n2, ... in an
# order that varies from run to run, and the names decide the order in which placement reads the nets.
autoname
submod

# fine synthesis, with the adders mapped to Kogge-Stone carry trees
synth -top $::env(DESIGN_NAME) -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# generic mapping of the logic around the adders
select $::env(DESIGN_NAME)
abc
select -clear
opt -fast
chformal -remove
delete t:\$print
opt -purge

# name flops after their registers
splitnets
renames -wire t:*DFF*

# map latches
techmap -map $::env(LATCH_MAP_FILE)

# insert clock gates
clockgate -pos sg13g2_lgcp_1 GATE:CLK:GCLK -min_net_size 4

# map flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# map logic, each adder alone
log_cmd abc {*}$abc_args
flatten
splitnets
opt_clean -purge

# tie cells
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# netlist
write_verilog -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
