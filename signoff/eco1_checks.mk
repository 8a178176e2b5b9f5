# ECO 1 OWN AND VIEW CHECKS
# The base level's rules run again on the files of the ECO's root, with their logs under that root. The ECO
# has no placed database of its own, so the damaged copies of the own checks are made from its final database.
ECO1_VIEW_CHECKS ?= $(ECO1)/view_checks
ECO1_REPORT ?= build/signoff/maggiore_eco1/report.json
ECO1_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

ECO1_OWN_FILES = OWN=$(ECO1)/own_checks PLACE_DB=$(ECO1_FLOW)/final.odb FINAL_DB=$(ECO1_FLOW)/final.odb \
  FINAL_NETLIST=$(ECO1_FLOW)/final.v SCAN_NETLIST=$(ECO1_FLOW)/final.v \
  SCAN_CHAINS=$(ECO1_FLOW)/reports/scan_chains.txt XPROP_RTL=$(ECO1)/rtl \
  XPROP_NETLISTS="$(ECO1_FLOW)/synth.v $(ECO1_FLOW)/final.v"
ECO1_VIEW_FILES = VIEWS=$(ECO1_VIEWS) VIEW_CHECKS=$(ECO1_VIEW_CHECKS) SIGNOFF_REPORT=$(ECO1_REPORT)

.PHONY: eco1-own-checks eco1-check-views eco1-check-views-against-base eco1-check-views-against-base-fails

eco1-own-checks:
	@$(ECO1_MAKE) own-checks $(ECO1_OWN_FILES)

eco1-check-views:
	@failed=""; \
	$(ECO1_MAKE) check-views $(ECO1_VIEW_FILES) || failed=" check-views"; \
	for check in eco1-check-views-against-base eco1-check-views-against-base-fails; do \
	  $(ECO1_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL eco1 view checks:$$failed"; exit 1; fi; \
	echo "PASS eco1 view checks"

# MODELS AGAINST RELEASE 1.1
# Release 1.1's functional models are read from git at its release commit, so that the comparison never
# reads the ECO's own models. Its shift models were never committed and come from the base build.
ECO1_BASE_COMMIT := 1358904
ECO1_BASE_VIEWS ?= build/views
ECO1_NEW_ARC_PINS := out_data[14] out_data[62]
ECO1_MODELS = $(notdir $(VIEW_LIBRARIES))
ECO1_COMMITTED_MODELS = $(filter $(ECO1_MODELS),$(COMMITTED_VIEWS))
eco1_base_model = $(if $(filter $(1),$(ECO1_COMMITTED_MODELS)),$(ECO1_VIEW_CHECKS)/base/$(1),$(ECO1_BASE_VIEWS)/$(1))

eco1_base_models = mkdir -p $(ECO1_VIEW_CHECKS)/base && \
  for model in $(ECO1_COMMITTED_MODELS); do \
    git show $(ECO1_BASE_COMMIT):views/$$model > $(ECO1_VIEW_CHECKS)/base/$$model || \
      { echo "FAIL against_base: no release 1.1 model views/$$model from commit $(ECO1_BASE_COMMIT)"; exit 1; }; \
  done

# $(call eco1_against_base,pairs,table,label)
eco1_against_base = python3 signoff/scripts/view_against_base.py $(1) \
  $(foreach pin,$(ECO1_NEW_ARC_PINS),--new-pin '$(pin)') --table $(2) --label $(3)

eco1-check-views-against-base:
	@$(eco1_base_models)
	@$(call verdict,$(call eco1_against_base,$(foreach model,$(ECO1_MODELS),--pair $(ECO1_VIEWS)/$(model) \
	  $(call eco1_base_model,$(model))),$(ECO1_VIEW_CHECKS)/against_base.tsv,against_base),$(ECO1_VIEW_CHECKS)/against_base.log,against_base)

# Copies of the ECO's late SS model that lose the first arc of tile_valid, or repeat it from ring_clk.
ECO1_DAMAGED_MODEL = $(ECO1_VIEW_CHECKS)/damaged/$(DESIGN)_ss
eco1_arcs = grep -c "timing()" $(1)

eco1-check-views-against-base-fails:
	@$(eco1_base_models)
	@mkdir -p $(ECO1_VIEW_CHECKS)/damaged
	@awk '/^    pin\("tile_valid"\) \{$$/ { pin = 1 } pin && !done && /^      timing\(\) \{$$/ { skip = 1 } \
	  skip { if (/^      \}$$/) { skip = 0; done = 1 } next } { print }' \
	  $(ECO1_VIEWS)/$(DESIGN)_ss.lib > $(ECO1_DAMAGED_MODEL)_missing_arc.lib
	@awk '/^    pin\("tile_valid"\) \{$$/ { pin = 1 } pin && !done && /^      timing\(\) \{$$/ { copy = 1 } \
	  copy { group = group $$0 "\n" } { print } copy && /^      \}$$/ { copy = 0; done = 1; \
	  gsub(/"core_clk"/, "\"ring_clk\"", group); printf "%s", group }' \
	  $(ECO1_VIEWS)/$(DESIGN)_ss.lib > $(ECO1_DAMAGED_MODEL)_extra_arc.lib
	@arcs=$$($(call eco1_arcs,$(ECO1_VIEWS)/$(DESIGN)_ss.lib)); \
	  [ $$($(call eco1_arcs,$(ECO1_DAMAGED_MODEL)_missing_arc.lib)) -eq $$((arcs - 1)) ] && \
	  [ $$($(call eco1_arcs,$(ECO1_DAMAGED_MODEL)_extra_arc.lib)) -eq $$((arcs + 1)) ] || \
	  { echo "FAIL against_base: no tile_valid arc to damage in $(ECO1_VIEWS)/$(DESIGN)_ss.lib"; exit 1; }
	@$(call rejects,$(call eco1_against_base,--pair $(ECO1_DAMAGED_MODEL)_missing_arc.lib \
	  $(call eco1_base_model,$(DESIGN)_ss.lib),$(ECO1_DAMAGED_MODEL)_missing_arc.tsv,damaged_missing_arc),$(ECO1_DAMAGED_MODEL)_missing_arc.log,^FAIL damaged_missing_arc: 1 faults .* 0 new and 1 missing arcs$(comma) first: $(DESIGN)_ss_missing_arc.lib: tile_valid$(comma) related core_clk$(comma) (setup|hold)_rising: in release 1.1$(comma) not in the ECO$$,against_base)
	@$(call rejects,$(call eco1_against_base,--pair $(ECO1_DAMAGED_MODEL)_extra_arc.lib \
	  $(call eco1_base_model,$(DESIGN)_ss.lib),$(ECO1_DAMAGED_MODEL)_extra_arc.tsv,damaged_extra_arc),$(ECO1_DAMAGED_MODEL)_extra_arc.log,^FAIL damaged_extra_arc: 1 faults .* 1 new and 0 missing arcs$(comma) first: $(DESIGN)_ss_extra_arc.lib: tile_valid$(comma) related ring_clk$(comma) (setup|hold)_rising: in the ECO$(comma) not in release 1.1$$,against_base)
