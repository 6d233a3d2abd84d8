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

# SPEED GRADES

# The functional constraints read a grade's figures from the variables of
# that grade's sign-off configuration. Every stage of the flow is timed at
# the 90 MHz grade, which this layout is signed off at. FLOW_GRADE=acq_100
# times it at 100 MHz, the tighter grade on every path.
FLOW_GRADE ?= acq
grade_vars = $(shell python3 scripts/grade_vars.py signoff/$(1).toml)
$(foreach assignment,$(call grade_vars,$(FLOW_GRADE)),$(eval export $(assignment)))

.PHONY: all kit synth floorplan pdn scan global stitch repair place spares cts hold groute droute eco final gds views views-bad check-floorplan check-clocks check-clocks-bad check-clocks-offsets-bad check-clocks-stage-bad check-floorplan-bad check-spares-bad \
        check-scan-enable check-scan-enable-bad check-sram-slew check-sram-slew-bad code-check code-check-bad threshold-study low-snr-frames scan-sim scan-sim-bad reset-sim reset-sim-bad bench mutants \
        early ci signoff timing-classes power-table power-table-bad layout-picture-bad bank-duty bank-duty-bad power-cts power-cts-bad FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS

# A stage reruns when the hash of its inputs changes, not when a file is only
# touched. The stamp file is rewritten only when the hash differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "inputs changed: $@"; fi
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

$(ACQ)/1_synth.stamp: $(RTL_FILES) flow/config.mk flow/synth_keep.tcl constraints/acq_func.sdc signoff/$(FLOW_GRADE).toml \
        $(KIT)/$(SRAM).lib FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	$(stamp)

