# ECO 2 VIEW CHECKS
# The base level's view checks run on ECO 2's views, with their logs under its root. ECO 2 adds no port, so
# its abstract must be release 1.2's file and its models must hold exactly release 1.2's pins and arcs.
ECO2 ?= build/eco2
ECO2_FLOW ?= $(ECO2)/build/flow
ECO2_VIEWS ?= $(ECO2)/views
ECO2_VIEW_CHECKS ?= $(ECO2)/view_checks
ECO2_REPORT ?= build/signoff/maggiore_eco2/report.json
ECO2_VIEW_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ECO2_VIEW_FILES = VIEWS=$(ECO2_VIEWS) VIEW_CHECKS=$(ECO2_VIEW_CHECKS) SIGNOFF_REPORT=$(ECO2_REPORT)

.PHONY: eco2-check-views eco2-check-views-lef eco2-check-views-against-release eco2-check-views-fails
.PHONY: eco2-check-views-sdc-spare-fails

eco2-check-views:
	@failed=""; \
	$(ECO2_VIEW_MAKE) check-views $(ECO2_VIEW_FILES) || failed=" check-views"; \
	for check in eco2-check-views-lef eco2-check-views-against-release eco2-check-views-fails \
	  eco2-check-views-sdc-spare-fails; do \
	  $(ECO2_VIEW_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL eco2 view checks:$$failed"; exit 1; fi; \
	echo "PASS eco2 view checks"

# RELEASE 1.2
# The abstract and the functional models are read from git at the release commit, so that no rule compares
# ECO 2 with a file that its own build wrote. The shift models were never committed and come from ECO 1's
# views, which therefore must hold the committed models too.
ECO2_RELEASE_COMMIT := 5721dd1
ECO2_RELEASE_VIEWS ?= $(ECO1_VIEWS)
ECO2_RELEASE = $(ECO2_VIEW_CHECKS)/release
ECO2_MODELS = $(notdir $(VIEW_LIBRARIES))
ECO2_COMMITTED_MODELS = $(filter $(ECO2_MODELS),$(COMMITTED_VIEWS))
eco2_release_model = $(if $(filter $(1),$(ECO2_COMMITTED_MODELS)),$(ECO2_RELEASE)/$(1),$(ECO2_RELEASE_VIEWS)/$(1))

eco2_release_files = mkdir -p $(ECO2_RELEASE) && \
  for view in $(COMMITTED_VIEWS); do \
    git show $(ECO2_RELEASE_COMMIT):views/eco1/$$view > $(ECO2_RELEASE)/$$view || \
      { echo "FAIL release: no release 1.2 view views/eco1/$$view from commit $(ECO2_RELEASE_COMMIT)"; exit 1; }; \
  done

# $(call eco2_release_build,views folder,label)
eco2_release_build = differ=0; \
  for model in $(ECO2_COMMITTED_MODELS); do \
    cmp -s $(1)/$$model $(ECO2_RELEASE)/$$model || { echo "  $(1)/$$model is not release 1.2's"; differ=1; }; \
  done; \
  if [ $$differ -eq 0 ]; then \
    echo "PASS $(2): $(1) holds release 1.2's functional models, so its shift models are release 1.2's"; \
  else echo "FAIL $(2): $(1) is not release 1.2's build, so its shift models cannot stand for release 1.2's"; false; fi

# ABSTRACT
# $(call eco2_same_lef,abstract,label)
eco2_same_lef = release=$(ECO2_RELEASE)/$(DESIGN).lef; \
  if cmp -s $(1) $$release; then \
    echo "PASS $(2): $(1) is release 1.2's abstract byte for byte, $$(wc -c < $$release) bytes"; \
  else \
    line=$$(cmp $(1) $$release 2>&1 | sed -nE 's/.* differ: (byte|char) [0-9]+, line ([0-9]+)$$/\2/p'); \
    if [ -n "$$line" ]; then first="first difference at line $$line: $$(sed -n "$${line}{s/^ *//;p}" $(1))"; \
    else first=$$(cmp $(1) $$release 2>&1 | head -n 1); fi; \
    echo "FAIL $(2): $(1) is not release 1.2's abstract, $$first"; false; \
  fi

eco2-check-views-lef:
	@$(eco2_release_files)
	@$(call verdict,$(call eco2_same_lef,$(ECO2_VIEWS)/$(DESIGN).lef,lef_release),$(ECO2_VIEW_CHECKS)/lef_release.log,lef_release)

# MODELS AGAINST RELEASE 1.2
# Every arc that moves by more than 1 ps goes into the table with its largest move.
# $(call eco2_against_release,pairs,table,label)
eco2_against_release = python3 signoff/scripts/view_against_base.py $(1) --release 1.2 --table $(2) --label $(3)

eco2-check-views-against-release:
	@$(eco2_release_files)
	@failed=0; \
	$(call verdict,$(call eco2_release_build,$(ECO2_RELEASE_VIEWS),release_build),$(ECO2_VIEW_CHECKS)/release_build.log,release_build) || failed=1; \
	$(call verdict,$(call eco2_against_release,$(foreach model,$(ECO2_MODELS),--pair $(ECO2_VIEWS)/$(model) \
	  $(call eco2_release_model,$(model))),$(ECO2_VIEW_CHECKS)/against_release.tsv,against_release),$(ECO2_VIEW_CHECKS)/against_release.log,against_release) || failed=1; \
	exit $$failed

# FAILURE DEMONSTRATIONS
# Copies of ECO 2's late SS model that lose the first arc of tile_valid, repeat it from ring_clk, or gain an
# input pin with no arc, and a copy of its abstract with tile_valid on the east edge, must be rejected. A
# copy of release 1.2's model whose tile_valid setup is 30 ps late must pass with that arc alone in the table,
# and a copy of ECO 1's views with that model in place of its own must fail the release build check.
ECO2_DAMAGED = $(ECO2_VIEW_CHECKS)/release_damaged
ECO2_DAMAGED_MODEL = $(ECO2_DAMAGED)/$(DESIGN)_ss
ECO2_RELEASE_MODEL = $(ECO2_RELEASE)/$(DESIGN)_ss.lib
eco2_arcs = grep -c "timing()" $(1)

eco2-check-views-fails:
	@$(eco2_release_files)
	@rm -rf $(ECO2_DAMAGED) && mkdir -p $(ECO2_DAMAGED)/release_views

	@python3 signoff/scripts/view_damage.py pin $(ECO2_VIEWS)/$(DESIGN).lef $(ECO2_DAMAGED)/pin.lef
	@$(call rejects,$(call eco2_same_lef,$(ECO2_DAMAGED)/pin.lef,damaged_lef),$(ECO2_DAMAGED)/pin.log,^FAIL damaged_lef: .* first difference at line [0-9]+: RECT 211\.110 ,lef_release)

	@awk '/^    pin\("tile_valid"\) \{$$/ { pin = 1 } pin && !done && /^      timing\(\) \{$$/ { skip = 1 } \
	  skip { if (/^      \}$$/) { skip = 0; done = 1 } next } { print }' \
	  $(ECO2_VIEWS)/$(DESIGN)_ss.lib > $(ECO2_DAMAGED_MODEL)_missing_arc.lib
	@awk '/^    pin\("tile_valid"\) \{$$/ { pin = 1 } pin && !done && /^      timing\(\) \{$$/ { copy = 1 } \
	  copy { group = group $$0 "\n" } { print } copy && /^      \}$$/ { copy = 0; done = 1; \
	  gsub(/"core_clk"/, "\"ring_clk\"", group); printf "%s", group }' \
	  $(ECO2_VIEWS)/$(DESIGN)_ss.lib > $(ECO2_DAMAGED_MODEL)_extra_arc.lib
	@awk '/^    pin\("tile_valid"\) \{$$/ && !done { print "    pin(\"spare_in\") {"; \
	  print "      direction : input;"; print "      capacitance : 0.5000;"; print "    }"; done = 1 } { print }' \
	  $(ECO2_VIEWS)/$(DESIGN)_ss.lib > $(ECO2_DAMAGED_MODEL)_extra_pin.lib
	@arcs=$$($(call eco2_arcs,$(ECO2_VIEWS)/$(DESIGN)_ss.lib)); \
	  [ $$($(call eco2_arcs,$(ECO2_DAMAGED_MODEL)_missing_arc.lib)) -eq $$((arcs - 1)) ] && \
	  [ $$($(call eco2_arcs,$(ECO2_DAMAGED_MODEL)_extra_arc.lib)) -eq $$((arcs + 1)) ] && \
	  grep -q '^    pin("spare_in") {$$' $(ECO2_DAMAGED_MODEL)_extra_pin.lib || \
	  { echo "FAIL against_release: no tile_valid arc or pin to damage in $(ECO2_VIEWS)/$(DESIGN)_ss.lib"; exit 1; }
	@$(call rejects,$(call eco2_against_release,--pair $(ECO2_DAMAGED_MODEL)_missing_arc.lib $(ECO2_RELEASE_MODEL),\
	  $(ECO2_DAMAGED_MODEL)_missing_arc.tsv,damaged_missing_arc),$(ECO2_DAMAGED_MODEL)_missing_arc.log,^FAIL damaged_missing_arc: 1 faults .* 0 new and 1 missing arcs$(comma) first: $(DESIGN)_ss_missing_arc.lib: tile_valid$(comma) related core_clk$(comma) (setup|hold)_rising: in release 1.2$(comma) not in the ECO$$,against_release)
	@$(call rejects,$(call eco2_against_release,--pair $(ECO2_DAMAGED_MODEL)_extra_arc.lib $(ECO2_RELEASE_MODEL),\
	  $(ECO2_DAMAGED_MODEL)_extra_arc.tsv,damaged_extra_arc),$(ECO2_DAMAGED_MODEL)_extra_arc.log,^FAIL damaged_extra_arc: 1 faults .* 1 new and 0 missing arcs$(comma) first: $(DESIGN)_ss_extra_arc.lib: tile_valid$(comma) related ring_clk$(comma) (setup|hold)_rising: in the ECO$(comma) not in release 1.2$$,against_release)
	@$(call rejects,$(call eco2_against_release,--pair $(ECO2_DAMAGED_MODEL)_extra_pin.lib $(ECO2_RELEASE_MODEL),\
	  $(ECO2_DAMAGED_MODEL)_extra_pin.tsv,damaged_extra_pin),$(ECO2_DAMAGED_MODEL)_extra_pin.log,^FAIL damaged_extra_pin: 1 faults .* 0 new and 0 missing arcs$(comma) first: $(DESIGN)_ss_extra_pin.lib: pin spare_in: input in the ECO$(comma) no such pin in release 1.2$$,against_release)

	@python3 signoff/scripts/view_damage.py arc $(ECO2_RELEASE_MODEL) $(ECO2_DAMAGED_MODEL)_moved_arc.lib
	@$(call eco2_against_release,--pair $(ECO2_DAMAGED_MODEL)_moved_arc.lib $(ECO2_RELEASE_MODEL),\
	  $(ECO2_DAMAGED_MODEL)_moved_arc.tsv,damaged_moved_arc) > $(ECO2_DAMAGED_MODEL)_moved_arc.log 2>&1; \
	  rows=$$(tail -n +2 $(ECO2_DAMAGED_MODEL)_moved_arc.tsv | tr '\t' ' '); \
	  if grep -q "^PASS damaged_moved_arc: .* 1 moved by more than 1 ps" $(ECO2_DAMAGED_MODEL)_moved_arc.log && \
	    echo "$$rows" | grep -qx "$(DESIGN)_ss_moved_arc.lib tile_valid core_clk setup_rising +30.00 rise_constraint [0-9.]* ps"; then \
	    echo "PASS against_release lists the moved arc: $$rows"; \
	  else echo "FAIL against_release does not list the moved arc alone, see $(ECO2_DAMAGED_MODEL)_moved_arc.log"; false; fi

	@cp $(addprefix $(ECO2_RELEASE_VIEWS)/,$(ECO2_COMMITTED_MODELS)) $(ECO2_DAMAGED)/release_views/
	@cp $(ECO2_DAMAGED_MODEL)_moved_arc.lib $(ECO2_DAMAGED)/release_views/$(DESIGN)_ss.lib
	@$(call rejects,$(call eco2_release_build,$(ECO2_DAMAGED)/release_views,damaged_release_build),$(ECO2_DAMAGED)/release_build.log,^FAIL damaged_release_build: .* is not release 1.2's build,release_build)

# HAND-OFF SDC AND THE SPARES
# The timer finds the spare flip-flops' clock pins unclocked, and the SDC check passes over a pin only where it
# sits on its own group's tie net. A copy of the netlist whose first spare flip-flop takes its clock from the
# second group's tie net must fail on that pin.
eco2-check-views-sdc-spare-fails:
	@mkdir -p $(ECO2_VIEW_CHECKS)/damaged
	@python3 signoff/scripts/spare_flop_damage.py --netlist $(ECO2_VIEWS)/$(DESIGN).v --pin CLK \
	  --output $(ECO2_VIEW_CHECKS)/damaged/spare_clock.v > $(ECO2_VIEW_CHECKS)/damaged/spare_clock_damage.log 2>&1 || \
	  { echo "FAIL sdc: no spare flip-flop to damage, see $(ECO2_VIEW_CHECKS)/damaged/spare_clock_damage.log"; exit 1; }
	@read flop net < $(ECO2_VIEW_CHECKS)/damaged/spare_clock_damage.log; \
	$(call rejects,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views-sdc-one \
	  VIEWS=$(ECO2_VIEWS) VIEW_CHECKS=$(ECO2_VIEW_CHECKS) SIGNOFF_REPORT=$(ECO2_REPORT) \
	  SDC_NETLIST=$(ECO2_VIEW_CHECKS)/damaged/spare_clock.v SDC_VIEW=func_ss SDC_LABEL=sdc_damaged_spare,$(ECO2_VIEW_CHECKS)/damaged/spare_clock.log,^FAIL sdc_damaged_spare: timer: There are 1 unclocked register/latch pins. First: $$flop/CLK,sdc)
