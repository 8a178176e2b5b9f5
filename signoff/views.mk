# CHECKS OF THE HAND-OFF VIEWS
# The views are read as the top level reads them, from the folder that make views wrote. These rules never
# rebuild a view: a missing file fails its check. The verdict and rejects macros come from checks.mk.
VIEW_CHECKS ?= build/view_checks
VIEW_MODES := func_ss func_ff shift_ss shift_ff
VIEW_LIBRARIES := $(foreach view,ss ff shift_ss shift_ff,$(VIEWS)/$(DESIGN)_$(view).lib $(VIEWS)/$(DESIGN)_$(view)_early.lib)
VIEW_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The late and the early model of a mode and corner: $(call view_model,func,ss) and $(call view_early_model,func,ss).
view_model = $(VIEWS)/$(DESIGN)_$(if $(filter shift,$(1)),shift_)$(2).lib
view_early_model = $(basename $(call view_model,$(1),$(2)))_early.lib

# Arc tables of the model in a wrapper and of the final netlist with its parasitics, then their comparison.
view_arcs = mkdir -p $(VIEW_CHECKS)/arcs && rm -f $(VIEW_CHECKS)/arcs/*_$(1)_$(2).tsv && \
  SIDE=database MODE=$(1) CORNER=$(2) NETLIST=$(VIEWS)/$(DESIGN).v SPEF=$(VIEWS)/$(DESIGN).spef SDC=$(VIEWS)/$(1)_$(2).sdc \
    TABLE=$(VIEW_CHECKS)/arcs/database_$(1)_$(2).tsv sta -no_init -exit signoff/scripts/view_arcs.tcl \
    > $(VIEW_CHECKS)/arcs/database_$(1)_$(2).log 2>&1 && \
  SIDE=model MODE=$(1) CORNER=$(2) MODEL=$(call view_model,$(1),$(2)) MODEL_EARLY=$(call view_early_model,$(1),$(2)) \
    SDC=$(VIEWS)/$(1)_$(2).sdc TABLE=$(VIEW_CHECKS)/arcs/model_$(1)_$(2).tsv sta -no_init -exit signoff/scripts/view_arcs.tcl \
    > $(VIEW_CHECKS)/arcs/model_$(1)_$(2).log 2>&1 && \
  python3 signoff/scripts/view_arcs.py --model $(VIEW_CHECKS)/arcs/model_$(1)_$(2).tsv \
    --database $(VIEW_CHECKS)/arcs/database_$(1)_$(2).tsv --table $(VIEW_CHECKS)/arcs/ports_$(1)_$(2).tsv \
    --label arcs_$(1)_$(2)

.PHONY: check-views check-views-lef check-views-access check-views-liberty check-views-arcs check-views-fails
.PHONY: check-views-sdc check-views-sdc-fails

check-views:
	@failed=""; \
	for check in check-views-lef check-views-access check-views-liberty check-views-arcs check-views-fails \
	  check-views-sdc check-views-sdc-fails; do \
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

# Arc table of a damaged pair of models against the database table of check-views-arcs:
# $(call view_damaged_arcs,name,mode,corner,late model,early model).
view_damaged_arcs = SIDE=model MODE=$(2) CORNER=$(3) MODEL=$(4) MODEL_EARLY=$(5) SDC=$(VIEWS)/$(2)_$(3).sdc \
  TABLE=$(VIEW_CHECKS)/damaged/$(1).tsv sta -no_init -exit signoff/scripts/view_arcs.tcl && \
  python3 signoff/scripts/view_arcs.py --model $(VIEW_CHECKS)/damaged/$(1).tsv \
  --database $(VIEW_CHECKS)/arcs/database_$(2)_$(3).tsv --table $(VIEW_CHECKS)/damaged/$(1)_ports.tsv --label damaged_$(1)

# A LEF with tile_valid on the east edge, one open over the keep-out on M7, one whose M5 openings at the pins
# are a track pitch narrower, a Liberty with a brace missing, a late model whose tile_valid setup time is 30 ps
# late, and the functional models of release 1.0, which carry no derate and one clock to output for both early
# and late. The release models come from git and their step fails without them.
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
	@for corner in ss ff; do \
	  test -f $(VIEW_CHECKS)/arcs/database_func_$$corner.tsv || \
	    { echo "FAIL arcs: no database table at $$corner, run check-views-arcs first"; exit 1; }; \
	done
	@for corner in ss ff; do \
	  git show f834787:views/$(DESIGN)_$$corner.lib > $(VIEW_CHECKS)/damaged/release_$$corner.lib || \
	    { echo "FAIL arcs: no release 1.0 model views/$(DESIGN)_$$corner.lib from commit f834787"; exit 1; }; \
	done
	@$(call rejects,$(call view_damaged_arcs,arc,func,ss,$(VIEW_CHECKS)/damaged/arc.lib,$(call view_early_model,func,ss)),$(VIEW_CHECKS)/damaged/arc.log,^  tile_valid setup rise at 5 ps: model .* pessimistic$$,arcs)
	@$(call rejects,$(call view_damaged_arcs,release_ss,func,ss,$(VIEW_CHECKS)/damaged/release_ss.lib,$(VIEW_CHECKS)/damaged/release_ss.lib),$(VIEW_CHECKS)/damaged/release_ss.log,^FAIL damaged_release_ss: .* [1-9][0-9]* optimistic,arcs)
	@$(call rejects,$(call view_damaged_arcs,release_ff,func,ff,$(VIEW_CHECKS)/damaged/release_ff.lib,$(VIEW_CHECKS)/damaged/release_ff.lib),$(VIEW_CHECKS)/damaged/release_ff.log,^FAIL damaged_release_ff: .* [1-9][0-9]* optimistic,arcs)

# HAND-OFF SDC
# Each mode and corner timed from the hand-off SDC alone in plain OpenSTA, against the sign-off's worst slacks.
SIGNOFF_REPORT ?= build/signoff/maggiore/report.json
SDC_NETLIST ?= $(VIEWS)/$(DESIGN).v
view_sdc = mkdir -p $(VIEW_CHECKS)/sdc && \
  MODE=$(1) CORNER=$(2) NETLIST=$(SDC_NETLIST) SPEF=$(VIEWS)/$(DESIGN).spef SDC=$(3) TABLE=$(VIEW_CHECKS)/sdc/$(4).tsv \
    sta -no_init -exit signoff/scripts/views_sdc.tcl > $(VIEW_CHECKS)/sdc/$(4).log 2>&1; \
  python3 signoff/scripts/views_sdc.py --report $(SIGNOFF_REPORT) --table $(VIEW_CHECKS)/sdc/$(4).tsv --mode $(1) \
    --corner $(2) --label $(4)

check-views-sdc:
	@failed=0; \
	$(foreach view,$(VIEW_MODES),$(call verdict,$(call view_sdc,$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view))),$(VIEWS)/$(view).sdc,sdc_$(view)),$(VIEW_CHECKS)/sdc_$(view).log,sdc_$(view)) || failed=1; ) \
	exit $$failed

# One mode and corner (SDC_VIEW) under its own label, for a failure demonstration on another netlist.
.PHONY: check-views-sdc-one
check-views-sdc-one:
	@$(call view_sdc,$(word 1,$(subst _, ,$(SDC_VIEW))),$(word 2,$(subst _, ,$(SDC_VIEW))),$(VIEWS)/$(SDC_VIEW).sdc,$(SDC_LABEL))

# A func SDC whose core_clk budgets count from another register than the reference, one that release 1.0.1's
# tree clocked 16 ps ahead of the mean at FF. Which slack moves depends on where that register now sits.
check-views-sdc-fails:
	@mkdir -p $(VIEW_CHECKS)/damaged
	@sed -E 's#^( *set core_reference \[get_pins \{)[^}]*\}#\1lanes[1].window_extract.p0_select[12]$$_SDFF_PP0_/CLK}#' \
	  $(VIEWS)/func_ff.sdc > $(VIEW_CHECKS)/damaged/reference.sdc
	@grep -q 'p0_select\[12\]' $(VIEW_CHECKS)/damaged/reference.sdc || { echo "FAIL sdc: no core_reference in $(VIEWS)/func_ff.sdc"; exit 1; }
	@$(call rejects,$(call view_sdc,func,ff,$(VIEW_CHECKS)/damaged/reference.sdc,sdc_damaged_reference),$(VIEW_CHECKS)/damaged/reference.log,^FAIL sdc_damaged_reference: .*(setup|hold) .* apart,sdc)