$(ACQ)/1_synth.v: $(ACQ)/1_synth.stamp
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULT)/1_2_yosys.v
	cp $(ORFS_RESULT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/sky130hd/acq/base/synth_stat.txt $(ACQ)/synth_stat.txt

# PHYSICAL STAGES

STAGE_COMMON := flow/settings.tcl flow/common.tcl constraints/acq_func.sdc signoff/$(FLOW_GRADE).toml $(KIT)/$(SRAM).lib

floorplan: $(ACQ)/1_floorplan.odb
pdn: $(ACQ)/2_pdn.odb
scan: $(ACQ)/3_scan.odb
global: $(ACQ)/4_global.odb
stitch: $(ACQ)/4_stitched.odb
repair: $(ACQ)/5_repair.odb
place: $(ACQ)/6_placed.odb
spares: $(ACQ)/6_spares.odb
cts: $(ACQ)/7_cts.odb
hold: $(ACQ)/7_hold.odb
groute: $(ACQ)/8_groute.odb
droute: $(ACQ)/9_droute.odb
eco: $(ACQ)/10_eco_outputs.odb
final: $(ACQ)/11_final.odb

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

$(ACQ)/6_spares.stamp: $(ACQ)/6_placed.odb flow/spares.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/6_spares.odb: $(ACQ)/6_spares.stamp
	$(call openroad_stage,flow/spares.tcl)

$(ACQ)/7_cts.stamp: $(ACQ)/6_spares.odb flow/cts.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/7_cts.odb: $(ACQ)/7_cts.stamp
	$(call openroad_stage,flow/cts.tcl)

$(ACQ)/7_hold.stamp: $(ACQ)/7_cts.odb flow/hold_shift.tcl constraints/acq_shift.sdc $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/7_hold.odb: $(ACQ)/7_hold.stamp
	$(call openroad_stage,flow/hold_shift.tcl)

$(ACQ)/8_groute.stamp: $(ACQ)/7_hold.odb flow/groute.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/8_groute.odb: $(ACQ)/8_groute.stamp
	$(call openroad_stage,flow/groute.tcl)

$(ACQ)/9_droute.stamp: $(ACQ)/8_groute.odb flow/droute.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/9_droute.odb: $(ACQ)/9_droute.stamp
	$(call openroad_stage,flow/droute.tcl)

$(ACQ)/10_eco.stamp: $(ACQ)/9_droute.odb flow/eco.tcl flow/eco_step.tcl flow/route_eco.tcl flow/extract.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/10_eco.odb: $(ACQ)/10_eco.stamp
	export ECO_MODE=func; $(call openroad_stage,flow/eco.tcl)

$(ACQ)/10_eco_shift.stamp: $(ACQ)/10_eco.odb flow/eco.tcl flow/eco_step.tcl flow/route_eco.tcl flow/extract.tcl constraints/acq_shift.sdc $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/10_eco_shift.odb: $(ACQ)/10_eco_shift.stamp
	export ECO_MODE=shift; $(call openroad_stage,flow/eco.tcl)

$(ACQ)/10_eco_outputs.stamp: $(ACQ)/10_eco_shift.odb flow/eco_outputs.tcl flow/route_eco.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/10_eco_outputs.odb: $(ACQ)/10_eco_outputs.stamp
	$(call openroad_stage,flow/eco_outputs.tcl)

$(ACQ)/11_final.stamp: $(ACQ)/10_eco_outputs.odb flow/final.tcl $(STAGE_COMMON) FORCE
	$(stamp)

$(ACQ)/11_final.odb $(ACQ)/11_final.def &: $(ACQ)/11_final.stamp
	$(call openroad_stage,flow/final.tcl)

# GDS

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
STREAM_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
        $(KIT)/$(SRAM).lef
STREAM_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

GDS_STEMS := $(ACQ)/11_final
gds: $(ACQ)/11_final.gds

# The LEF paths in the .lyt are relative, and KLayout resolves them from the
# DEF's folder, so that folder is the reference. A LEF it can't find costs
# the GDS its vias with only a warning.
$(GDS_STEMS:%=%.lyt): %.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(STREAM_LEFS) $(FLOW_HOME)/util/generate_klayout_tech.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(STREAM_LEFS) --reference-dir $(@D)

$(GDS_STEMS:%=%_gds.stamp): %_gds.stamp: %.def %.lyt $(STREAM_LEFS) $(STREAM_GDS) \
        $(FLOW_HOME)/util/def2stream.py scripts/check_gds.py FORCE
	$(stamp)

# def2stream.py exits with its error count, which wraps to 0 at 256, so its
# report is searched as well as its status. GDS_ALLOW_EMPTY is cleared so
# that it excuses no empty cell. Any KLayout warning stops the rule, since a
# missing LEF or via shows up as nothing else.
$(GDS_STEMS:%=%.gds): %.gds: %_gds.stamp
	set -o pipefail; GDS_ALLOW_EMPTY= klayout -zz -rd design_name=acq -rd in_def=$*.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$*.lyt \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $*_gds.log
	@if grep -i -E '^(warning|error)|\[(warning|error)\]' $*_gds.log; then \
	    echo "gds: KLayout reported the lines above"; exit 1; fi
	klayout -zz -r scripts/check_gds.py -rd in_gds=$@ -rd in_def=$*.def -rd top=acq

# HAND-OFF VIEWS

# The views, reports and final checks judge one final database.
FINAL_DIR ?= $(ACQ)
FINAL ?= 11_final

.PHONY: views-sdc views-sdc-bad views-sdc-env-bad views-model views-model-bad

# The functional constraints and the checks on them belong to one grade
# (GRADE), whose views folder links the views that serve both grades: the
# timing models, abstract, netlist, SPEF, GDS, shift-mode constraints, offset
# table and spare inventory, all kept in the 90 MHz grade's folder.
GRADE ?= acq
GRADE_ENV = env $(call grade_vars,$(GRADE))
GRADE_SUFFIX := $(patsubst acq%,%,$(GRADE))
SHARED_VIEWS := $(FINAL_DIR)/views
VIEWS := $(SHARED_VIEWS)$(GRADE_SUFFIX)
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FUNC_SDCS := $(VIEW_CORNERS:%=$(VIEWS)/acq_func_%.sdc)
SHIFT_SDCS := $(VIEW_CORNERS:%=$(SHARED_VIEWS)/acq_shift_%.sdc)
SHARED_NAMES := acq.lef acq.v acq.gds acq_clock_offsets.csv acq_spares.csv $(notdir $(SHIFT_SDCS)) \
        $(foreach corner,$(VIEW_CORNERS),acq_$(corner).lib acq_shift_$(corner).lib acq_$(corner).spef)
VIEW_FILES := $(addprefix $(VIEWS)/,$(SHARED_NAMES)) $(FUNC_SDCS)

ifneq ($(VIEWS),$(SHARED_VIEWS))
$(addprefix $(VIEWS)/,$(SHARED_NAMES)): $(VIEWS)/%: $(SHARED_VIEWS)/%
	@mkdir -p $(@D)
	ln -sf $(abspath $<) $@
endif

# The sign-off run's parasitics of the final database. They are the hand-off
# SPEF, the models are written from them, and the hand-off constraints
# resolve the mean clock arrival on them and are compared.
HANDOFF_SPEF_DIR ?= build/signoff/acq/parasitics
HANDOFF_CHECK := python3 scripts/handoff_check.py --db $(FINAL_DIR)/$(FINAL).odb --spef-dir $(HANDOFF_SPEF_DIR)
MODEL_CHECK := python3 scripts/model_check.py --db $(FINAL_DIR)/$(FINAL).odb --spef-dir $(HANDOFF_SPEF_DIR)
MODEL_WORK ?= $(FINAL_DIR)/model_check

views: $(VIEW_FILES)
	@status=0; \
	VIEWS_DIR=$(VIEWS) VIEWS_DB=$(FINAL_DIR)/$(FINAL).odb VIEWS_SPEF_DIR=$(HANDOFF_SPEF_DIR) \
	    openroad -no_init -exit scripts/check_views.tcl || status=1; \
	$(GRADE_ENV) $(HANDOFF_CHECK) --views $(VIEWS) --work $(FINAL_DIR)/handoff_check$(GRADE_SUFFIX) || status=1; \
	$(MODEL_CHECK) --views $(VIEWS) --work $(MODEL_WORK)$(GRADE_SUFFIX) || status=1; \
	exit $$status

$(FINAL_DIR)/views.stamp: $(FINAL_DIR)/$(FINAL).odb flow/views.tcl flow/settings.tcl flow/common.tcl $(KIT)/$(SRAM).lib FORCE
	$(stamp)

$(SHARED_VIEWS)/acq.lef $(SHARED_VIEWS)/acq.v &: $(FINAL_DIR)/views.stamp
	set -o pipefail; ACQ_DIR=$(FINAL_DIR) FINAL=$(FINAL) $(OPENROAD) flow/views.tcl 2>&1 | tee $(FINAL_DIR)/views.log

# OpenSTA can't unset a driving cell (set_drive leaves it in force), so the
# models are written from a copy of each mode's constraints without them.
$(FINAL_DIR)/views_%.sdc: constraints/acq_%.sdc
	grep -v '^set_driving_cell ' $< > $@
	@if grep -n set_driving_cell $@; then echo "views: $@ keeps the driving cell above"; exit 1; fi

# The hand-off SPEF of each corner is the sign-off run's extraction, copied
# only when it differs so that the models are not written again for
# nothing. A missing SPEF stops the views, since an own extraction lacks the
# via resistances of the sign-off one and moves hold by several ps.
$(SHARED_VIEWS)/acq_%.spef: FORCE
	@test -s $(HANDOFF_SPEF_DIR)/$*.spef || \
	    { echo "views: $(HANDOFF_SPEF_DIR)/$*.spef is missing or empty, run the sign-off extraction or set HANDOFF_SPEF_DIR"; exit 1; }
	@mkdir -p $(SHARED_VIEWS)
	@cmp -s $(HANDOFF_SPEF_DIR)/$*.spef $@ || { cp $(HANDOFF_SPEF_DIR)/$*.spef $@ && echo "views: $@ from $(HANDOFF_SPEF_DIR)"; }

# One session for each mode and corner, with only that corner's libraries
# loaded, timed on that corner's hand-off SPEF.
FUNC_VIEW_STAMPS := $(VIEW_CORNERS:%=$(FINAL_DIR)/views_func_%.stamp)
SHIFT_VIEW_STAMPS := $(VIEW_CORNERS:%=$(FINAL_DIR)/views_shift_%.stamp)
$(FUNC_VIEW_STAMPS): $(FINAL_DIR)/views_func_%.stamp: $(FINAL_DIR)/$(FINAL).odb $(FINAL_DIR)/views_func.sdc $(SHARED_VIEWS)/acq_%.spef \
        flow/timing_views.tcl scripts/derate_liberty.py scripts/merge_model_checks.py constraints/acq_func.sdc flow/settings.tcl $(KIT)/$(SRAM).lib FORCE
	$(stamp)

$(SHIFT_VIEW_STAMPS): $(FINAL_DIR)/views_shift_%.stamp: $(FINAL_DIR)/$(FINAL).odb $(FINAL_DIR)/views_shift.sdc $(SHARED_VIEWS)/acq_%.spef \
        flow/timing_views.tcl scripts/derate_liberty.py scripts/merge_model_checks.py constraints/acq_shift.sdc flow/settings.tcl $(KIT)/$(SRAM).lib FORCE
	$(stamp)

# The derated session writes the checks, the nominal one the delay arcs and
# the merged model.
$(SHARED_VIEWS)/acq_%.lib: $(FINAL_DIR)/views_func_%.stamp
	set -o pipefail; VIEW_CORNER=$* VIEW_MODE=func VIEW_OCV=derated ACQ_DIR=$(FINAL_DIR) FINAL=$(FINAL) $(OPENROAD) flow/timing_views.tcl 2>&1 | \
	    tee $(FINAL_DIR)/views_func_$*_derated.log
	set -o pipefail; VIEW_CORNER=$* VIEW_MODE=func VIEW_OCV=nominal ACQ_DIR=$(FINAL_DIR) FINAL=$(FINAL) $(OPENROAD) flow/timing_views.tcl 2>&1 | \
	    tee $(FINAL_DIR)/views_func_$*.log

$(SHARED_VIEWS)/acq_shift_%.lib: $(FINAL_DIR)/views_shift_%.stamp
	set -o pipefail; VIEW_CORNER=$* VIEW_MODE=shift VIEW_OCV=derated ACQ_DIR=$(FINAL_DIR) FINAL=$(FINAL) $(OPENROAD) flow/timing_views.tcl 2>&1 | \
	    tee $(FINAL_DIR)/views_shift_$*_derated.log
	set -o pipefail; VIEW_CORNER=$* VIEW_MODE=shift VIEW_OCV=nominal ACQ_DIR=$(FINAL_DIR) FINAL=$(FINAL) $(OPENROAD) flow/timing_views.tcl 2>&1 | \
	    tee $(FINAL_DIR)/views_shift_$*.log

# The hand-off constraints of each mode and corner, with the mean clock
# arrival resolved and the grade's figures written in as numbers, so that
# they read without the sign-off installation and without its variables.
define handoff_sdc
	@mkdir -p $(@D)
	set -o pipefail; $(GRADE_ENV) HANDOFF_DB=$(FINAL_DIR)/$(FINAL).odb HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef \
	    HANDOFF_MODE=$(1) HANDOFF_GRADE=$(GRADE) HANDOFF_FILE=$@ openroad -no_init -exit scripts/handoff_sdc.tcl 2>&1 | tee $(FINAL_DIR)/handoff_$(1)$(GRADE_SUFFIX)_$*.log
endef

$(FUNC_SDCS): $(VIEWS)/acq_func_%.sdc: $(FINAL_DIR)/$(FINAL).odb $(HANDOFF_SPEF_DIR)/%.spef constraints/acq_func.sdc \
        signoff/$(GRADE).toml scripts/handoff_sdc.tcl flow/settings.tcl $(KIT)/$(SRAM).lib
	$(call handoff_sdc,func)

$(SHIFT_SDCS): $(SHARED_VIEWS)/acq_shift_%.sdc: $(FINAL_DIR)/$(FINAL).odb $(HANDOFF_SPEF_DIR)/%.spef constraints/acq_shift.sdc \
        scripts/handoff_sdc.tcl flow/settings.tcl $(KIT)/$(SRAM).lib
	$(call handoff_sdc,shift)

$(SHARED_VIEWS)/acq.gds: $(FINAL_DIR)/$(FINAL).gds
	@mkdir -p $(SHARED_VIEWS)
	cp $< $@

# Every spare cell of the final database with its group's centre.
# With a list of used spares, those cells are marked.
$(SHARED_VIEWS)/acq_spares.csv: $(FINAL_DIR)/$(FINAL).odb scripts/spare_inventory.tcl
	@mkdir -p $(SHARED_VIEWS)
	set -o pipefail; SPARES_DB=$< SPARES_FILE=$@ openroad -no_init -exit scripts/spare_inventory.tcl 2>&1 | \
	    tee $(FINAL_DIR)/spare_inventory.log

# The offset table as the clock check wrote it on the final database.
$(SHARED_VIEWS)/acq_clock_offsets.csv: FORCE
	@test -s $(FINAL_DIR)/clock_offsets.csv || \
	    { echo "views: $(FINAL_DIR)/clock_offsets.csv is missing, run make check-clocks CLOCK_STAGE=$(FINAL) first"; exit 1; }
	@head -1 $(FINAL_DIR)/clock_offsets.csv | grep -qx 'pin,reason,target_ns,achieved_ns' || \
	    { echo "views: $(FINAL_DIR)/clock_offsets.csv lacks its header"; exit 1; }
	@mkdir -p $(SHARED_VIEWS)
	@cmp -s $(FINAL_DIR)/clock_offsets.csv $@ || cp $(FINAL_DIR)/clock_offsets.csv $@

# The check must reject a set whose fast and slow models are swapped, whose
# typical shift model times the scan ports against clk_core, whose fast
# functional constraints still source the sign-off helper, and whose slow
# SPEF is the typical corner's.
views-bad: $(VIEW_FILES)
	@rm -rf $(FINAL_DIR)/views_bad; mkdir -p $(FINAL_DIR)/views_bad
	@ln -s $(abspath $(VIEW_FILES)) $(FINAL_DIR)/views_bad/
	@ln -sf $(abspath $(VIEWS)/acq_ff_n40C_1v95.lib) $(FINAL_DIR)/views_bad/acq_ss_100C_1v60.lib
	@ln -sf $(abspath $(VIEWS)/acq_ss_100C_1v60.lib) $(FINAL_DIR)/views_bad/acq_ff_n40C_1v95.lib
	@rm $(FINAL_DIR)/views_bad/acq_shift_tt_025C_1v80.lib
	@sed 's/related_pin : "scan_clk"/related_pin : "clk_core"/' $(VIEWS)/acq_shift_tt_025C_1v80.lib \
	    > $(FINAL_DIR)/views_bad/acq_shift_tt_025C_1v80.lib
	@ln -sf $(abspath constraints/acq_func.sdc) $(FINAL_DIR)/views_bad/acq_func_ff_n40C_1v95.sdc
	@ln -sf $(abspath $(VIEWS)/acq_tt_025C_1v80.spef) $(FINAL_DIR)/views_bad/acq_ss_100C_1v60.spef
	@VIEWS_DIR=$(FINAL_DIR)/views_bad VIEWS_DB=$(FINAL_DIR)/$(FINAL).odb VIEWS_SPEF_DIR=$(HANDOFF_SPEF_DIR) \
	    openroad -no_init -exit scripts/check_views.tcl > $(FINAL_DIR)/check_views_bad.log 2>&1; \
	status=$$?; cat $(FINAL_DIR)/check_views_bad.log; \
	if [ $$status -eq 0 ]; then echo "views-bad: the check passed a bad input"; exit 1; fi; \
	for expected in "ctl_report_valid .* fast .* not under the slow" "acq_shift_tt_025C_1v80.lib lacks the scan_clk arcs" \
	        "acq_func_ff_n40C_1v95.sdc refers to the sign-off helper" \
	        "acq_ss_100C_1v60.spef differs from the sign-off extraction"; do \
	    grep -q "^FAIL: $$expected" $(FINAL_DIR)/check_views_bad.log || \
	        { echo "views-bad: no failure for $$expected"; exit 1; }; \
	done; \
	echo "views-bad: rejected as expected"

# The comparison of the hand-off constraints with the committed ones at every
# corner, both modes, alone.
views-sdc: $(FUNC_SDCS) $(addprefix $(VIEWS)/,$(notdir $(SHIFT_SDCS)))
	$(GRADE_ENV) $(HANDOFF_CHECK) --views $(VIEWS) --work $(FINAL_DIR)/handoff_check$(GRADE_SUFFIX)

# The comparison must reject functional constraints for ss whose late
# clk_core arrival is 3 ps after the database's.
views-sdc-bad: tests/cases/handoff_func_ss_100C_1v60_late.sdc
	@rm -rf $(FINAL_DIR)/handoff_bad; mkdir -p $(FINAL_DIR)/handoff_bad/views
	@cp $< $(FINAL_DIR)/handoff_bad/views/acq_func_ss_100C_1v60.sdc
	@$(GRADE_ENV) $(HANDOFF_CHECK) --views $(FINAL_DIR)/handoff_bad/views --work $(FINAL_DIR)/handoff_bad --modes func --corners ss_100C_1v60 \
	    > $(FINAL_DIR)/handoff_bad/check.log 2>&1; \
	status=$$?; cat $(FINAL_DIR)/handoff_bad/check.log; \
	if [ $$status -eq 0 ]; then echo "views-sdc-bad: the check passed a bad input"; exit 1; fi; \
	grep -q "^FAIL: func ss_100C_1v60: setup slack through " $(FINAL_DIR)/handoff_bad/check.log || \
	    { echo "views-sdc-bad: the check failed for another reason"; exit 1; }; \
	echo "views-sdc-bad: rejected as expected"

# The comparison must reject functional constraints for ss that still read
# the grade's figures from the environment, and the hand-off session must
# stop on the first of them.
views-sdc-env-bad: tests/cases/handoff_func_ss_100C_1v60_env.sdc
	@rm -rf $(FINAL_DIR)/handoff_env_bad; mkdir -p $(FINAL_DIR)/handoff_env_bad/views
	@cp $< $(FINAL_DIR)/handoff_env_bad/views/acq_func_ss_100C_1v60.sdc
	@$(GRADE_ENV) $(HANDOFF_CHECK) --views $(FINAL_DIR)/handoff_env_bad/views --work $(FINAL_DIR)/handoff_env_bad \
	    --modes func --corners ss_100C_1v60 > $(FINAL_DIR)/handoff_env_bad/check.log 2>&1; \
	status=$$?; cat $(FINAL_DIR)/handoff_env_bad/check.log; \
	if [ $$status -eq 0 ]; then echo "views-sdc-env-bad: the check passed a bad input"; exit 1; fi; \
	for expected in "reads the environment (::env) at lines" \
	        "hand-off constraints: .* no report (.*can't read \"::env(CORE_PERIOD_NS)\": no such variable)"; do \
	    grep -q "^FAIL: func ss_100C_1v60: .*$$expected" $(FINAL_DIR)/handoff_env_bad/check.log || \
	        { echo "views-sdc-env-bad: no failure for $$expected"; exit 1; }; \
	done; \
	echo "views-sdc-env-bad: rejected as expected"

# The timing models against flat timing of the final database, both modes at
# every corner, alone.
MODEL_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/acq_$(corner).lib $(VIEWS)/acq_shift_$(corner).lib) \
        $(FUNC_SDCS) $(addprefix $(VIEWS)/,$(notdir $(SHIFT_SDCS)))
