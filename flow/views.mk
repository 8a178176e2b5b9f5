# HAND-OFF VIEWS
# Every view is written from the final database. FINAL names that database and its side files without the
# extension, so that the views of a kept database can be written elsewhere (FINAL=... VIEWS=... VIEWS_REPORTS=...).
FINAL ?= $(FLOW)/final
VIEWS_REPORTS ?= $(FLOW)/reports/views
VIEWS_LOGS ?= $(FLOW)/logs
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ss_early.lib $(DESIGN)_ff.lib $(DESIGN)_ff_early.lib
COMMITTED_DIR ?= views
VIEW_FILES := $(COMMITTED_VIEWS) $(DESIGN)_shift_ss.lib $(DESIGN)_shift_ss_early.lib $(DESIGN)_shift_ff.lib \
  $(DESIGN)_shift_ff_early.lib $(DESIGN).v $(DESIGN).spef \
  $(DESIGN).gds func_ss.sdc func_ff.sdc shift_ss.sdc shift_ff.sdc

views_logged = mkdir -p $(VIEWS_LOGS) && $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -n 40 $(VIEWS_LOGS)/$(2).log; exit 1; }
views_openroad = FINAL_DB=$(FINAL).odb VIEWS_DIR=$(VIEWS) VIEWS_REPORT_DIR=$(VIEWS_REPORTS) $(OPENROAD) flow/scripts/views.tcl

.PHONY: views views-commit

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(VIEWS_REPORTS)/views.inputs: flow/scripts/views.tcl flow/scripts/timing_model.py $(SETTINGS) $(CONSTRAINTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ABSTRACT
$(VIEWS)/$(DESIGN).lef: $(VIEWS_REPORTS)/views.inputs $(FINAL).odb
	$(call views_logged,VIEW=lef $(views_openroad),views_lef)

# TIMING MODELS
# One OpenROAD session for each mode and corner characterizes the arcs with the derates on, and the writer
# puts them into a late and an early model on the pins of write_timing_model. Both corners read the single
# RC extraction of the kit. $(call views_model,library,mode,corner)
views_model = $(call views_logged,VIEW=$(2):$(3) FINAL_SPEF=$(FINAL)_$(3).spef $(views_openroad),views_$(2)_$(3)) && \
  $(call views_logged,python3 flow/scripts/timing_model.py --skeleton $(VIEWS_REPORTS)/$(1).model.lib \
    --arcs $(VIEWS_REPORTS)/$(1).arcs.tsv --late $(VIEWS)/$(1).lib --early $(VIEWS)/$(1)_early.lib,views_$(2)_$(3)_writer)

$(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ss_early.lib &: $(VIEWS_REPORTS)/views.inputs $(FINAL).odb
	$(call views_model,$(DESIGN)_ss,func,ss)

$(VIEWS)/$(DESIGN)_ff.lib $(VIEWS)/$(DESIGN)_ff_early.lib &: $(VIEWS_REPORTS)/views.inputs $(FINAL).odb
	$(call views_model,$(DESIGN)_ff,func,ff)

$(VIEWS)/$(DESIGN)_shift_ss.lib $(VIEWS)/$(DESIGN)_shift_ss_early.lib &: $(VIEWS_REPORTS)/views.inputs $(FINAL).odb
	$(call views_model,$(DESIGN)_shift_ss,shift,ss)

$(VIEWS)/$(DESIGN)_shift_ff.lib $(VIEWS)/$(DESIGN)_shift_ff_early.lib &: $(VIEWS_REPORTS)/views.inputs $(FINAL).odb
	$(call views_model,$(DESIGN)_shift_ff,shift,ff)

# NETLIST, PARASITICS AND LAYOUT
# The kit's extraction rules hold one RC corner, so the SS and FF files must be the same but for their date, and
# one is handed off.
$(VIEWS)/$(DESIGN).v: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).v $@

$(VIEWS)/$(DESIGN).spef: $(FINAL).odb
	@mkdir -p $(@D)
	@diff -q -I "^\*DATE " $(FINAL)_ss.spef $(FINAL)_ff.spef > /dev/null || { echo "$(FINAL)_ss.spef and $(FINAL)_ff.spef differ: hand off one SPEF for each RC corner"; exit 1; }
	cp $(FINAL)_ss.spef $@

$(VIEWS)/$(DESIGN).gds: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).gds $@

# CONSTRAINTS
# The hand-off copy of a mode and corner names the register that at_mean_arrival picks at that corner, so that
# it reads without the sign-off's SDC library.
$(VIEWS_REPORTS)/references_ss.txt $(VIEWS_REPORTS)/references_ff.txt: $(VIEWS_REPORTS)/references_%.txt: \
  flow/scripts/references.tcl flow/scripts/clock_report.tcl $(SETTINGS) flow/constraints/func.sdc $(FINAL).odb
	$(call views_logged,CORNER=$* FINAL_DB=$(FINAL).odb FINAL_SPEF=$(FINAL)_$*.spef REFERENCES=$@ \
	  $(OPENROAD) flow/scripts/references.tcl,views_references_$*)

$(VIEWS)/func_%.sdc: flow/constraints/func.sdc flow/scripts/handoff_sdc.py $(VIEWS_REPORTS)/references_%.txt
	@mkdir -p $(@D)
	python3 flow/scripts/handoff_sdc.py --sdc $< --reference $* $(VIEWS_REPORTS)/references_$*.txt --output $@

$(VIEWS)/shift_%.sdc: flow/constraints/shift.sdc flow/scripts/handoff_sdc.py $(VIEWS_REPORTS)/references_%.txt
	@mkdir -p $(@D)
	python3 flow/scripts/handoff_sdc.py --sdc $< --reference $* $(VIEWS_REPORTS)/references_$*.txt --output $@

# COMMITTED COPIES
# Run on the final, signed-off database only: the sign-off run compares views/ with build/views.
views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p $(COMMITTED_DIR)
	cp $^ $(COMMITTED_DIR)/
