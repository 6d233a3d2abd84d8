SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
KIT := build/kit
ACQ ?= build/acq
export ACQ_DIR := $(ACQ)
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
ifndef RTL_FILES
RTL_FILES := $(if $(wildcard design.json),$(shell jq -r '.files[]' design.json))
endif
OPENROAD := openroad -no_init -exit -threads 8

.PHONY: all kit synth floorplan pdn scan global stitch repair place cts groute droute final gds check-floorplan check-clocks check-floorplan-bad \
        check-scan-enable check-scan-enable-bad scan-sim scan-sim-bad reset-sim reset-sim-bad bench mutants \
        early ci FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS

# A stage reruns when the hash of its inputs changes, not when a file is only
# touched. The stamp file is rewritten only when the hash differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Run an OpenROAD stage script and keep its log beside the database.
define openroad_stage
	set -o pipefail; $(OPENROAD) $(1) 2>&1 | tee $(basename $@).log
endef

# RUN-TIME VIEWS

kit: $(KIT)/$(SRAM).lib $(KIT)/$(SRAM).lef

$(KIT)/kit.stamp: flow/kit.tcl FORCE
	$(stamp)

$(KIT)/$(SRAM).lib $(KIT)/$(SRAM).lef &: $(KIT)/kit.stamp
	tclsh flow/kit.tcl $(KIT)

# SYNTHESIS

ORFS_WORK := $(abspath $(ACQ)/orfs)
ORFS_RESULT := $(ORFS_WORK)/results/sky130hd/acq/base
ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
        KIT=$(abspath $(KIT)) VERILOG_FILES="$(abspath $(RTL_FILES))" NUM_CORES=8 $(ORFS_ARGS)

synth: $(ACQ)/1_synth.v

$(ACQ)/1_synth.stamp: $(RTL_FILES) flow/config.mk constraints/acq_func.sdc $(KIT)/$(SRAM).lib FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	$(stamp)