views-model: $(MODEL_FILES)
	$(MODEL_CHECK) --views $(VIEWS) --work $(MODEL_WORK)$(GRADE_SUFFIX)

# The comparison must reject the fast functional model read as the slow one,
# whose clock-to-output takes more than 1 ns off the hold slack at the front
# end's outputs.
views-model-bad: $(MODEL_FILES)
	@rm -rf $(MODEL_WORK)_bad; mkdir -p $(MODEL_WORK)_bad/views
	@ln -s $(abspath $(MODEL_FILES)) $(MODEL_WORK)_bad/views/
	@ln -sf $(abspath $(VIEWS)/acq_ff_n40C_1v95.lib) $(MODEL_WORK)_bad/views/acq_ss_100C_1v60.lib
	@$(MODEL_CHECK) --views $(MODEL_WORK)_bad/views --work $(MODEL_WORK)_bad --modes func \
	    --corners ss_100C_1v60 > $(MODEL_WORK)_bad/check.log 2>&1; \
	status=$$?; cat $(MODEL_WORK)_bad/check.log; \
	if [ $$status -eq 0 ]; then echo "views-model-bad: the check passed a bad input"; exit 1; fi; \
	grep -q "^FAIL: func ss_100C_1v60: hold slack at fe_corr_[^ ]* [-0-9.]* ns with the model, [-0-9.]* ns flat, -[1-9]" \
	    $(MODEL_WORK)_bad/check.log || \
	    { echo "views-model-bad: the check failed for another reason"; exit 1; }; \
	echo "views-model-bad: rejected as expected"

