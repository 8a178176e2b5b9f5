# HAND-OFF VIEWS
# Every view is written from the final database. FINAL names that database and its side files without the
# extension, so that the views of a kept database can be written elsewhere (FINAL=... VIEWS=... VIEWS_REPORTS=...).
FINAL ?= $(FLOW)/final
VIEWS_REPORTS ?= $(FLOW)/reports/views
VIEWS_LOGS ?= $(FLOW)/logs
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib
COMMITTED_DIR ?= views
VIEW_FILES := $(COMMITTED_VIEWS) $(DESIGN)_shift_ss.lib $(DESIGN)_shift_ff.lib $(DESIGN).v $(DESIGN).spef \
  $(DESIGN).gds func.sdc shift.sdc

views_logged = mkdir -p $(VIEWS_LOGS) && $(1) > $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -n 40 $(VIEWS_LOGS)/$(2).log; exit 1; }
views_openroad = FINAL_DB=$(FINAL).odb VIEWS_DIR=$(VIEWS) VIEWS_REPORT_DIR=$(VIEWS_REPORTS) $(OPENROAD) flow/scripts/views.tcl

.PHONY: views views-commit

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(VIEWS_REPORTS)/views.inputs: flow/scripts/views.tcl $(SETTINGS) $(CONSTRAINTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ABSTRACT
$(VIEWS)/$(DESIGN).lef: $(VIEWS_REPORTS)/views.inputs $(FINAL).odb
	$(call views_logged,VIEW=lef $(views_openroad),views_lef)

# TIMING MODELS
# One OpenROAD session for each mode and corner. Both corners read the single RC extraction of the kit.
$(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib: $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_REPORTS)/views.inputs $(FINAL).odb
	$(call views_logged,VIEW=func:$* FINAL_SPEF=$(FINAL)_$*.spef $(views_openroad),views_func_$*)

$(VIEWS)/$(DESIGN)_shift_ss.lib $(VIEWS)/$(DESIGN)_shift_ff.lib: $(VIEWS)/$(DESIGN)_shift_%.lib: $(VIEWS_REPORTS)/views.inputs $(FINAL).odb
	$(call views_logged,VIEW=shift:$* FINAL_SPEF=$(FINAL)_$*.spef $(views_openroad),views_shift_$*)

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
$(VIEWS)/%.sdc: flow/constraints/%.sdc
	@mkdir -p $(@D)
	@grep -q "^# DRIVERS AND LOADS$$" $< || { echo "$< has no DRIVERS AND LOADS section"; exit 1; }
	{ echo "# Written by make views (flow/views.mk) from $<"; \
	  sed "/^# DRIVERS AND LOADS$$/a # These stand in for the top level's own drivers and loads, which replace them there." $<; } > $@

# COMMITTED COPIES
# Run on the final, signed-off database only: the sign-off run compares views/ with build/views.
views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p $(COMMITTED_DIR)
	cp $^ $(COMMITTED_DIR)/
