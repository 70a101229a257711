# Staurolite-TQ build

PYTHON ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad

# Level: staurolite_tq (the two-lane block, the default) or staurolite_tq4 (the
# four-lane derivative behind the same pins). Each level has its own design description,
# sign-off configuration, build folder, and floorplan and placement scripts; the stages
# after placement are shared.
LEVELS := staurolite_tq staurolite_tq4
LEVEL ?= staurolite_tq
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is not a level; the levels are $(LEVELS))
endif

# Speed grade: 1000 (clk at 1.0 GHz, the default) or 1100 (1.1 GHz). Each grade has its
# own build folder, hand-off views and sign-off variant; flow/grades/GRADE.tcl holds its
# clk period and the knobs of its flow steps. The four-lane derivative has grade 1000 only.
GRADES := $(if $(filter staurolite_tq4,$(LEVEL)),1000,1000 1100)
GRADE ?= 1000
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not a speed grade of $(LEVEL); its grades are $(GRADES))
endif
grade_file := flow/grades/$(GRADE).tcl
CLK_PERIOD_PS := $(shell sed -n 's/^set clk_period_ps \([0-9][0-9]*\)$$/\1/p' $(grade_file))
ifeq ($(CLK_PERIOD_PS),)
$(error $(grade_file) gives no clk_period_ps)
endif
export FLOW_GRADE := $(GRADE)
export CLK_PERIOD_PS