# HAND-OFF REPORTS

.PHONY: reports reports-bad

REPORTS := $(FINAL_DIR)/reports$(GRADE_SUFFIX)
REPORT_SIGNOFF ?= build/signoff/$(GRADE)
REPORT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Worst paths and port paths of both modes at each corner, from the final
# database and the sign-off run's SPEF, the clk_core insertion at each
# corner, and the outline and pin table. Every mode and corner has a session
# of its own, with only that corner's Liberty loaded. Each step runs even
# after another failed.
reports: $(FINAL_DIR)/$(FINAL).odb
	@mkdir -p $(REPORTS); status=0; \
	echo "$< with $(REPORT_SIGNOFF)/parasitics" > $(REPORTS)/summary.txt; \
	for mode in func shift; do for corner in $(REPORT_CORNERS); do \
	    $(GRADE_ENV) REPORTS_DB=$< REPORTS_SIGNOFF=$(REPORT_SIGNOFF) REPORTS_DIR=$(REPORTS) REPORTS_MODE=$$mode \
	        REPORTS_CORNER=$$corner openroad -no_init -exit scripts/handoff_reports.tcl \
	        > $(REPORTS)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(FAIL|handoff_reports):' $(REPORTS)/$${mode}_$$corner.log; \
	    cat $(REPORTS)/$$mode/$$corner/summary.txt >> $(REPORTS)/summary.txt || status=1; \
	done; done; \
	for corner in $(REPORT_CORNERS); do \
	    CLOCK_DB=$< CLOCK_CORNER=$$corner CLOCK_SPEF=$(REPORT_SIGNOFF)/parasitics/$$corner.spef \
	        CLOCK_OFFSET_TABLE=$(REPORTS)/clock_offsets_$$corner.csv CLOCK_GATE_TABLE=$(REPORTS)/clock_gates_$$corner.csv openroad -no_init -exit scripts/check_clocks.tcl > $(REPORTS)/clocks_$$corner.log 2>&1 || status=1; \
	    grep -E '^(FAIL|ok|corner|clk_core|insertion|check_clocks)' $(REPORTS)/clocks_$$corner.log; \
	done; \
	PINS_DB=$< PINS_FILE=$(REPORTS)/pins.rst openroad -no_init -exit scripts/pin_table.tcl \
	    > $(REPORTS)/pins.log 2>&1 || status=1; \
	grep '^FAIL' $(REPORTS)/pins.log; \
	cat $(REPORTS)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "reports: a step failed, see above"; fi; \
	exit $$status