$(ACQ)/1_synth.v: $(ACQ)/1_synth.stamp
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULT)/1_2_yosys.v
	cp $(ORFS_RESULT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/sky130hd/acq/base/synth_stat.txt $(ACQ)/synth_stat.txt

# PHYSICAL STAGES

STAGE_COMMON := flow/settings.tcl flow/common.tcl constraints/acq_func.sdc $(KIT)/$(SRAM).lib

floorplan: $(ACQ)/1_floorplan.odb
pdn: $(ACQ)/2_pdn.odb
scan: $(ACQ)/3_scan.odb
global: $(ACQ)/4_global.odb
stitch: $(ACQ)/4_stitched.odb
repair: $(ACQ)/5_repair.odb
place: $(ACQ)/6_placed.odb
cts: $(ACQ)/7_cts.odb
groute: $(ACQ)/8_groute.odb
droute: $(ACQ)/9_droute.odb
final: $(ACQ)/10_final.odb

$(ACQ)/1_floorplan.stamp: $(ACQ)/1_synth.v flow/floorplan.tcl $(STAGE_COMMON) $(KIT)/$(SRAM).lef FORCE
	$(stamp)

$(ACQ)/1_floorplan.odb: $(ACQ)/1_floorplan.stamp
	$(call openroad_stage,flow/floorplan.tcl)

$(ACQ)/2_pdn.stamp: $(ACQ)/1_floorplan.odb flow/pdn.tcl flow/settings.tcl FORCE
	$(stamp)

$(ACQ)/2_pdn.odb: $(ACQ)/2_pdn.stamp
	$(call openroad_stage,flow/pdn.tcl)

$(ACQ)/3_scan.stamp: $(ACQ)/2_pdn.odb flow/scan.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/3_scan.odb: $(ACQ)/3_scan.stamp
	$(call openroad_stage,flow/scan.tcl)

$(ACQ)/4_global.stamp: $(ACQ)/3_scan.odb flow/place.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/4_global.odb: $(ACQ)/4_global.stamp
	$(call openroad_stage,flow/place.tcl)

$(ACQ)/4_stitched.stamp: $(ACQ)/4_global.odb flow/stitch.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/4_stitched.odb: $(ACQ)/4_stitched.stamp
	$(call openroad_stage,flow/stitch.tcl)

$(ACQ)/5_repair.stamp: $(ACQ)/4_stitched.odb flow/repair.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/5_repair.odb: $(ACQ)/5_repair.stamp
	$(call openroad_stage,flow/repair.tcl)

$(ACQ)/6_placed.stamp: $(ACQ)/5_repair.odb flow/detail.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/6_placed.odb: $(ACQ)/6_placed.stamp
	$(call openroad_stage,flow/detail.tcl)

$(ACQ)/7_cts.stamp: $(ACQ)/6_placed.odb flow/cts.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/7_cts.odb: $(ACQ)/7_cts.stamp
	$(call openroad_stage,flow/cts.tcl)

$(ACQ)/8_groute.stamp: $(ACQ)/7_cts.odb flow/groute.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/8_groute.odb: $(ACQ)/8_groute.stamp
	$(call openroad_stage,flow/groute.tcl)

$(ACQ)/9_droute.stamp: $(ACQ)/8_groute.odb flow/droute.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/9_droute.odb: $(ACQ)/9_droute.stamp
	$(call openroad_stage,flow/droute.tcl)

$(ACQ)/10_final.stamp: $(ACQ)/9_droute.odb flow/final.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/10_final.odb $(ACQ)/10_final.def &: $(ACQ)/10_final.stamp
	$(call openroad_stage,flow/final.tcl)

# GDS

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
STREAM_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
        $(KIT)/$(SRAM).lef
STREAM_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

gds: $(ACQ)/10_final.gds

# The LEF paths in the .lyt are relative, and KLayout resolves them from the
# DEF's folder, so that folder is the reference. A LEF it can't find costs
# the GDS its vias with only a warning.
$(ACQ)/10_final.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(STREAM_LEFS) $(FLOW_HOME)/util/generate_klayout_tech.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(STREAM_LEFS) --reference-dir $(ACQ)

$(ACQ)/10_final_gds.stamp: $(ACQ)/10_final.def $(ACQ)/10_final.lyt $(STREAM_LEFS) $(STREAM_GDS) \
        $(FLOW_HOME)/util/def2stream.py scripts/check_gds.py FORCE
	$(stamp)

# def2stream.py exits with its error count, which wraps to 0 at 256, so its
# report is searched as well as its status. GDS_ALLOW_EMPTY is cleared so
# that it excuses no empty cell. Any KLayout warning stops the rule, since a
# missing LEF or via shows up as nothing else.
$(ACQ)/10_final.gds: $(ACQ)/10_final_gds.stamp
	set -o pipefail; GDS_ALLOW_EMPTY= klayout -zz -rd design_name=acq -rd in_def=$(ACQ)/10_final.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(ACQ)/10_final.lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ACQ)/10_final_gds.log
	@if grep -i -E '^(warning|error)|\[(warning|error)\]' $(ACQ)/10_final_gds.log; then \
	    echo "gds: KLayout reported the lines above"; exit 1; fi
	klayout -zz -r scripts/check_gds.py -rd in_gds=$@ -rd in_def=$(ACQ)/10_final.def -rd top=acq

# CHECKS

PLACED_STAGE ?= 6_placed
export PLACEMENT_LEGALIZED ?= 1

check-floorplan: $(ACQ)/1_floorplan.odb $(ACQ)/$(PLACED_STAGE).odb
	FLOORPLAN_DB=$(ACQ)/1_floorplan.odb PLACED_DB=$(ACQ)/$(PLACED_STAGE).odb FLOW_SETTINGS=flow/settings.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# The check must reject settings that route signals on met5.
check-floorplan-bad: $(ACQ)/1_floorplan.odb $(ACQ)/$(PLACED_STAGE).odb
	@FLOORPLAN_DB=$(ACQ)/1_floorplan.odb PLACED_DB=$(ACQ)/$(PLACED_STAGE).odb \
	    FLOW_SETTINGS=tests/cases/floorplan_settings_met5.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(ACQ)/check_floorplan_bad.log 2>&1; \
	status=$$?; cat $(ACQ)/check_floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad input"; exit 1; fi; \
	grep -q "FAIL: signal_layers reaches met5" $(ACQ)/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: the check failed for another reason"; exit 1; }; \
	echo "check-floorplan-bad: rejected as expected"

# Insertion delay, skew, offsets and hold buffers, which signoff does not
# judge as the specification states them.
check-clocks: $(ACQ)/7_cts.odb
	CLOCK_DB=$(ACQ)/7_cts.odb openroad -no_init -exit scripts/check_clocks.tcl

# SCAN

SCAN_STAGE ?= 6_placed
SCAN_SIM := $(ACQ)/scan_sim

