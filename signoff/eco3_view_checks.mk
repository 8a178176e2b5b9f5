# ECO 3 VIEW CHECKS
# The base level's view checks run on ECO 3's views, with their logs under its root. ECO 3 adds no port and
# changes only metal, so its abstract must be release 1.3's file and its models must hold exactly release
# 1.3's pins and arcs. An arc may move, and every move over 1 ps goes into a table for its cause to be traced.
ECO3 ?= build/eco3
ECO3_FLOW ?= $(ECO3)/build/flow
ECO3_VIEWS ?= $(ECO3)/views
ECO3_VIEW_CHECKS ?= $(ECO3)/view_checks
ECO3_REPORT ?= build/signoff/maggiore_eco3/report.json
ECO3_VIEW_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO3_VIEW_FILES = VIEWS=$(ECO3_VIEWS) VIEW_CHECKS=$(ECO3_VIEW_CHECKS) SIGNOFF_REPORT=$(ECO3_REPORT)

.PHONY: eco3-check-views eco3-check-views-lef eco3-check-views-against-release eco3-check-views-fails
.PHONY: eco3-check-views-sdc-spare-fails

eco3-check-views:
	@failed=""; \
	$(ECO3_VIEW_MAKE) check-views $(ECO3_VIEW_FILES) || failed=" check-views"; \
	for check in eco3-check-views-lef eco3-check-views-against-release eco3-check-views-fails \
	  eco3-check-views-sdc-spare-fails; do \
	  $(ECO3_VIEW_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL eco3 view checks:$$failed"; exit 1; fi; \
	echo "PASS eco3 view checks"

# RELEASE 1.3
# The abstract and the functional models are read from git at the release commit. The shift models were
# never committed and come from ECO 2's views, which therefore must hold the committed models too.
ECO3_RELEASE ?= 1.3
ECO3_RELEASE_COMMIT ?= 411314e
ECO3_RELEASE_DIR ?= views/eco2
ECO3_RELEASE_VIEWS ?= $(ECO2_VIEWS)
ECO3_RELEASE_FILES = $(ECO3_VIEW_CHECKS)/release
ECO3_MODELS = $(notdir $(VIEW_LIBRARIES))
ECO3_COMMITTED_MODELS = $(filter $(ECO3_MODELS),$(COMMITTED_VIEWS))
eco3_release_model = $(if $(filter $(1),$(ECO3_COMMITTED_MODELS)),$(ECO3_RELEASE_FILES)/$(1),$(ECO3_RELEASE_VIEWS)/$(1))

eco3_release_files = mkdir -p $(ECO3_RELEASE_FILES) && \
  for view in $(COMMITTED_VIEWS); do \
    git show $(ECO3_RELEASE_COMMIT):$(ECO3_RELEASE_DIR)/$$view > $(ECO3_RELEASE_FILES)/$$view || \
      { echo "FAIL release: no release $(ECO3_RELEASE) view $(ECO3_RELEASE_DIR)/$$view from commit $(ECO3_RELEASE_COMMIT)"; exit 1; }; \
  done

# $(call eco3_release_build,views folder,label)
eco3_release_build = differ=0; \
  for model in $(ECO3_COMMITTED_MODELS); do \
    cmp -s $(1)/$$model $(ECO3_RELEASE_FILES)/$$model || { echo "  $(1)/$$model is not release $(ECO3_RELEASE)'s"; differ=1; }; \
  done; \
  if [ $$differ -eq 0 ]; then \
    echo "PASS $(2): $(1) holds release $(ECO3_RELEASE)'s functional models, so its shift models are release $(ECO3_RELEASE)'s"; \
  else echo "FAIL $(2): $(1) is not release $(ECO3_RELEASE)'s build, so its shift models cannot stand for release $(ECO3_RELEASE)'s"; false; fi

# ABSTRACT
# $(call eco3_same_lef,abstract,label)
eco3_same_lef = release=$(ECO3_RELEASE_FILES)/$(DESIGN).lef; \
  if cmp -s $(1) $$release; then \
    echo "PASS $(2): $(1) is release $(ECO3_RELEASE)'s abstract byte for byte, $$(wc -c < $$release) bytes"; \
  else \
    line=$$(cmp $(1) $$release 2>&1 | sed -nE 's/.* differ: (byte|char) [0-9]+, line ([0-9]+)$$/\2/p'); \
    if [ -n "$$line" ]; then first="first difference at line $$line: $$(sed -n "$${line}{s/^ *//;p}" $(1))"; \
    else first=$$(cmp $(1) $$release 2>&1 | head -n 1); fi; \
    echo "FAIL $(2): $(1) is not release $(ECO3_RELEASE)'s abstract, $$first"; false; \
  fi

eco3-check-views-lef:
	@$(eco3_release_files)
	@$(call verdict,$(call eco3_same_lef,$(ECO3_VIEWS)/$(DESIGN).lef,lef_release),$(ECO3_VIEW_CHECKS)/lef_release.log,lef_release)

# MODELS AGAINST RELEASE 1.3
# Every arc that moves by more than 1 ps goes into the table with its largest move.
# $(call eco3_against_release,pairs,table,label)
eco3_against_release = python3 signoff/scripts/view_against_base.py $(1) --release $(ECO3_RELEASE) --table $(2) --label $(3)

eco3-check-views-against-release:
	@$(eco3_release_files)
	@failed=0; \
	$(call verdict,$(call eco3_release_build,$(ECO3_RELEASE_VIEWS),release_build),$(ECO3_VIEW_CHECKS)/release_build.log,release_build) || failed=1; \
	$(call verdict,$(call eco3_against_release,$(foreach model,$(ECO3_MODELS),--pair $(ECO3_VIEWS)/$(model) \
	  $(call eco3_release_model,$(model))),$(ECO3_VIEW_CHECKS)/against_release.tsv,against_release),$(ECO3_VIEW_CHECKS)/against_release.log,against_release) || failed=1; \
	exit $$failed

# FAILURE DEMONSTRATIONS
# Copies of ECO 3's late SS model that lose the first arc of tile_valid, repeat it from ring_clk, or gain an
# input pin with no arc, and a copy of its abstract with tile_valid on the east edge, must be rejected. A
# copy of release 1.3's model whose tile_valid setup is 30 ps late must pass with that arc alone in the table,
# and a copy of ECO 2's views with that model in place of its own must fail the release build check.
ECO3_DAMAGED = $(ECO3_VIEW_CHECKS)/release_damaged
ECO3_DAMAGED_MODEL = $(ECO3_DAMAGED)/$(DESIGN)_ss
ECO3_RELEASE_MODEL = $(ECO3_RELEASE_FILES)/$(DESIGN)_ss.lib
ECO3_RELEASE_PATTERN = $(subst .,\.,$(ECO3_RELEASE))
eco3_arcs = grep -c "timing()" $(1)

eco3-check-views-fails:
	@$(eco3_release_files)
	@rm -rf $(ECO3_DAMAGED) && mkdir -p $(ECO3_DAMAGED)/release_views

	@python3 signoff/scripts/view_damage.py pin $(ECO3_VIEWS)/$(DESIGN).lef $(ECO3_DAMAGED)/pin.lef
	@$(call rejects,$(call eco3_same_lef,$(ECO3_DAMAGED)/pin.lef,damaged_lef),$(ECO3_DAMAGED)/pin.log,^FAIL damaged_lef: .* first difference at line [0-9]+: RECT 211\.110 ,lef_release)

	@awk '/^    pin\("tile_valid"\) \{$$/ { pin = 1 } pin && !done && /^      timing\(\) \{$$/ { skip = 1 } \
	  skip { if (/^      \}$$/) { skip = 0; done = 1 } next } { print }' \
	  $(ECO3_VIEWS)/$(DESIGN)_ss.lib > $(ECO3_DAMAGED_MODEL)_missing_arc.lib
	@awk '/^    pin\("tile_valid"\) \{$$/ { pin = 1 } pin && !done && /^      timing\(\) \{$$/ { copy = 1 } \
	  copy { group = group $$0 "\n" } { print } copy && /^      \}$$/ { copy = 0; done = 1; \
	  gsub(/"core_clk"/, "\"ring_clk\"", group); printf "%s", group }' \
	  $(ECO3_VIEWS)/$(DESIGN)_ss.lib > $(ECO3_DAMAGED_MODEL)_extra_arc.lib
	@awk '/^    pin\("tile_valid"\) \{$$/ && !done { print "    pin(\"spare_in\") {"; \
	  print "      direction : input;"; print "      capacitance : 0.5000;"; print "    }"; done = 1 } { print }' \
	  $(ECO3_VIEWS)/$(DESIGN)_ss.lib > $(ECO3_DAMAGED_MODEL)_extra_pin.lib
	@arcs=$$($(call eco3_arcs,$(ECO3_VIEWS)/$(DESIGN)_ss.lib)); \
	  [ $$($(call eco3_arcs,$(ECO3_DAMAGED_MODEL)_missing_arc.lib)) -eq $$((arcs - 1)) ] && \
	  [ $$($(call eco3_arcs,$(ECO3_DAMAGED_MODEL)_extra_arc.lib)) -eq $$((arcs + 1)) ] && \
	  grep -q '^    pin("spare_in") {$$' $(ECO3_DAMAGED_MODEL)_extra_pin.lib || \
	  { echo "FAIL against_release: no tile_valid arc or pin to damage in $(ECO3_VIEWS)/$(DESIGN)_ss.lib"; exit 1; }
	@$(call rejects,$(call eco3_against_release,--pair $(ECO3_DAMAGED_MODEL)_missing_arc.lib $(ECO3_RELEASE_MODEL),\
	  $(ECO3_DAMAGED_MODEL)_missing_arc.tsv,damaged_missing_arc),$(ECO3_DAMAGED_MODEL)_missing_arc.log,^FAIL damaged_missing_arc: 1 faults .* 0 new and 1 missing arcs$(comma) first: $(DESIGN)_ss_missing_arc.lib: tile_valid$(comma) related core_clk$(comma) (setup|hold)_rising: in release $(ECO3_RELEASE_PATTERN)$(comma) not in the ECO$$,against_release)
	@$(call rejects,$(call eco3_against_release,--pair $(ECO3_DAMAGED_MODEL)_extra_arc.lib $(ECO3_RELEASE_MODEL),\
	  $(ECO3_DAMAGED_MODEL)_extra_arc.tsv,damaged_extra_arc),$(ECO3_DAMAGED_MODEL)_extra_arc.log,^FAIL damaged_extra_arc: 1 faults .* 1 new and 0 missing arcs$(comma) first: $(DESIGN)_ss_extra_arc.lib: tile_valid$(comma) related ring_clk$(comma) (setup|hold)_rising: in the ECO$(comma) not in release $(ECO3_RELEASE_PATTERN)$$,against_release)
	@$(call rejects,$(call eco3_against_release,--pair $(ECO3_DAMAGED_MODEL)_extra_pin.lib $(ECO3_RELEASE_MODEL),\
	  $(ECO3_DAMAGED_MODEL)_extra_pin.tsv,damaged_extra_pin),$(ECO3_DAMAGED_MODEL)_extra_pin.log,^FAIL damaged_extra_pin: 1 faults .* 0 new and 0 missing arcs$(comma) first: $(DESIGN)_ss_extra_pin.lib: pin spare_in: input in the ECO$(comma) no such pin in release $(ECO3_RELEASE_PATTERN)$$,against_release)

	@python3 signoff/scripts/view_damage.py arc $(ECO3_RELEASE_MODEL) $(ECO3_DAMAGED_MODEL)_moved_arc.lib
	@$(call eco3_against_release,--pair $(ECO3_DAMAGED_MODEL)_moved_arc.lib $(ECO3_RELEASE_MODEL),\
	  $(ECO3_DAMAGED_MODEL)_moved_arc.tsv,damaged_moved_arc) > $(ECO3_DAMAGED_MODEL)_moved_arc.log 2>&1; \
	  rows=$$(tail -n +2 $(ECO3_DAMAGED_MODEL)_moved_arc.tsv | tr '\t' ' '); \
	  if grep -q "^PASS damaged_moved_arc: .* 1 moved by more than 1 ps" $(ECO3_DAMAGED_MODEL)_moved_arc.log && \
	    echo "$$rows" | grep -qx "$(DESIGN)_ss_moved_arc.lib tile_valid core_clk setup_rising +30.00 rise_constraint [0-9.]* ps"; then \
	    echo "PASS against_release lists the moved arc: $$rows"; \
	  else echo "FAIL against_release does not list the moved arc alone, see $(ECO3_DAMAGED_MODEL)_moved_arc.log"; false; fi

	@cp $(addprefix $(ECO3_RELEASE_VIEWS)/,$(ECO3_COMMITTED_MODELS)) $(ECO3_DAMAGED)/release_views/
	@cp $(ECO3_DAMAGED_MODEL)_moved_arc.lib $(ECO3_DAMAGED)/release_views/$(DESIGN)_ss.lib
	@$(call rejects,$(call eco3_release_build,$(ECO3_DAMAGED)/release_views,damaged_release_build),$(ECO3_DAMAGED)/release_build.log,^FAIL damaged_release_build: .* is not release $(ECO3_RELEASE_PATTERN)'s build,release_build)

# HAND-OFF SDC AND THE SPARES
# The SDC check passes over a spare flip-flop's clock pin only where it sits on its own group's tie net. The
# flip-flop that ECO 3 uses is clocked, so the damaged copy takes the first spare flip-flop that the ECO has
# not used, whose clock moves to the next group's tie net. The netlist is written from the final database,
# which gives the views' netlist but for that pin.
ECO3_USED_SPARES ?= $(ECO3_FLOW)/reports/eco/used_spares.txt

eco3-check-views-sdc-spare-fails:
	@mkdir -p $(ECO3_VIEW_CHECKS)/damaged
	@DATABASE=$(ECO3_FLOW)/final.odb USED_SPARES=$(ECO3_USED_SPARES) KIND=clock NETLIST=$(ECO3_VIEW_CHECKS)/damaged/spare_clock.v \
	  $(OWN_OPENROAD) signoff/scripts/used_spare_damage.tcl > $(ECO3_VIEW_CHECKS)/damaged/spare_clock_damage.log 2>&1 || \
	  { echo "FAIL sdc: no spare flip-flop to damage, see $(ECO3_VIEW_CHECKS)/damaged/spare_clock_damage.log"; exit 1; }
	@set -- $$(grep " moved to " $(ECO3_VIEW_CHECKS)/damaged/spare_clock_damage.log); flop=$$1; \
	$(call rejects,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views-sdc-one \
	  VIEWS=$(ECO3_VIEWS) VIEW_CHECKS=$(ECO3_VIEW_CHECKS) SIGNOFF_REPORT=$(ECO3_REPORT) \
	  SDC_NETLIST=$(ECO3_VIEW_CHECKS)/damaged/spare_clock.v SDC_VIEW=func_ss SDC_LABEL=sdc_damaged_spare,$(ECO3_VIEW_CHECKS)/damaged/spare_clock.log,^FAIL sdc_damaged_spare: timer: There are 1 unclocked register/latch pins. First: $$flop/CLK,sdc)