# The reports must stop on a sign-off folder that lacks the slow corner's
# SPEF and holds everything else.
reports-bad: $(FINAL_DIR)/$(FINAL).odb
	@rm -rf $(REPORTS)_bad; mkdir -p $(REPORTS)_bad/signoff/parasitics; \
	ln -s $(abspath $(REPORT_SIGNOFF)/report.json $(REPORT_SIGNOFF)/ir $(REPORT_SIGNOFF)/timing) $(REPORTS)_bad/signoff/; \
	ln -s $(abspath $(REPORT_SIGNOFF)/parasitics/tt_025C_1v80.spef $(REPORT_SIGNOFF)/parasitics/ff_n40C_1v95.spef) \
	    $(REPORTS)_bad/signoff/parasitics/; \
	$(GRADE_ENV) REPORTS_DB=$< REPORTS_SIGNOFF=$(REPORTS)_bad/signoff REPORTS_DIR=$(REPORTS)_bad REPORTS_MODE=func \
	    REPORTS_CORNER=ss_100C_1v60 openroad -no_init -exit scripts/handoff_reports.tcl > $(REPORTS)_bad/run.log 2>&1; \
	status=$$?; grep -E '^(FAIL|handoff_reports)' $(REPORTS)_bad/run.log; \
	if [ $$status -eq 0 ]; then echo "reports-bad: the reports passed a missing SPEF"; exit 1; fi; \
	grep -q "^FAIL: SPEF .*/ss_100C_1v60.spef is missing" $(REPORTS)_bad/run.log || \
	    { echo "reports-bad: the reports failed for another reason"; exit 1; }; \
	echo "reports-bad: rejected as expected"

# FAILING PATHS BY CLASS

# Every failing setup endpoint of one grade at ss, in both modes, grouped by
# unit and by start and end kind, from a database and a sign-off run's
# extraction of it (with no SPEF, on wires estimated from placement).
CLASSES_GRADE ?= $(FLOW_GRADE)
CLASSES_STAGE ?= $(FINAL)
CLASSES_PARASITICS ?= build/signoff/$(CLASSES_GRADE)/parasitics/ss_100C_1v60.spef
CLASSES_DIR := $(FINAL_DIR)/classes_$(CLASSES_GRADE)
timing-classes: $(FINAL_DIR)/$(CLASSES_STAGE).odb
	@mkdir -p $(CLASSES_DIR); status=0; \
	for mode in func shift; do \
	    env $$(python3 scripts/grade_vars.py signoff/$(CLASSES_GRADE).toml) CLASSES_DB=$< \
	        $(if $(filter-out none,$(CLASSES_PARASITICS)),CLASSES_SPEF=$(CLASSES_PARASITICS)) CLASSES_MODE=$$mode \
	        CLASSES_FILE=$(CLASSES_DIR)/$${mode}_$(CLASSES_STAGE).csv \
	        openroad -no_init -exit -threads 4 scripts/failing_classes.tcl > $(CLASSES_DIR)/$${mode}_$(CLASSES_STAGE).log 2>&1 || status=1; \
	    grep -E '^(FAIL|failing_classes)' $(CLASSES_DIR)/$${mode}_$(CLASSES_STAGE).log; \
	done; \
	exit $$status

# CHECKS

PLACED_STAGE ?= 6_spares
export PLACEMENT_LEGALIZED ?= 1
# The spare cells are judged from their own stage on, and compared with it.
export SPARE_CELLS ?= 1
SPARES_DB := $(ACQ)/6_spares.odb
PLACED_DB_PATH ?= $(ACQ)/$(PLACED_STAGE).odb

check-floorplan: $(ACQ)/1_floorplan.odb $(PLACED_DB_PATH)
	FLOORPLAN_DB=$(ACQ)/1_floorplan.odb PLACED_DB=$(PLACED_DB_PATH) FLOW_SETTINGS=flow/settings.tcl \
	    $(if $(filter 1,$(SPARE_CELLS)),SPARES_DB=$(SPARES_DB)) \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# The check must reject a spare stage with the group nearest the core's
# centre taken out, since cells around it are then out of reach.
check-spares-bad: $(ACQ)/1_floorplan.odb $(SPARES_DB)
	@SPARES_DB=$(SPARES_DB) SPARES_BAD_DB=$(ACQ)/spares_bad.odb openroad -no_init -exit tests/cases/spares_drop_group.tcl \
	    > $(ACQ)/check_spares_bad.log 2>&1 || { cat $(ACQ)/check_spares_bad.log; exit 1; }
	@FLOORPLAN_DB=$(ACQ)/1_floorplan.odb PLACED_DB=$(ACQ)/spares_bad.odb FLOW_SETTINGS=flow/settings.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl >> $(ACQ)/check_spares_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_floorplan|spares_drop_group)' $(ACQ)/check_spares_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-spares-bad: the check passed a bad input"; exit 1; fi; \
	grep -q "^FAIL: [0-9]* logic cells lie beyond 150 um of every spare group" $(ACQ)/check_spares_bad.log || \
	    { echo "check-spares-bad: the check failed for another reason"; exit 1; }; \
	echo "check-spares-bad: rejected as expected"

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
# judge as the specification states them. A routed stage is judged on the
# slow corner's SPEF from the sign-off run.
CLOCK_STAGE ?= 7_cts
# The offset table with its achieved arrivals goes to $(ACQ)/clock_offsets.csv.
CLOCK_OFFSETS ?= constraints/clock_offsets.csv
CLOCK_DIR ?= $(ACQ)
# The limits hold at ss, the clock slew limit at tt (CLOCK_CORNER, with that
# corner's SPEF). The gate table goes to clock_gates_CORNER.csv.
CLOCK_CORNER ?= ss_100C_1v60
check-clocks: $(CLOCK_DIR)/$(CLOCK_STAGE).odb
	CLOCK_DB=$< CLOCK_CORNER=$(CLOCK_CORNER) $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) CLOCK_OFFSETS=$(CLOCK_OFFSETS) \
	    CLOCK_OFFSET_TABLE=$(CLOCK_DIR)/clock_offsets$(if $(filter-out ss_100C_1v60,$(CLOCK_CORNER)),_$(CLOCK_CORNER)).csv \
	    CLOCK_GATE_TABLE=$(CLOCK_DIR)/clock_gates_$(CLOCK_CORNER).csv openroad -no_init -exit scripts/check_clocks.tcl