ifeq ($(LEVEL),staurolite_tq)
# The 1.0 GHz grade keeps design.json; a faster grade has its own design description
DESIGN_JSON ?= $(if $(filter 1000,$(GRADE)),design.json,design_$(GRADE).json)
BUILD := build/$(GRADE)/flow
# Floorplan and placement scripts of the level
floorplan_script := flow/floorplan.tcl
floorplan_scripts := flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
place_script := flow/place.tcl
else
DESIGN_JSON ?= design_tq4.json
BUILD := build/$(LEVEL)/$(GRADE)/flow
# Floorplan and placement scripts of its own: outline, macros and lane seeds, and a
# global placement that starts from the seeds
floorplan_script := flow/$(LEVEL)/floorplan.tcl
floorplan_scripts := $(filter-out flow/$(LEVEL)/place.tcl flow/$(LEVEL)/cts.tcl flow/$(LEVEL)/eco_vt.tcl flow/$(LEVEL)/final.tcl,$(wildcard flow/$(LEVEL)/*.tcl)) flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl
place_script := flow/$(LEVEL)/place.tcl
# The block's tree step, with repeaters to register clock pins far from their driver
cts_script := flow/$(LEVEL)/cts.tcl
endif
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
export FLOW_BUILD := $(BUILD)

# Sign-off of this grade: the level's configuration, its variant named LEVEL-GRADE
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_VARS := -D grade=$(GRADE) -D clk_period_ps=$(CLK_PERIOD_PS) -D design=$(DESIGN_JSON)
SIGNOFF_OUT := build/signoff/$(LEVEL)-$(GRADE)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: synth floorplan place cts global_route route eco eco2 eco3 eco4 eco5 final flow-check early global-place flow-check-global path-readout path-readout-final drop-estimate unit-map model-test cases cases-check reset-x reset-x-bad signoff-quick ci signoff FORCE

# Content stamps: a stage runs again when the content of its inputs changes,
# not when a file is only touched. The stamp keeps its date while the sums match.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# Timed tool run with its own log; the log tail is shown when the tool fails
define run_logged
	@mkdir -p $(LOGS)
	@echo "$(1): log in $(LOGS)/$(1).log"
	@/usr/bin/time -f "$(1) %e s, %M kB" -a -o $(LOGS)/times.txt $(2) > $(LOGS)/$(1).log 2>&1 \
		|| (tail -40 $(LOGS)/$(1).log; false)
endef

# Synthesis
ifneq ($(wildcard $(DESIGN_JSON)),)
rtl_files := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
rtl_includes := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['inc'] or []))")
rtl_defines := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('defines') or []))")
endif
synth_scripts := flow/synth.tcl flow/platform.tcl flow/clock_gate_map.v flow/abc.script $(grade_file)

$(BUILD)/synth.files: FORCE
	@test -f $(DESIGN_JSON) || (echo "synth: $(DESIGN_JSON) is missing"; false)
	@mkdir -p $(@D)
	@printf '%s\n' $(rtl_files) $(addprefix -I,$(rtl_includes)) $(addprefix -D,$(rtl_defines)) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(BUILD)/synth.stamp: $(BUILD)/synth.files $(synth_scripts) $(rtl_files) FORCE
	$(stamp)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call run_logged,synth,env SYNTH_OUT=$(BUILD) SYNTH_FILES=$(BUILD)/synth.files $(YOSYS) -c flow/synth.tcl)
	@mkdir -p $(REPORTS)
	@cp $(BUILD)/cells_by_unit.txt $(BUILD)/stat.txt $(BUILD)/stat_by_module.txt $(REPORTS)/
	@cat $(REPORTS)/cells_by_unit.txt

synth: $(BUILD)/synth.v

# OpenROAD stages; each reads the database of the stage before it
common_scripts := flow/common.tcl flow/settings.tcl flow/platform.tcl flow/vt_swap.tcl $(grade_file)

floorplan_inputs := $(BUILD)/synth.v $(floorplan_scripts) $(common_scripts)
place_inputs := $(BUILD)/floorplan.odb $(place_script) flow/timing.tcl constraints/func.sdc $(common_scripts)
cts_inputs := $(BUILD)/place.odb $(cts_script) flow/cts.tcl flow/scan_stitch.tcl scripts/clock_report.tcl flow/timing.tcl constraints/func.sdc $(common_scripts)
global_route_inputs := $(BUILD)/cts.odb flow/global_route.tcl scripts/clock_report.tcl flow/timing.tcl constraints/func.sdc $(common_scripts)
route_inputs := $(BUILD)/global_route.odb flow/route.tcl flow/timing.tcl $(common_scripts)
eco_scripts := flow/eco.tcl flow/eco_route.tcl flow/eco_time.tcl flow/strip_nets.tcl flow/extract.tcl flow/timing.tcl constraints/func.sdc constraints/shift.sdc $(common_scripts)
eco_inputs := $(BUILD)/route.odb $(eco_scripts)
eco2_inputs := $(BUILD)/eco.odb $(eco_scripts)
eco3_inputs := $(BUILD)/eco2.odb $(eco_scripts)
eco4_inputs := $(BUILD)/eco3.odb $(eco_scripts)
final_inputs := $(BUILD)/eco4.odb flow/final.tcl scripts/clock_report.tcl flow/timing.tcl constraints/func.sdc $(common_scripts)
ifeq ($(LEVEL),staurolite_tq4)
# The derivative: a threshold-voltage ECO on round 4's routed database, read by its final stage
eco5_inputs := $(BUILD)/eco4.odb flow/$(LEVEL)/eco_vt.tcl flow/timing.tcl constraints/func.sdc $(common_scripts)
eco5_script := flow/$(LEVEL)/eco_vt.tcl
final_inputs := $(BUILD)/eco5.odb flow/$(LEVEL)/final.tcl flow/final.tcl scripts/clock_report.tcl flow/timing.tcl constraints/func.sdc $(common_scripts)
final_script := flow/$(LEVEL)/final.tcl
endif

define openroad_stage
$(BUILD)/$(1).stamp: $$($(1)_inputs) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$$(call run_logged,$(1),$(OPENROAD) -no_init -no_splash -exit $$(or $$($(1)_script),flow/$(1).tcl))

$(1): $(BUILD)/$(1).odb
endef

$(foreach stage,floorplan place cts global_route route final,$(eval $(call openroad_stage,$(stage))))
ifeq ($(LEVEL),staurolite_tq4)
$(eval $(call openroad_stage,eco5))
endif

# ECO rounds: 1 and 3 repair functional mode, 2 and 4 shift mode, all in flow/eco.tcl
define eco_round
$(BUILD)/$(1).stamp: $$($(1)_inputs) FORCE
	$$(stamp)

# A round with nothing to repair copies its input, and the copy keeps the input's date
$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$$(call run_logged,$(1),env ECO_ROUND=$(2) $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl)
	@touch $$@

$(1): $(BUILD)/$(1).odb
endef

$(eval $(call eco_round,eco,1))
$(eval $(call eco_round,eco2,2))
$(eval $(call eco_round,eco3,3))
$(eval $(call eco_round,eco4,4))

# Placement results: layout picture and the project's own floorplan checks
place: $(REPORTS)/place.png flow-check

$(REPORTS)/place.png: $(BUILD)/place.odb flow/layout_image.py
	$(PYTHON) flow/layout_image.py $(BUILD)/place.def $@

flow-check: $(BUILD)/place.odb
	$(PYTHON) scripts/utilization.py $(BUILD)/place.def | tee $(REPORTS)/utilization.txt
	$(PYTHON) scripts/slvt_share.py $(BUILD)/place.def | tee $(REPORTS)/slvt_share.txt
	$(PYTHON) scripts/floorplan_check.py --level $(LEVEL) $(BUILD)/place.def | tee $(REPORTS)/floorplan_check.txt

# Sign-off's constraint and tap checks on the placed database
early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $(BUILD)/place.odb --out $(SIGNOFF_OUT)_early

# Global placement alone, for the landing checks
global_place_inputs := $(BUILD)/floorplan.odb flow/global_place.tcl flow/timing.tcl constraints/func.sdc $(common_scripts)
$(eval $(call openroad_stage,global_place))

global-place: $(BUILD)/global_place.odb

flow-check-global: $(BUILD)/global_place.odb
	$(PYTHON) scripts/utilization.py $(BUILD)/global_place.def | tee $(REPORTS)/utilization_global.txt
	$(PYTHON) scripts/slvt_share.py $(BUILD)/global_place.def | tee $(REPORTS)/slvt_share_global.txt
	$(PYTHON) scripts/floorplan_check.py --level $(LEVEL) $(BUILD)/global_place.def | tee $(REPORTS)/floorplan_check_global.txt

# Readouts at global route: named paths with slack and skew, the static drop at a stated
# power (DROP_POWER_MW, by default the four-lane power of run r04), and the placement by unit
DROP_POWER_MW ?= 87.0

path-readout: $(BUILD)/global_route.odb
	$(call run_logged,path_readout,env READOUT_DB=$(BUILD)/global_route.odb READOUT_REPORT=$(REPORTS)/path_readout.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/path_readout.tcl)
	@cat $(REPORTS)/path_readout.txt

# The same paths on the final database with its extracted SPEF
path-readout-final: $(BUILD)/final.odb
	$(call run_logged,path_readout_final,env READOUT_DB=$(BUILD)/final.odb READOUT_SPEF=$(BUILD)/final.spef \
		READOUT_REPORT=$(REPORTS)/path_readout_final.txt $(OPENROAD) -no_init -no_splash -exit scripts/path_readout.tcl)
	@cat $(REPORTS)/path_readout_final.txt

drop-estimate: $(BUILD)/global_route.odb
	$(call run_logged,drop_estimate,env DROP_DB=$(BUILD)/global_route.odb DROP_POWER_MW=$(DROP_POWER_MW) \
		DROP_LIMITS=signoff/$(LEVEL).limits.toml DROP_REPORT=$(REPORTS)/drop_estimate.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/drop_estimate.tcl)
	@cat $(REPORTS)/drop_estimate.txt

unit-map: $(BUILD)/place.odb
	$(PYTHON) scripts/unit_map.py $(BUILD)/place.def $(REPORTS)/unit_map.png | tee $(REPORTS)/unit_map.txt

# Model, cases and bench
model-test:
	python3 model/test_tq_model.py

cases:
	python3 model/gen_cases.py

cases-check:
	python3 model/gen_cases.py --check

# Four-state reset check in Icarus, and its failure on a copy without one reset
reset-x:
	$(PYTHON) scripts/reset_x_check

reset-x-bad:
	@$(PYTHON) scripts/reset_x_check --break; status=$$?; \
	if [ $$status -eq 1 ]; then echo "reset-x-bad: the broken copy fails, as it must"; \
	else echo "reset-x-bad: the broken copy was not caught (exit $$status)"; false; fi

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --only lock,design,bench --out $(SIGNOFF_OUT)_quick

# Continuous integration: the test command of the README
ci:
	bash scripts/ci.sh

# Full sign-off from a clean checkout: every stage to GDS, the views, sign-off itself
# and the project's own checks of what sign-off does not measure.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv, and --release applies the release bars.
signoff: handoff handoff-check handoff-bad flow-check scan-flush scan-flush-bad reset-x reset-x-bad measure measure-bad
	$(PYTHON) scripts/slvt_share.py $(BUILD)/final.def | tee $(REPORTS)/slvt_share_final.txt
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j 8 $(SIGNOFF_FLAGS)

include flow/handoff.mk
include flow/measure.mk

FORCE:
