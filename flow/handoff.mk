# GDS, scan flush and hand-off views of the routed block; included by the Makefile

HANDOFF := build/$(GRADE)/handoff
CHECKS := $(HANDOFF)/checks
VIEWS := views/$(GRADE)

.PHONY: gds scan-flush scan-flush-bad handoff handoff-check handoff-bad lef-check liberty-check views integration-figures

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

$(HANDOFF)/staurolite_tq_%.lib: $(handoff_inputs)
	$(call run_logged,handoff_$*,env HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -no_init -no_splash -exit flow/handoff.tcl)

$(HANDOFF)/staurolite_tq.lef $(HANDOFF)/staurolite_tq_func.sdc $(HANDOFF)/staurolite_tq_ss_min.lib: $(HANDOFF)/staurolite_tq_ss.lib
	@test -f $@

$(HANDOFF)/staurolite_tq_ff_min.lib: $(HANDOFF)/staurolite_tq_ff.lib
	@test -f $@

shift_handoff_inputs := $(BUILD)/final.odb flow/handoff.tcl flow/timing.tcl flow/strip_nets.tcl constraints/shift.sdc \
	$(common_scripts)

$(HANDOFF)/staurolite_tq_shift_%.lib: $(shift_handoff_inputs)
	$(call run_logged,handoff_shift_$*,env HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -no_init -no_splash -exit flow/handoff.tcl)

$(HANDOFF)/staurolite_tq_shift.sdc $(HANDOFF)/staurolite_tq_shift_ss_min.lib: $(HANDOFF)/staurolite_tq_shift_ss.lib
	@test -f $@

$(HANDOFF)/staurolite_tq_shift_ff_min.lib: $(HANDOFF)/staurolite_tq_shift_ff.lib
	@test -f $@

$(HANDOFF)/staurolite_tq.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/staurolite_tq.v: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

# ASAP7 has one set of extraction rules, so one SPEF serves the slow and the fast corner
$(HANDOFF)/staurolite_tq.spef: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.spef $@

# Scan chains traced from the final netlist
$(HANDOFF)/staurolite_tq_scan.txt: $(BUILD)/final.odb scripts/scan_description
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_description $(BUILD)/final.v --stitch $(BUILD)/scan_chains.txt \
		--summary $@ --cells $(HANDOFF)/staurolite_tq_scan_cells.txt

handoff_views := $(addprefix $(HANDOFF)/staurolite_tq,.gds .lef .v _ss.lib _ss_min.lib _ff.lib _ff_min.lib \
	_shift_ss.lib _shift_ss_min.lib _shift_ff.lib _shift_ff_min.lib .spef _func.sdc _shift.sdc _scan.txt)

handoff: $(handoff_views)

# Committed copies of the small text views, which sign-off compares with the built ones
committed_views := staurolite_tq.lef staurolite_tq_ss.lib staurolite_tq_ss_min.lib staurolite_tq_ff.lib \
	staurolite_tq_ff_min.lib staurolite_tq_shift_ss.lib staurolite_tq_shift_ss_min.lib staurolite_tq_shift_ff.lib \
	staurolite_tq_shift_ff_min.lib staurolite_tq_func.sdc staurolite_tq_shift.sdc staurolite_tq_scan.txt

views: $(addprefix $(HANDOFF)/,$(committed_views))
	@mkdir -p $(VIEWS)
	cp $^ $(VIEWS)/

# The views read back: the LEF against the database, each model against flat timing
lef-check: $(HANDOFF)/staurolite_tq.lef $(BUILD)/final.odb scripts/lef_check.tcl
	@mkdir -p $(CHECKS)
	env LEF_CHECK_FILE=$< FLOW_BUILD=$(BUILD) $(OPENROAD) -no_init -no_splash -exit scripts/lef_check.tcl \
		| grep "^lef check" | tee $(CHECKS)/lef_check.txt; \
	grep -q "^lef check: PASS" $(CHECKS)/lef_check.txt

# The functional results keep the names liberty_CORNER, which integration-figures reads
liberty-check: $(addprefix $(HANDOFF)/staurolite_tq_,ss.lib ss_min.lib ff.lib ff_min.lib shift_ss.lib shift_ss_min.lib \
		shift_ff.lib shift_ff_min.lib func.sdc shift.sdc) \
		$(BUILD)/final.odb scripts/liberty_check scripts/liberty_check.tcl
	@mkdir -p $(CHECKS)
	@failed=0; \
	for mode in func shift; do \
		for corner in ss ff; do \
			if [ $$mode = func ]; then model=staurolite_tq_$$corner; result=liberty_$$corner; \
			else model=staurolite_tq_$${mode}_$$corner; result=liberty_$${mode}_$$corner; fi; \
			$(PYTHON) scripts/liberty_check --mode $$mode --corner $$corner --lib $(HANDOFF)/$$model.lib \
				--min-lib $(HANDOFF)/$${model}_min.lib \
				--netlist $(BUILD)/final.v --spef $(BUILD)/final.spef --sdc $(HANDOFF)/staurolite_tq_$$mode.sdc \
				--work $(CHECKS)/$$result > $(CHECKS)/$$result.txt; \
			status=$$?; cat $(CHECKS)/$$result.txt; \
			[ $$status -eq 0 ] || failed=1; \
		done; \
	done; \
	[ $$failed -eq 0 ]

handoff-check: lef-check liberty-check

# Each check must fail on a bad copy of its view, built here at run time
handoff-bad: $(HANDOFF)/staurolite_tq.lef $(HANDOFF)/staurolite_tq_ss.lib $(HANDOFF)/staurolite_tq_ss_min.lib \
		$(HANDOFF)/staurolite_tq_func.sdc $(HANDOFF)/staurolite_tq_shift_ss.lib $(HANDOFF)/staurolite_tq_shift_ss_min.lib \
		$(HANDOFF)/staurolite_tq_shift.sdc \
		$(BUILD)/final.odb scripts/handoff_bad scripts/lef_check.tcl scripts/liberty_check scripts/liberty_check.tcl \
		scripts/scan_description
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/handoff_bad --handoff $(HANDOFF) --build $(BUILD) --work $(CHECKS)/bad \
		| tee $(CHECKS)/handoff_bad.txt

# Clock insertion and skew of each mode, for the integration notes
$(CHECKS)/clock_%.txt: $(BUILD)/final.odb scripts/mode_clock_report.tcl scripts/clock_report.tcl constraints/%.sdc \
		flow/timing.tcl $(common_scripts)
	@mkdir -p $(CHECKS)
	$(call run_logged,clock_$*,env CLOCK_MODE=$* CLOCK_REPORT_FILE=$@ $(OPENROAD) -no_init -no_splash -exit scripts/mode_clock_report.tcl)

# Tables of doc/integration.rst from the views, the checks and sign-off's ir check.
# Run after handoff-check and a sign-off run, and name the run, as in RUN="run r07 final database".
IR_REPORT ?= $(SIGNOFF_OUT)/report.json

integration-figures: $(handoff_views) $(CHECKS)/clock_func.txt $(CHECKS)/clock_shift.txt scripts/integration_figures
	@test -n "$(RUN)" || (echo 'integration-figures: name the run, as in RUN="run r07 final database"'; false)
	$(PYTHON) scripts/integration_figures --run "$(RUN)" --handoff $(HANDOFF) --ir-report $(IR_REPORT) --out doc/integration/$(GRADE)