# The placed database has no tree, so its clock mux drives every flop.
check-clocks-bad: $(ACQ)/6_placed.odb
	@CLOCK_DB=$< openroad -no_init -exit scripts/check_clocks.tcl > $(ACQ)/check_clocks_bad.log 2>&1; \
	status=$$?; grep -v '^\[' $(ACQ)/check_clocks_bad.log | tail -8; \
	if [ $$status -eq 0 ]; then echo "check-clocks-bad: the check passed a database without a tree"; exit 1; fi; \
	grep -q "^FAIL: insertion delay" $(ACQ)/check_clocks_bad.log || \
	    { echo "check-clocks-bad: the check failed for another reason"; exit 1; }; \
	echo "check-clocks-bad: rejected as expected"

# An offset table whose target no pin of the tree meets must be rejected.
check-clocks-offsets-bad: $(ACQ)/$(CLOCK_STAGE).odb
	@CLOCK_DB=$< $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) CLOCK_OFFSETS=tests/cases/clock_offsets_late.csv \
	    CLOCK_OFFSET_TABLE=$(ACQ)/clock_offsets_bad.csv openroad -no_init -exit scripts/check_clocks.tcl \
	    > $(ACQ)/check_clocks_offsets_bad.log 2>&1; \
	status=$$?; grep -v '^\[' $(ACQ)/check_clocks_offsets_bad.log | tail -8; \
	if [ $$status -eq 0 ]; then echo "check-clocks-offsets-bad: the check passed a missed offset"; exit 1; fi; \
	grep -q "^FAIL: scheduled offset u_capture.u_ram_0.u_macro/clk0 achieved" $(ACQ)/check_clocks_offsets_bad.log || \
	    { echo "check-clocks-offsets-bad: the check failed for another reason"; exit 1; }; \
	echo "check-clocks-offsets-bad: rejected as expected"

# A tree with one leaf buffer a stage deeper than the others must be
# rejected on the equal depth of the clk_core sinks.
check-clocks-stage-bad: $(CLOCK_DIR)/$(CLOCK_STAGE).odb
	@CLOCK_GOOD_DB=$< CLOCK_BAD_DB=$(CLOCK_DIR)/clock_stage_bad.odb openroad -no_init -exit tests/cases/clock_extra_stage.tcl \
	    > $(CLOCK_DIR)/check_clocks_stage_bad.log 2>&1 || { cat $(CLOCK_DIR)/check_clocks_stage_bad.log; exit 1; }
	@CLOCK_DB=$(CLOCK_DIR)/clock_stage_bad.odb $(if $(CLOCK_SPEF),CLOCK_SPEF=$(CLOCK_SPEF)) \
	    CLOCK_OFFSET_TABLE=$(CLOCK_DIR)/clock_offsets_stage_bad.csv CLOCK_GATE_TABLE=$(CLOCK_DIR)/clock_gates_stage_bad.csv \
	    openroad -no_init -exit scripts/check_clocks.tcl >> $(CLOCK_DIR)/check_clocks_stage_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|clock_extra_stage|clk_core sinks)' $(CLOCK_DIR)/check_clocks_stage_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-clocks-stage-bad: the check passed an extra stage"; exit 1; fi; \
	grep -q "^FAIL: clk_core sinks lie at 2 different depths" $(CLOCK_DIR)/check_clocks_stage_bad.log || \
	    { echo "check-clocks-stage-bad: the check failed for another reason"; exit 1; }; \
	echo "check-clocks-stage-bad: rejected as expected"

# SRAM ADDRESS SLEW

# The address and mask pins of every SRAM on the sign-off parasitics of the
# final database, one session for each corner.
SLEW_DB ?= $(FINAL_DIR)/$(FINAL).odb
SLEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
SLEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
check-sram-slew: $(SLEW_DB)
	@status=0; for corner in $(SLEW_CORNERS); do \
	    SLEW_DB=$< SLEW_SPEF=$(SLEW_SPEF_DIR)/$$corner.spef SLEW_CORNER=$$corner \
	        openroad -no_init -exit scripts/check_sram_slew.tcl > $(FINAL_DIR)/check_sram_slew_$$corner.log 2>&1 || status=1; \
	    grep -E '^(FAIL|check_sram_slew)' $(FINAL_DIR)/check_sram_slew_$$corner.log || status=1; \
	done; exit $$status

# A net of 0.3 pF on one address pin must be rejected.
check-sram-slew-bad: $(SLEW_DB)
	@SLEW_DB=$< SLEW_SPEF=$(SLEW_SPEF_DIR)/ss_100C_1v60.spef SLEW_CORNER=ss_100C_1v60 SLEW_CASE=tests/cases/sram_slew_heavy_net.tcl \
	    openroad -no_init -exit scripts/check_sram_slew.tcl > $(FINAL_DIR)/check_sram_slew_bad.log 2>&1; \
	status=$$?; grep -E '^(FAIL|check_sram_slew|sram_slew_heavy_net)' $(FINAL_DIR)/check_sram_slew_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-sram-slew-bad: the check passed a heavy address net"; exit 1; fi; \
	grep -q "^FAIL: .*u_macro/addr0\[0\] slew .* above 0.500 ns" $(FINAL_DIR)/check_sram_slew_bad.log || \
	    { echo "check-sram-slew-bad: the check failed for another reason"; exit 1; }; \
	echo "check-sram-slew-bad: rejected as expected"

# CODES

# The off-peak response of the specification's codes on a noise-free field,
# and the single-sequence codes, which must be rejected.
code-check:
	python3 scripts/code_check.py

# Locks of fields armed 200 samples early at the thresholds and input level
# of the integration notes (Programming), on the specification's arithmetic:
# 30,000 frames at -10 dB on the sample grid, 6,000 an eighth of a symbol
# off it, and 600 at each higher SNR.
STUDY_JOBS ?= 8

threshold-study:
	python3 scripts/threshold_study.py --frames 30000 --snr -10 --jobs $(STUDY_JOBS)
	python3 scripts/threshold_study.py --frames 6000 --snr -10 --delay 0.125 --jobs $(STUDY_JOBS) --noise-samples 0
	python3 scripts/threshold_study.py --frames 600 --snr 0 5 10 20 --jobs $(STUDY_JOBS)

# The bench's fields at -10 dB, written again and compared with the committed
# copies.
LOW_SNR_FRAMES := 302 340 546 766 771 944 1081 1360

low-snr-frames:
	@mkdir -p build/low_snr_frames
	python3 scripts/low_snr_frames.py --frames $(LOW_SNR_FRAMES) \
	    --samples build/low_snr_frames/low_snr_frames.hex --fields build/low_snr_frames/low_snr_fields.hex
	cmp build/low_snr_frames/low_snr_frames.hex tests/cases/low_snr_frames.hex
	cmp build/low_snr_frames/low_snr_fields.hex tests/cases/low_snr_fields.hex

code-check-bad:
	@mkdir -p build/code_check
	@python3 tests/cases/codes_one_sequence.py > build/code_check/codes_one_sequence.txt
	@python3 scripts/code_check.py --codes build/code_check/codes_one_sequence.txt > build/code_check/bad.log 2>&1; \
	status=$$?; tail -3 build/code_check/bad.log; \
	if [ $$status -eq 0 ]; then echo "code-check-bad: the check passed the single-sequence codes"; exit 1; fi; \
	grep -q "^FAIL: field 0: off-peak score is 9.11% of the field's own, above 3.0%" build/code_check/bad.log || \
	    { echo "code-check-bad: the check failed for another reason"; exit 1; }; \
	echo "code-check-bad: rejected as expected"

# SCAN

SCAN_STAGE ?= 6_placed
SCAN_DIR ?= $(ACQ)
SCAN_SIM := $(SCAN_DIR)/scan_sim

# The constraints hold scan_en, test_mode and scan_in constant, so repair
# leaves their nets alone and their slew is judged here.
check-scan-enable: $(SCAN_DIR)/$(SCAN_STAGE).odb
	SCAN_DB=$< openroad -no_init -exit scripts/check_scan_enable.tcl

# The globally placed database has neither the scan_en tree nor the chains.
check-scan-enable-bad: $(ACQ)/4_global.odb
	@SCAN_DB=$< openroad -no_init -exit scripts/check_scan_enable.tcl > $(ACQ)/check_scan_enable_bad.log 2>&1; \
	status=$$?; cat $(ACQ)/check_scan_enable_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-scan-enable-bad: the check passed a bad input"; exit 1; fi; \
	grep -q "^FAIL: scan_en .* worst slew" $(ACQ)/check_scan_enable_bad.log || \
	    { echo "check-scan-enable-bad: the check failed for another reason"; exit 1; }; \
	echo "check-scan-enable-bad: rejected as expected"

$(SCAN_SIM)/$(SCAN_STAGE).v: $(SCAN_DIR)/$(SCAN_STAGE).odb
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

RESET_SIM ?= $(ACQ)/reset_sim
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

# POWER TABLE

POWER_DB ?= $(FINAL_DIR)/$(FINAL).odb
POWER_TSV ?= build/signoff/$(GRADE)/power/instances.tsv
POWER_REPORT ?= $(dir $(POWER_TSV))../report.json
POWER_DIR := $(FINAL_DIR)/power$(GRADE_SUFFIX)
POWER_TABLE = POWER_DB=$(POWER_DB) POWER_REPORT=$(POWER_REPORT) openroad -python -no_init -threads 4 scripts/power_table.py

# The workload's power at tt from the sign-off run's instance table, by
# class and by unit. The rows must add up to the table and to the sign-off
# figure less the fixed power that the limits give each macro.
power-table:
	@mkdir -p $(POWER_DIR)
	set -o pipefail; POWER_TSV=$(POWER_TSV) POWER_CSV=$(POWER_DIR)/power_by_unit.csv $(POWER_TABLE) 2>&1 | \
	    tee $(POWER_DIR)/power_table.log

# The table must reject an instance table with one macro renamed.
power-table-bad:
	@mkdir -p $(POWER_DIR)/bad
	@python3 tests/cases/power_rename_row.py $(POWER_TSV) $(POWER_DIR)/bad/instances.tsv \
	    u_capture.u_ram_1.u_macro u_capture.u_ram_9.u_macro
	@POWER_TSV=$(POWER_DIR)/bad/instances.tsv POWER_CSV=$(POWER_DIR)/bad/power_by_unit.csv $(POWER_TABLE) \
	    > $(POWER_DIR)/bad/power_table.log 2>&1; \
	status=$$?; grep -E '^(FAIL|power_table)' $(POWER_DIR)/bad/power_table.log; \
	if [ $$status -eq 0 ]; then echo "power-table-bad: the table passed a bad input"; exit 1; fi; \
	for name in u_capture.u_ram_1.u_macro u_capture.u_ram_9.u_macro; do \
	    grep -q "^FAIL: 1 instance in .* and not in .*, first $$name$$" $(POWER_DIR)/bad/power_table.log || \
	        { echo "power-table-bad: no failure for $$name"; exit 1; }; \
	done; \
	echo "power-table-bad: rejected as expected"

# LAYOUT PICTURE

