# coastline-wpa build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build/coastline
NUM_CORES ?= 8
CPUS ?= 0-$(shell expr $(NUM_CORES) - 1)
ORFS ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3

export PROJECT_DIR := $(CURDIR)
export BUILD_DIR := $(abspath $(BUILD))
export PLATFORM_DIR := $(ORFS)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export NUM_CORES
export CORE_UTILIZATION := 52
export SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v

OPENROAD = taskset -c $(CPUS) openroad -exit -no_init -threads $(NUM_CORES)
ORFS_RESULTS = $(BUILD_DIR)/orfs/results/ihp-sg13g2/coastline/base

RTL = rtl/coastline_pkg.sv $(filter-out rtl/coastline_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the functional constraints, which synthesis and global placement read; flow.sdc is an input of the later stages
SDC = flow/sdc/clocks.sdc flow/sdc/func.sdc flow/sdc/interfaces.sdc
SETUP = flow/stages/setup.tcl

.PHONY: synth floorplan global-place place ci ci-flow check-floorplan picture clean-flow FORCE cts reset-sim \
  global-route route eco reparent setup-fix final
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_5_pdn.odb
global-place: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_place.odb

# landing checks
ci:
	scripts/ci.sh

# The CI flow stops at global placement, without timing repair, and stitches the chains for the scan links'
# false paths, which the modes' constraints read. Every stage stops on its own checks, and scripts/ci.sh checks
# the floorplan and the constraints on 3_1_global.odb.
ci-flow: $(BUILD)/3_1_global.odb $(BUILD)/scan_links.sdc

$(BUILD):
	mkdir -p $@

# Each stage has a stamp that holds the hash of its inputs and of the stamp before it. A stamp is rewritten only
# when that hash changes, so a stage reruns on a change of content and never on a touched file.
define stamp
$(BUILD)/$(1).sha: $(2) FORCE | $(BUILD)
	@cat $(2) $(3) | sha256sum > $$@.new
	@echo "$(4)" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "coastline: $(1) inputs changed"; fi
endef

$(eval $(call stamp,synth,,$(RTL) flow/synth.tcl flow/config.mk $(SDC),$(ORFS)))
$(eval $(call stamp,floorplan,$(BUILD)/synth.sha,$(SETUP) flow/stages/floorplan.tcl,$(CORE_UTILIZATION)))
$(eval $(call stamp,macros,$(BUILD)/floorplan.sha,$(SETUP) flow/stages/macros.tcl,))
$(eval $(call stamp,keepout,$(BUILD)/macros.sha,$(SETUP) flow/stages/keepout.tcl,))
$(eval $(call stamp,scan,$(BUILD)/keepout.sha,$(SETUP) flow/stages/scan.tcl,))
$(eval $(call stamp,pdn,$(BUILD)/scan.sha,$(SETUP) flow/stages/pdn.tcl,))
$(eval $(call stamp,global,$(BUILD)/pdn.sha,$(SETUP) flow/stages/global_place.tcl $(SDC),))
LATE = $(SETUP) flow/stages/late.tcl flow/sdc/flow.sdc
$(eval $(call stamp,stitch,$(BUILD)/global.sha,$(SETUP) flow/stages/stitch.tcl,))
$(eval $(call stamp,place,$(BUILD)/stitch.sha,$(LATE) flow/stages/place.tcl,))

# synthesis through ORFS
$(BUILD)/1_synth.v: $(BUILD)/synth.sha
	rm -rf $(BUILD_DIR)/orfs
	$(MAKE) -C $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(BUILD_DIR)/orfs \
	  NUM_CORES=$(NUM_CORES) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# own stages
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.sha $(BUILD)/1_synth.v
	rm -f $@
	$(OPENROAD) flow/stages/floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log

$(BUILD)/2_2_macros.odb: $(BUILD)/macros.sha $(BUILD)/2_1_floorplan.odb
	rm -f $@
	$(OPENROAD) flow/stages/macros.tcl 2>&1 | tee $(BUILD)/2_2_macros.log

$(BUILD)/2_3_keepout.odb: $(BUILD)/keepout.sha $(BUILD)/2_2_macros.odb
	rm -f $@
	$(OPENROAD) flow/stages/keepout.tcl 2>&1 | tee $(BUILD)/2_3_keepout.log

$(BUILD)/2_4_scan.odb: $(BUILD)/scan.sha $(BUILD)/2_3_keepout.odb
	rm -f $@
	$(OPENROAD) flow/stages/scan.tcl 2>&1 | tee $(BUILD)/2_4_scan.log

$(BUILD)/2_5_pdn.odb: $(BUILD)/pdn.sha $(BUILD)/2_4_scan.odb
	rm -f $@
	$(OPENROAD) flow/stages/pdn.tcl 2>&1 | tee $(BUILD)/2_5_pdn.log

$(BUILD)/3_1_global.odb: $(BUILD)/global.sha $(BUILD)/2_5_pdn.odb
	rm -f $@
	$(OPENROAD) flow/stages/global_place.tcl 2>&1 | tee $(BUILD)/3_1_global.log

$(BUILD)/3_2_stitch.odb: $(BUILD)/stitch.sha $(BUILD)/3_1_global.odb
	rm -f $@
	$(OPENROAD) flow/stages/stitch.tcl 2>&1 | tee $(BUILD)/3_2_stitch.log

$(BUILD)/3_place.odb: $(BUILD)/place.sha $(BUILD)/3_2_stitch.odb
	rm -f $@
	$(OPENROAD) flow/stages/place.tcl 2>&1 | tee $(BUILD)/3_place.log

# The scan links' false paths between unrelated clocks, from the stitched chains (flow/sdc/scan_links.sdc reads
# them).
$(eval $(call stamp,links,$(BUILD)/stitch.sha,$(SETUP) flow/stages/scan_links.tcl flow/sdc/mbist.sdc $(SDC),))
$(BUILD)/scan_links.sdc: $(BUILD)/links.sha $(BUILD)/3_2_stitch.odb
	rm -f $@
	SCAN_LINKS_ODB=$(BUILD)/3_2_stitch.odb $(OPENROAD) flow/stages/scan_links.tcl 2>&1 | tee $(BUILD)/scan_links.log

check-floorplan: $(BUILD)/3_1_global.odb
	taskset -c $(CPUS) openroad -exit -no_init -python scripts/check_floorplan.py \
	  $(BUILD)/2_1_floorplan.odb $(BUILD)/3_1_global.odb

# layout picture of the best placed database
PICTURE_ODB ?= $(BUILD)/3_place.odb
picture: runs/placed.png
runs/placed.png: $(PICTURE_ODB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE=$(abspath $@) \
	  taskset -c $(CPUS) openroad -exit -no_init -threads $(NUM_CORES) flow/picture.tcl

clean-flow:
	rm -rf $(BUILD)

# Clock tree, routing and the final database
cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
reparent: $(BUILD)/5_4_clock.odb
setup-fix: $(BUILD)/5_5_setup.odb
final: $(BUILD)/6_final.odb

$(eval $(call stamp,cts,$(BUILD)/place.sha,$(LATE) flow/stages/cts.tcl flow/stages/balance.tcl flow/stages/trunk.tcl,))
$(eval $(call stamp,grt,$(BUILD)/cts.sha,$(LATE) flow/stages/global_route.tcl,))
$(eval $(call stamp,shift,$(BUILD)/grt.sha,$(LATE) flow/stages/shift_hold.tcl flow/sdc/shift.sdc,))
$(eval $(call stamp,route,$(BUILD)/shift.sha,$(SETUP) flow/stages/route.tcl,))
# The timing ECO reads the routed database and writes its own, which the final database takes.
$(eval $(call stamp,eco,$(BUILD)/route.sha $(BUILD)/scan_links.sdc,$(LATE) flow/stages/eco.sh flow/stages/eco.tcl flow/stages/routed_fixes.tcl flow/stages/extract.tcl flow/stages/special.tcl flow/sdc/mbist.sdc flow/sdc/shift.sdc flow/sdc/scan_links.sdc,))
# Late clock subtrees that the ECO's clock pass cannot move are taken up one level of the tree.
$(eval $(call stamp,reparent,$(BUILD)/eco.sha,$(LATE) flow/stages/clock_reparent.tcl flow/stages/routed_fixes.tcl flow/stages/extract.tcl flow/stages/special.tcl,))
# Setup misses that the ECO's last round leaves on slow routed nets get stronger drivers.
$(eval $(call stamp,setupfix,$(BUILD)/reparent.sha,$(LATE) flow/stages/setup_fix.tcl flow/stages/routed_fixes.tcl flow/stages/extract.tcl flow/stages/special.tcl,))
$(eval $(call stamp,final,$(BUILD)/setupfix.sha,$(SETUP) flow/stages/final.tcl flow/stages/special.tcl,))

$(BUILD)/4_cts.odb: $(BUILD)/cts.sha $(BUILD)/3_place.odb
	rm -f $@
	$(OPENROAD) flow/stages/cts.tcl 2>&1 | tee $(BUILD)/4_cts.log

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.sha $(BUILD)/4_cts.odb
	rm -f $@
	$(OPENROAD) flow/stages/global_route.tcl 2>&1 | tee $(BUILD)/5_1_grt.log

$(BUILD)/5_1_shift.odb: $(BUILD)/shift.sha $(BUILD)/5_1_grt.odb
	rm -f $@
	$(OPENROAD) flow/stages/shift_hold.tcl 2>&1 | tee $(BUILD)/5_1_shift.log

$(BUILD)/5_2_route.odb: $(BUILD)/route.sha $(BUILD)/5_1_shift.odb
	rm -f $@
	$(OPENROAD) flow/stages/route.tcl 2>&1 | tee $(BUILD)/5_2_route.log

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.sha $(BUILD)/5_2_route.odb
	rm -f $@
	CPUS=$(CPUS) flow/stages/eco.sh 2>&1 | tee $(BUILD)/eco.log

$(BUILD)/5_4_clock.odb: $(BUILD)/reparent.sha $(BUILD)/5_3_eco.odb
	rm -f $@
	$(OPENROAD) flow/stages/clock_reparent.tcl 2>&1 | tee $(BUILD)/5_4_clock.log

$(BUILD)/5_5_setup.odb: $(BUILD)/setupfix.sha $(BUILD)/5_4_clock.odb
	rm -f $@
	$(OPENROAD) flow/stages/setup_fix.tcl 2>&1 | tee $(BUILD)/5_5_setup.log

$(BUILD)/6_final.odb: $(BUILD)/final.sha $(BUILD)/5_5_setup.odb
	rm -f $@
	$(OPENROAD) flow/stages/final.tcl 2>&1 | tee $(BUILD)/6_final.log

# Four-state reset simulation. Icarus cannot parse some packed-array selects
# of the RTL, so the RTL is first written out as plain Verilog by Yosys.
reset-sim:
	RESET_SIM_FRONTEND=yosys scripts/reset_sim.sh

# own checks of the targets that sign-off does not measure
SIGNOFF_OUT ?= build/signoff/coastline
.PHONY: check-power check-clock own-checks-selftest
check-power:
	taskset -c $(CPUS) scripts/check_power.py $(SIGNOFF_OUT) --layout $(BUILD)/6_final.odb --report $(BUILD)/power_em.rpt \
	  --pictures $(BUILD)/power
check-clock:
	taskset -c $(CPUS) scripts/check_clock.py $(BUILD)/6_final.odb --parasitics $(SIGNOFF_OUT)/parasitics
own-checks-selftest:
	taskset -c $(CPUS) scripts/own_checks_selftest.sh

# the kit's recommended rule TM2.bR on the final GDS, with the case of two wide lines that the kit's deck leaves out
.PHONY: check-drc-recommended
check-drc-recommended:
	PYTHON_EXE=$(PYTHON_EXE) PDK_ROOT=$(PDK_ROOT) taskset -c $(CPUS) scripts/check_drc_recommended.py \
	  $(BUILD)/6_final.gds --run-dir $(BUILD)/drc_recommended --threads 4

# scan shift simulation of the final netlist
.PHONY: scan-shift
scan-shift:
	taskset -c $(CPUS) scripts/scan_shift.sh $(BUILD)/6_final.v

# GDS with seal ring and fill
.PHONY: gds
gds: $(BUILD)/6_final.gds

$(eval $(call stamp,gds,$(BUILD)/final.sha,flow/stages/gds.tcl flow/stages/gds.py,$(ORFS) $(PDK_ROOT)))

$(BUILD)/6_final.gds: $(BUILD)/gds.sha $(BUILD)/6_final.odb
	rm -f $@
	ORFS=$(ORFS) PDK_ROOT=$(PDK_ROOT) taskset -c $(CPUS) $(PYTHON_EXE) -u flow/stages/gds.py \
	  --odb $(BUILD)/6_final.odb --gds $@ 2>&1 | tee $(BUILD)/6_gds.log

# whole sign-off run and own checks, from the final database and GDS
.PHONY: signoff
signoff: $(BUILD)/6_final.gds
	scripts/signoff.sh

# March C MBIST simulation of the final netlist
.PHONY: mbist-sim
mbist-sim:
	taskset -c $(CPUS) scripts/mbist_sim.sh $(BUILD)/6_final.v

# hand-off views of the final database
HANDOFF ?= $(BUILD)/handoff
.PHONY: handoff
handoff:
	BUILD=$(BUILD) HANDOFF=$(HANDOFF) CPUS=$(CPUS) NUM_CORES=$(NUM_CORES) ORFS=$(ORFS) PDK_ROOT=$(PDK_ROOT) \
	  scripts/handoff.sh

# pad table of the pinout, from the final database
PINOUT_ODB ?= $(BUILD)/6_final.odb
.PHONY: pinout
pinout:
	taskset -c $(CPUS) openroad -exit -no_init -python scripts/pinout.py $(PINOUT_ODB) --out doc/pinout_table.rst