# The constraints hold scan_en, test_mode and scan_in constant, so repair
# leaves their nets alone and their slew is judged here.
check-scan-enable: $(ACQ)/$(SCAN_STAGE).odb
	SCAN_DB=$< openroad -no_init -exit scripts/check_scan_enable.tcl

# The globally placed database has neither the scan_en tree nor the chains.
check-scan-enable-bad: $(ACQ)/4_global.odb
	@SCAN_DB=$< openroad -no_init -exit scripts/check_scan_enable.tcl > $(ACQ)/check_scan_enable_bad.log 2>&1; \
	status=$$?; cat $(ACQ)/check_scan_enable_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-scan-enable-bad: the check passed a bad input"; exit 1; fi; \
	grep -q "^FAIL: scan_en .* worst slew" $(ACQ)/check_scan_enable_bad.log || \
	    { echo "check-scan-enable-bad: the check failed for another reason"; exit 1; }; \
	echo "check-scan-enable-bad: rejected as expected"

$(SCAN_SIM)/$(SCAN_STAGE).v: $(ACQ)/$(SCAN_STAGE).odb
	@mkdir -p $(@D)
	set -o pipefail; NETLIST_DB=$< NETLIST_FILE=$@ openroad -no_init -exit scripts/write_netlist.tcl 2>&1 | \
	    tee $(SCAN_SIM)/$(SCAN_STAGE)_netlist.log

# Shift through all eight chains of the netlist, chain lengths as stitched.
scan-sim: $(SCAN_SIM)/$(SCAN_STAGE).v $(ACQ)/4_stitched.odb
	python3 scripts/scan_shift_test.py --netlist $< --chains $(ACQ)/4_stitched.chains --work $(SCAN_SIM)/pass

# The same test must fail on a copy with one link of chain 3 tied low, and
# in chain 3.
scan-sim-bad: $(SCAN_SIM)/$(SCAN_STAGE).v $(ACQ)/4_stitched.odb
	@python3 scripts/scan_shift_test.py --netlist $< --chains $(ACQ)/4_stitched.chains --work $(SCAN_SIM)/broken \
	    --break-chain 3 > $(SCAN_SIM)/broken.log 2>&1; \
	status=$$?; cat $(SCAN_SIM)/broken.log; \
	if [ $$status -eq 0 ]; then echo "scan-sim-bad: the test passed a broken chain"; exit 1; fi; \
	grep -q "^scan-sim: chain 3, .*: FAIL$$" $(SCAN_SIM)/broken.log || \
	    { echo "scan-sim-bad: the test failed for another reason"; exit 1; }; \
	echo "scan-sim-bad: rejected as expected"

# RESET SIMULATION

RESET_SIM := $(ACQ)/reset_sim
NETLIST ?= $(ACQ)/1_synth.v

# Four-state run of a netlist from time 0, every output known from the
# second edge after its domain's reset release.
reset-sim: $(NETLIST)
	python3 scripts/reset_sim.py --netlist $< --work $(RESET_SIM)/pass

# The same run must fail on a copy with the reset pin of the ctl_report_valid
# flop left open, and on that output first.
reset-sim-bad: $(NETLIST)
	@mkdir -p $(RESET_SIM)
	@python3 scripts/reset_sim.py --netlist $< --work $(RESET_SIM)/broken \
	    --open-reset ctl_report_valid > $(RESET_SIM)/broken.log 2>&1; \
	status=$$?; cat $(RESET_SIM)/broken.log; \
	if [ $$status -eq 0 ]; then echo "reset-sim-bad: the run passed an open reset"; exit 1; fi; \
	grep -q "^reset-sim: FAIL, .*, first ctl_report_valid at " $(RESET_SIM)/broken.log || \
	    { echo "reset-sim-bad: the run failed for another reason"; exit 1; }; \
	echo "reset-sim-bad: rejected as expected"

# SIGN-OFF

SIGNOFF := signoff run signoff/acq.toml

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

# Constraints and taps on the globally placed and stitched database.
early: $(ACQ)/4_stitched.odb
	$(SIGNOFF) --early $(ACQ)/4_stitched.odb

# CONTINUOUS INTEGRATION

# The function checks, then the flow through global placement and scan
# stitching, the early sign-off on that database and the floorplan check
# with its bad input.
ci:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) stitch
	$(MAKE) early
	$(MAKE) check-floorplan PLACED_STAGE=4_stitched PLACEMENT_LEGALIZED=0
	$(MAKE) check-floorplan-bad PLACED_STAGE=4_stitched PLACEMENT_LEGALIZED=0