# The picture script must fail on a DEF without macros and on a missing DEF.
layout-picture-bad: $(KIT)/$(SRAM).lef
	@mkdir -p $(ACQ)/picture_bad
	@for case in "tests/cases/layout_no_macros.def:holds 0 macros" "$(ACQ)/picture_bad/missing.def:is missing"; do \
	    def=$${case%%:*}; expected=$${case#*:}; \
	    FLOW_HOME=$(FLOW_HOME) klayout -zz -r scripts/layout_picture.py -rd def=$$def -rd png=$(ACQ)/picture_bad/acq.png \
	        > $(ACQ)/picture_bad/run.log 2>&1; \
	    status=$$?; cat $(ACQ)/picture_bad/run.log; \
	    if [ $$status -eq 0 ]; then echo "layout-picture-bad: the script passed $$def"; exit 1; fi; \
	    grep -q "^layout_picture: FAIL: $$def $$expected" $(ACQ)/picture_bad/run.log || \
	        { echo "layout-picture-bad: $$def failed for another reason"; exit 1; }; \
	done; \
	echo "layout-picture-bad: rejected as expected"

# POWER

WORKLOAD_DIR := $(ACQ)/power
WORKLOAD_SIM := scripts/workload_sim.py scripts/workload_sim.cpp scripts/workload_sim_flops.v design.json \
        $(shell jq -r '.bench.files[]' design.json) tb/models/$(SRAM).v

# Toggles and time at 1 of every net of the synthesized netlist over the
# bench's workload test, zero-delay.
$(WORKLOAD_DIR)/synth_activity.txt: $(ACQ)/1_synth.v $(WORKLOAD_SIM)
	python3 scripts/workload_sim.py --netlist $< --out $@ --work $(WORKLOAD_DIR)/synth_sim

# Select duty of each SRAM port and load duty of each register bank on the
# workload.
bank-duty: $(WORKLOAD_DIR)/synth_activity.txt scripts/bank_duty.py
	python3 scripts/bank_duty.py --netlist $(ACQ)/1_synth.v --activity $< --out $(WORKLOAD_DIR)/bank_duty.csv

# The table must refuse an activity file that lacks the core clock net.
bank-duty-bad: $(WORKLOAD_DIR)/synth_activity.txt scripts/bank_duty.py
	@mkdir -p $(WORKLOAD_DIR)/bank_duty_bad
	@awk '$$1 == "nets" { $$2 -= 1 } $$1 != "core_clock"' $< > $(WORKLOAD_DIR)/bank_duty_bad/synth_activity.txt
	@python3 scripts/bank_duty.py --netlist $(ACQ)/1_synth.v --activity $(WORKLOAD_DIR)/bank_duty_bad/synth_activity.txt \
	    --out $(WORKLOAD_DIR)/bank_duty_bad/bank_duty.csv > $(WORKLOAD_DIR)/bank_duty_bad/bank_duty.log 2>&1; \
	status=$$?; cat $(WORKLOAD_DIR)/bank_duty_bad/bank_duty.log; \
	if [ $$status -eq 0 ]; then echo "bank-duty-bad: the table passed a bad input"; exit 1; fi; \
	grep -q "^bank-duty: FAIL, nets of .* without activity: 1, first core_clock$$" $(WORKLOAD_DIR)/bank_duty_bad/bank_duty.log || \
	    { echo "bank-duty-bad: the table failed for another reason"; exit 1; }; \
	echo "bank-duty-bad: rejected as expected"

# The workload's power on a clock-tree database at tt, on wires estimated
# from placement. No clock is defined, so every pin's activity comes from
# the workload run on the database's own netlist.
CTS_POWER_DB ?= $(ACQ)/7_cts.odb
CTS_POWER_DIR ?= $(WORKLOAD_DIR)/$(basename $(notdir $(CTS_POWER_DB)))

power-cts: $(CTS_POWER_DB) $(WORKLOAD_SIM) scripts/cts_power.py scripts/cts_power.tcl
	python3 scripts/cts_power.py --db $< --work $(CTS_POWER_DIR)

# The synthesized netlist's activity must be refused for the database, both
# by the driver, which compares netlists, and by the power session alone,
# whose pins then lack activity.
power-cts-bad: $(CTS_POWER_DB) $(WORKLOAD_DIR)/synth_activity.txt scripts/cts_power.py scripts/cts_power.tcl
	@mkdir -p $(CTS_POWER_DIR)_bad
	@python3 scripts/cts_power.py --db $< --work $(CTS_POWER_DIR)_bad --activity $(WORKLOAD_DIR)/synth_activity.txt \
	    > $(CTS_POWER_DIR)_bad/driver.log 2>&1; \
	status=$$?; cat $(CTS_POWER_DIR)_bad/driver.log; \
	if [ $$status -eq 0 ]; then echo "power-cts-bad: the driver passed a bad input"; exit 1; fi; \
	grep -q "^power-cts: FAIL, .* was recorded on another netlist than the one of " $(CTS_POWER_DIR)_bad/driver.log || \
	    { echo "power-cts-bad: the driver failed for another reason"; exit 1; }
	@CTS_POWER_DB=$< CTS_POWER_ACTIVITY=$(WORKLOAD_DIR)/synth_activity.txt CTS_POWER_REPORT=$(CTS_POWER_DIR)_bad/power.rpt \
	    openroad -no_init -no_splash -exit -threads 4 scripts/cts_power.tcl > $(CTS_POWER_DIR)_bad/session.log 2>&1; \
	status=$$?; grep '^power-cts' $(CTS_POWER_DIR)_bad/session.log; \
	if [ $$status -eq 0 ]; then echo "power-cts-bad: the session passed a bad input"; exit 1; fi; \
	grep -q "^power-cts: FAIL, only [0-9]* of [0-9]* pins (.*%) got an activity" $(CTS_POWER_DIR)_bad/session.log || \
	    { echo "power-cts-bad: the session failed for another reason"; exit 1; }; \
	echo "power-cts-bad: rejected as expected"

# SIGN-OFF

SIGNOFF := signoff run signoff/acq.toml -D build=$(ACQ)
SIGNOFF_100 := signoff run signoff/acq_100.toml -D build=$(ACQ)

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench
	$(SIGNOFF_100) --only lock,design,bench --out build/signoff/bench_100

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

# Every stage to the GDS, the whole sign-off run of each grade on it, each
# into its own folder, and the project's own checks of what the command does
# not measure, on the final database and its netlist: once for what both
# grades share, and for each grade the views with their checks, the reports
# and the power table. Each step runs even after another failed, and the
# target fails if any did.
SIGNOFF_OUT := build/signoff/acq
SIGNOFF_OUT_100 := build/signoff/acq_100

signoff: gds
	@status=0; \
	$(SIGNOFF) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF_100) --out $(SIGNOFF_OUT_100) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-clocks CLOCK_STAGE=$(FINAL) CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef || status=1; \
	$(MAKE) check-clocks CLOCK_STAGE=$(FINAL) CLOCK_CORNER=tt_025C_1v80 \
	    CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef || status=1; \
	$(MAKE) check-floorplan PLACED_STAGE=$(FINAL) || status=1; \
	$(MAKE) check-sram-slew || status=1; \
	$(MAKE) check-sram-slew-bad || status=1; \
	$(MAKE) scan-sim SCAN_STAGE=$(FINAL) || status=1; \
	$(MAKE) reset-sim NETLIST=$(SCAN_SIM)/$(FINAL).v || status=1; \
	for grade in acq acq_100; do \
	    $(MAKE) views GRADE=$$grade || status=1; \
	    $(MAKE) reports GRADE=$$grade || status=1; \
	    $(MAKE) power-table GRADE=$$grade || status=1; \
	done; \
	$(MAKE) views-sdc-env-bad || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed, see above"; fi; \
	exit $$status

# Constraints and taps of both grades on the globally placed and stitched
# database.
early: $(ACQ)/4_stitched.odb
	$(SIGNOFF) --early $(ACQ)/4_stitched.odb
	$(SIGNOFF_100) --early $(ACQ)/4_stitched.odb

# CONTINUOUS INTEGRATION

# The function checks of both grades (coverage and mutants at 90 MHz), then
# the flow through global placement and scan stitching, the early sign-off
# of both grades on that database and the floorplan check with its bad
# input.
ci:
	$(MAKE) code-check
	$(MAKE) code-check-bad
	$(MAKE) low-snr-frames
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(SIGNOFF_100) --only lock,design,bench --out build/signoff/ci_100
	$(MAKE) stitch
	$(MAKE) early
	$(MAKE) check-floorplan PLACED_STAGE=4_stitched PLACEMENT_LEGALIZED=0 SPARE_CELLS=0
	$(MAKE) check-floorplan-bad PLACED_STAGE=4_stitched PLACEMENT_LEGALIZED=0 SPARE_CELLS=0
