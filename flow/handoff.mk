# GDS, scan flush and hand-off views of the routed block; included by the Makefile

# The views carry the level's name. The database keeps the RTL's top, staurolite_tq, so
# another level's views are renamed as they are written. VIEW_NAME and HANDOFF can be set
# on the command line together, to try the renaming on the block's own database.
VIEW_NAME := $(LEVEL)
level_folder := $(if $(filter staurolite_tq,$(LEVEL)),,$(LEVEL)/)
HANDOFF := build/$(level_folder)$(GRADE)/handoff
CHECKS := $(HANDOFF)/checks
VIEWS := views/$(level_folder)$(GRADE)
view := $(HANDOFF)/$(VIEW_NAME)
rename_view = $(PYTHON) flow/rename_view.py $(1) $(2) $(3) --top staurolite_tq --name $(VIEW_NAME)

.PHONY: gds scan-flush scan-flush-bad handoff handoff-check handoff-bad lef-check liberty-check views integration-figures integration-figures-bad

# Layout
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	$(call run_logged,gds,$(PYTHON) flow/gds.py $(BUILD)/final.def $@)

gds: $(BUILD)/final.gds

# Every chain shifts a pattern through the final netlist
scan-flush: $(BUILD)/final.odb scripts/scan_flush
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/scan_flush $(BUILD)/final.v --work $(BUILD)/scan_flush | tee $(REPORTS)/scan_flush.txt

# The flush must fail on a copy of the netlist with one chain cut
scan-flush-bad: $(BUILD)/final.odb scripts/scan_flush
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/scan_flush $(BUILD)/final.v --work $(BUILD)/scan_flush_bad --break-chain \
		> $(REPORTS)/scan_flush_bad.txt; status=$$?; cat $(REPORTS)/scan_flush_bad.txt; \
	if [ $$status -eq 1 ] && grep -q "^chain [0-9]*: FAIL" $(REPORTS)/scan_flush_bad.txt; then \
		echo "scan-flush-bad: the cut chain fails, as it must"; \
	else echo "scan-flush-bad: the cut chain was not caught (exit $$status)"; false; fi

# Timing models, one mode and one corner a session. The slow functional session also
# writes the LEF and the functional SDC, and the slow shift session the shift SDC.
handoff_inputs := $(BUILD)/final.odb flow/handoff.tcl flow/timing.tcl constraints/func.sdc $(common_scripts)
handoff_session = env HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=$(VIEW_NAME) \
	$(OPENROAD) -no_init -no_splash -exit flow/handoff.tcl

$(view)_%.lib: $(handoff_inputs)
	$(call run_logged,handoff_$*,$(call handoff_session,$*,func))

$(view).lef $(view)_func.sdc $(view)_ss_min.lib: $(view)_ss.lib
	@test -f $@

$(view)_ff_min.lib: $(view)_ff.lib
	@test -f $@

shift_handoff_inputs := $(BUILD)/final.odb flow/handoff.tcl flow/timing.tcl flow/strip_nets.tcl constraints/shift.sdc \
	$(common_scripts)

$(view)_shift_%.lib: $(shift_handoff_inputs)
	$(call run_logged,handoff_shift_$*,$(call handoff_session,$*,shift))

$(view)_shift.sdc $(view)_shift_ss_min.lib: $(view)_shift_ss.lib
	@test -f $@

$(view)_shift_ff_min.lib: $(view)_shift_ff.lib
	@test -f $@

# Layout, netlist and parasitics under the view's name
$(view).gds: $(BUILD)/final.gds flow/rename_view.py
	@mkdir -p $(@D)
	$(call rename_view,gds,$<,$@)

$(view).v: $(BUILD)/final.odb flow/rename_view.py
	@mkdir -p $(@D)
	$(call rename_view,verilog,$(BUILD)/final.v,$@)

# ASAP7 has one set of extraction rules, so one SPEF serves the slow and the fast corner
$(view).spef: $(BUILD)/final.odb flow/rename_view.py
	@mkdir -p $(@D)
	$(call rename_view,spef,$(BUILD)/final.spef,$@)

# Scan chains traced from the hand-off netlist
$(view)_scan.txt: $(view).v scripts/scan_description
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_description $< --top $(VIEW_NAME) --stitch $(BUILD)/scan_chains.txt \
		--summary $@ --cells $(view)_scan_cells.txt

handoff_views := $(addprefix $(view),.gds .lef .v _ss.lib _ss_min.lib _ff.lib _ff_min.lib \
	_shift_ss.lib _shift_ss_min.lib _shift_ff.lib _shift_ff_min.lib .spef _func.sdc _shift.sdc _scan.txt)

handoff: $(handoff_views)

# Committed copies of the small text views, which sign-off compares with the built ones
committed_views := $(addprefix $(VIEW_NAME),.lef _ss.lib _ss_min.lib _ff.lib _ff_min.lib _shift_ss.lib \
	_shift_ss_min.lib _shift_ff.lib _shift_ff_min.lib _func.sdc _shift.sdc _scan.txt)

views: $(addprefix $(HANDOFF)/,$(committed_views))
	@mkdir -p $(VIEWS)
	cp $^ $(VIEWS)/

# The views read back: the LEF against the database, each model against flat timing
lef-check: $(view).lef $(BUILD)/final.odb scripts/lef_check.tcl
	@mkdir -p $(CHECKS)
	env LEF_CHECK_FILE=$< LEF_CHECK_MACRO=$(VIEW_NAME) FLOW_BUILD=$(BUILD) \
		$(OPENROAD) -no_init -no_splash -exit scripts/lef_check.tcl \
		| grep "^lef check" | tee $(CHECKS)/lef_check.txt; \
	grep -q "^lef check: PASS" $(CHECKS)/lef_check.txt

# The functional results keep the names liberty_CORNER, which integration-figures reads
liberty-check: $(addprefix $(view)_,ss.lib ss_min.lib ff.lib ff_min.lib shift_ss.lib shift_ss_min.lib \
		shift_ff.lib shift_ff_min.lib func.sdc shift.sdc) $(view).v $(view).spef \
		scripts/liberty_check scripts/liberty_check.tcl
	@mkdir -p $(CHECKS)
	@failed=0; \
	for mode in func shift; do \
		for corner in ss ff; do \
			if [ $$mode = func ]; then model=$(VIEW_NAME)_$$corner; result=liberty_$$corner; \
			else model=$(VIEW_NAME)_$${mode}_$$corner; result=liberty_$${mode}_$$corner; fi; \
			$(PYTHON) scripts/liberty_check --mode $$mode --corner $$corner --lib $(HANDOFF)/$$model.lib \
				--min-lib $(HANDOFF)/$${model}_min.lib --top $(VIEW_NAME) \
				--netlist $(view).v --spef $(view).spef --sdc $(view)_$$mode.sdc \
				--work $(CHECKS)/$$result > $(CHECKS)/$$result.txt; \
			status=$$?; cat $(CHECKS)/$$result.txt; \
			[ $$status -eq 0 ] || failed=1; \
		done; \
	done; \
	[ $$failed -eq 0 ]

handoff-check: lef-check liberty-check

# Each check must fail on a bad copy of its view, built here at run time
handoff-bad: $(addprefix $(view),.lef .v .spef _ss.lib _ss_min.lib _func.sdc _shift_ss.lib _shift_ss_min.lib \
		_shift.sdc) $(BUILD)/final.odb scripts/handoff_bad scripts/lef_check.tcl scripts/liberty_check \
		scripts/liberty_check.tcl scripts/scan_description
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/handoff_bad --handoff $(HANDOFF) --name $(VIEW_NAME) --build $(BUILD) --work $(CHECKS)/bad \
		| tee $(CHECKS)/handoff_bad.txt

# Clock insertion and skew of each mode, for the integration notes
$(CHECKS)/clock_%.txt: $(BUILD)/final.odb scripts/mode_clock_report.tcl scripts/clock_report.tcl constraints/%.sdc \
		flow/timing.tcl $(common_scripts)
	@mkdir -p $(CHECKS)
	$(call run_logged,clock_$*,env CLOCK_MODE=$* CLOCK_REPORT_FILE=$@ $(OPENROAD) -no_init -no_splash -exit scripts/mode_clock_report.tcl)

# Tables of doc/integration.rst from the views, the checks and sign-off's ir check.
# Run after handoff-check and a sign-off run, and name the run, as in RUN="run r07 final database".
IR_REPORT ?= $(SIGNOFF_OUT)/report.json

integration-figures: $(handoff_views) $(CHECKS)/clock_func.txt $(CHECKS)/clock_shift.txt scripts/integration_figures $(SIGNOFF_CONFIG)
	@test -n "$(RUN)" || (echo 'integration-figures: name the run, as in RUN="run r07 final database"'; false)
	$(PYTHON) scripts/integration_figures --run "$(RUN)" --handoff $(HANDOFF) --name $(VIEW_NAME) \
		--ir-report $(IR_REPORT) --config $(SIGNOFF_CONFIG) --out doc/integration/$(level_folder)$(GRADE)

# The drop bar must stop the tables: the same run against a copy of the configuration
# whose bar lies below any drop
integration-figures-bad: $(handoff_views) $(CHECKS)/clock_func.txt $(CHECKS)/clock_shift.txt scripts/integration_figures $(SIGNOFF_CONFIG)
	@mkdir -p $(CHECKS)/bad_bar
	sed '/^figure = "ir_drop_pct"$$/{n;s/^max = .*/max = 0.01/}' $(SIGNOFF_CONFIG) > $(CHECKS)/bad_bar/config.toml
	@! cmp -s $(SIGNOFF_CONFIG) $(CHECKS)/bad_bar/config.toml || (echo "integration-figures-bad: the bar was not lowered"; false)
	@set +e; $(PYTHON) scripts/integration_figures --run "bad bar" --handoff $(HANDOFF) --name $(VIEW_NAME) \
		--ir-report $(IR_REPORT) --config $(CHECKS)/bad_bar/config.toml --out $(CHECKS)/bad_bar/out \
		> $(CHECKS)/bad_bar/log.txt 2>&1; status=$$?; cat $(CHECKS)/bad_bar/log.txt; \
	if [ $$status -ne 0 ] && grep -q 'is over the bar of 0.01%' $(CHECKS)/bad_bar/log.txt; then \
		echo "integration-figures-bad: the lowered bar stops the tables, as it must"; \
	else echo "integration-figures-bad: the lowered bar was not caught (exit $$status)"; false; fi
