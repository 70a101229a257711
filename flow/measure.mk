# Clock, hold-buffer, utilization and SLVT measurements of a routed database; included by the Makefile

MEASURE_ODB ?= $(FLOW_BUILD)/final.odb
MEASURE_DEF ?= $(FLOW_BUILD)/final.def
MEASURE_SPEF ?= $(FLOW_BUILD)/final.spef
MEASURE_DIR ?= $(FLOW_BUILD)/reports/measure
MEASURE_BAD := $(MEASURE_DIR)/bad

measure_session := env FLOW_BUILD=$(FLOW_BUILD) MEASURE_ODB=$(MEASURE_ODB) MEASURE_SPEF=$(MEASURE_SPEF)
measure_openroad := $(OPENROAD) -no_init -no_splash -exit

.PHONY: measure measure-bad

# Timed run with its output in one file; the tail is shown when the run fails
define measure_step
	@echo "measure: $(1), output in $(2)"
	@/usr/bin/time -f "$(1) %e s, %M kB" -a -o $(MEASURE_DIR)/times.txt $(3) > $(2) 2>&1 \
		|| (tail -20 $(2); false)
endef

measure: $(MEASURE_ODB)
	@mkdir -p $(MEASURE_DIR)
	@rm -f $(MEASURE_DIR)/times.txt
	$(call measure_step,clock_func,$(MEASURE_DIR)/clock_func.log,$(measure_session) MEASURE_SDC=constraints/func.sdc \
		MEASURE_REPORT=$(MEASURE_DIR)/clock_func.txt $(measure_openroad) scripts/clock_measure.tcl)
	$(call measure_step,clock_shift,$(MEASURE_DIR)/clock_shift.log,$(measure_session) MEASURE_SDC=constraints/shift.sdc \
		MEASURE_REPORT=$(MEASURE_DIR)/clock_shift.txt $(measure_openroad) scripts/clock_measure.tcl)
	$(call measure_step,hold_buffers,$(MEASURE_DIR)/hold_buffers.log,$(measure_session) \
		MEASURE_REPORT=$(MEASURE_DIR)/hold_buffers.txt $(measure_openroad) scripts/hold_buffers.tcl)
	$(call measure_step,utilization,$(MEASURE_DIR)/utilization.txt,$(PYTHON) scripts/utilization.py $(MEASURE_DEF))
	$(call measure_step,slvt_share,$(MEASURE_DIR)/slvt_share.txt,$(PYTHON) scripts/slvt_share.py $(MEASURE_DEF))
	@cat $(addprefix $(MEASURE_DIR)/,clock_func.txt clock_shift.txt hold_buffers.txt utilization.txt slvt_share.txt times.txt)

# Each script must stop with a nonzero exit and its own message on a bad input
define expect_failure
	@$(2) > $(MEASURE_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(MEASURE_BAD)/$(1).log; then \
		echo "measure-bad: $(1) fails, as it must: $$(grep -m 1 -o "$(3).*" $(MEASURE_BAD)/$(1).log | cut -c 1-120)"; \
	else echo "measure-bad: $(1) was not caught (exit $$status), log in $(MEASURE_BAD)/$(1).log"; false; fi
endef

# Bad inputs, made from the good ones: a SPEF cut off at 60% of its lines, a SPEF whose
# names are all another design's, a DEF whose die fills the notch, a DEF cut off inside
# its components, and a DEF with every L and R cell swapped for its SL twin
measure-bad: $(MEASURE_ODB)
	@mkdir -p $(MEASURE_BAD)
	@head -n $$(( $$(wc -l < $(MEASURE_SPEF)) * 6 / 10 )) $(MEASURE_SPEF) > $(MEASURE_BAD)/truncated.spef
	@sed -e 's/^\*DESIGN ".*"/*DESIGN "other_block"/' -e 's/^\(\*[0-9][0-9]*\) /\1 other_/' \
		$(MEASURE_SPEF) > $(MEASURE_BAD)/other_design.spef
	@awk '/^DIEAREA/ { x = 0; y = 0; \
		for (i = 1; i < NF; i++) if ($$i == "(") { if ($$(i + 1) > x) x = $$(i + 1); if ($$(i + 2) > y) y = $$(i + 2) } \
		print "DIEAREA ( 0 0 ) ( " x " " y " ) ;"; next } { print }' $(MEASURE_DEF) > $(MEASURE_BAD)/notch_filled.def
	@start=$$(grep -n -m 1 '^COMPONENTS' $(MEASURE_DEF) | cut -d: -f1); \
	end=$$(grep -n -m 1 '^END COMPONENTS' $(MEASURE_DEF) | cut -d: -f1); \
	head -n $$(( (start + end) / 2 )) $(MEASURE_DEF) > $(MEASURE_BAD)/cut_components.def
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_[LR]( |$$)/_ASAP7_75t_SL\1/' \
		$(MEASURE_DEF) > $(MEASURE_BAD)/all_slvt.def
	$(call expect_failure,clock_truncated_spef,env FLOW_BUILD=$(MEASURE_BAD) MEASURE_ODB=$(MEASURE_ODB) \
		MEASURE_SPEF=$(MEASURE_BAD)/truncated.spef MEASURE_SDC=constraints/func.sdc \
		MEASURE_REPORT=$(MEASURE_BAD)/clock_func.txt $(measure_openroad) scripts/clock_measure.tcl,can't be read\|have no parasitics)
	$(call expect_failure,hold_other_design_spef,env FLOW_BUILD=$(MEASURE_BAD) MEASURE_ODB=$(MEASURE_ODB) \
		MEASURE_SPEF=$(MEASURE_BAD)/other_design.spef MEASURE_REPORT=$(MEASURE_BAD)/hold_buffers.txt \
		$(measure_openroad) scripts/hold_buffers.tcl,does not fit)
	$(call expect_failure,utilization_notch_filled,$(PYTHON) scripts/utilization.py $(MEASURE_BAD)/notch_filled.def,not the six of the L)
	$(call expect_failure,slvt_cut_components,$(PYTHON) scripts/slvt_share.py $(MEASURE_BAD)/cut_components.def,has no end)
	$(call expect_failure,slvt_all_slvt,$(PYTHON) scripts/slvt_share.py $(MEASURE_BAD)/all_slvt.def,limit 32%: FAIL)
