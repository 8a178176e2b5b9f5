# CHECKS OF THE HAND-OFF VIEWS
# The views are read as the top level reads them, from the folder that make views wrote. These rules never
# rebuild a view: a missing file fails its check. The verdict and rejects macros come from checks.mk.
VIEW_CHECKS ?= build/view_checks
VIEW_MODES := func_ss func_ff shift_ss shift_ff
VIEW_LIBRARIES := $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib $(VIEWS)/$(DESIGN)_shift_ss.lib \
  $(VIEWS)/$(DESIGN)_shift_ff.lib
VIEW_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The model of a mode and corner: $(call view_model,func,ss).
view_model = $(VIEWS)/$(DESIGN)_$(if $(filter shift,$(1)),shift_)$(2).lib

# Arc tables of the model in a wrapper and of the final netlist with its parasitics, then their comparison.
view_arcs = mkdir -p $(VIEW_CHECKS)/arcs && rm -f $(VIEW_CHECKS)/arcs/*_$(1)_$(2).tsv && \
  SIDE=database MODE=$(1) CORNER=$(2) NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$(VIEWS)/$(DESIGN).spef SDC=$(VIEWS)/$(1).sdc \
    TABLE=$(VIEW_CHECKS)/arcs/database_$(1)_$(2).tsv sta -no_init -exit signoff/scripts/view_arcs.tcl \
    > $(VIEW_CHECKS)/arcs/database_$(1)_$(2).log 2>&1 && \
  SIDE=model MODE=$(1) CORNER=$(2) MODEL=$(call view_model,$(1),$(2)) SDC=$(VIEWS)/$(1).sdc \
    TABLE=$(VIEW_CHECKS)/arcs/model_$(1)_$(2).tsv sta -no_init -exit signoff/scripts/view_arcs.tcl \
    > $(VIEW_CHECKS)/arcs/model_$(1)_$(2).log 2>&1 && \
  python3 signoff/scripts/view_arcs.py --model $(VIEW_CHECKS)/arcs/model_$(1)_$(2).tsv \
    --database $(VIEW_CHECKS)/arcs/database_$(1)_$(2).tsv --table $(VIEW_CHECKS)/arcs/ports_$(1)_$(2).tsv \
    --label arcs_$(1)_$(2)

.PHONY: check-views check-views-lef check-views-access check-views-liberty check-views-arcs check-views-fails

check-views:
	@failed=""; \
	for check in check-views-lef check-views-access check-views-liberty check-views-arcs check-views-fails; do \
	  $(VIEW_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL view checks:$$failed"; exit 1; fi; \
	echo "PASS view checks"

check-views-lef:
	@$(call verdict,python3 signoff/scripts/view_lef.py $(VIEWS)/$(DESIGN).lef,$(VIEW_CHECKS)/lef.log,lef)

# Every signal pin routed from a test top level that holds the block on the kit's tracks.
check-views-access:
	@$(call verdict,LEF=$(VIEWS)/$(DESIGN).lef LIBERTY=$(VIEWS)/$(DESIGN)_ss.lib WORK=$(VIEW_CHECKS)/access \
	  $(OPENROAD) signoff/scripts/view_access.tcl,$(VIEW_CHECKS)/access.log,access)

check-views-liberty:
	@$(call verdict,python3 signoff/scripts/view_liberty.py $(VIEW_LIBRARIES) --work $(VIEW_CHECKS)/liberty,$(VIEW_CHECKS)/liberty.log,liberty)

check-views-arcs:
	@failed=0; \
	$(foreach view,$(VIEW_MODES),$(call verdict,$(call view_arcs,$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view)))),$(VIEW_CHECKS)/arcs_$(view).log,arcs_$(view)) || failed=1; ) \
	exit $$failed

# A LEF with tile_valid on the east edge, one open over the keep-out on M7, one whose M5 openings at the pins
# are a track pitch narrower, a Liberty with a brace missing, and a Liberty whose tile_valid setup time is 30 ps
# late, against the database table of check-views-arcs.
check-views-fails:
	@mkdir -p $(VIEW_CHECKS)/damaged
	@python3 signoff/scripts/view_damage.py pin $(VIEWS)/$(DESIGN).lef $(VIEW_CHECKS)/damaged/pin.lef
	@python3 signoff/scripts/view_damage.py keep_out $(VIEWS)/$(DESIGN).lef $(VIEW_CHECKS)/damaged/keep_out.lef
	@python3 signoff/scripts/view_damage.py narrow $(VIEWS)/$(DESIGN).lef $(VIEW_CHECKS)/damaged/narrow.lef
	@python3 signoff/scripts/view_damage.py syntax $(VIEWS)/$(DESIGN)_ss.lib $(VIEW_CHECKS)/damaged/syntax.lib
	@python3 signoff/scripts/view_damage.py arc $(VIEWS)/$(DESIGN)_ss.lib $(VIEW_CHECKS)/damaged/arc.lib
	@$(call rejects,python3 signoff/scripts/view_lef.py $(VIEW_CHECKS)/damaged/pin.lef --label damaged_pin,$(VIEW_CHECKS)/damaged/pin.log,^  tile_valid lies on the east$(comma) not on the west edge,lef)
	@$(call rejects,python3 signoff/scripts/view_lef.py $(VIEW_CHECKS)/damaged/keep_out.lef --label damaged_keep_out,$(VIEW_CHECKS)/damaged/keep_out.log,^  M7 is open over the keep-out,lef)
	@$(call rejects,LEF=$(VIEW_CHECKS)/damaged/narrow.lef LIBERTY=$(VIEWS)/$(DESIGN)_ss.lib WORK=$(VIEW_CHECKS)/damaged/access \
	  $(OPENROAD) signoff/scripts/view_access.tcl,$(VIEW_CHECKS)/damaged/access.log,^.ERROR DRT-0073.,access)
	@$(call rejects,python3 signoff/scripts/view_liberty.py $(VIEW_CHECKS)/damaged/syntax.lib --work $(VIEW_CHECKS)/damaged/liberty --label damaged_syntax,$(VIEW_CHECKS)/damaged/syntax.log,^FAIL damaged_syntax: .*(sta|yosys):,liberty)
	@test -f $(VIEW_CHECKS)/arcs/database_func_ss.tsv || { echo "FAIL arcs: no database table, run check-views-arcs first"; exit 1; }
	@$(call rejects,SIDE=model MODE=func CORNER=ss MODEL=$(VIEW_CHECKS)/damaged/arc.lib SDC=$(VIEWS)/func.sdc \
	  TABLE=$(VIEW_CHECKS)/damaged/arc.tsv sta -no_init -exit signoff/scripts/view_arcs.tcl && \
	  python3 signoff/scripts/view_arcs.py --model $(VIEW_CHECKS)/damaged/arc.tsv \
	  --database $(VIEW_CHECKS)/arcs/database_func_ss.tsv --table $(VIEW_CHECKS)/damaged/arc_ports.tsv \
	  --label damaged_arc,$(VIEW_CHECKS)/damaged/arc.log,^  tile_valid setup rise: model,arcs)
