# ECO 1: CLIP BIT
# The frozen scripts run unchanged in a root of their own, build/eco1, which holds patched copies of the RTL,
# the model and the bench beside a link to flow/. Its flow folder is build/eco1/build/flow, so nothing of the
# ECO writes into build/flow, whose final database is the ECO's start.
ECO1 := build/eco1
ECO1_FLOW := $(ECO1)/build/flow
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch
ECO1_COPIES := $(RTL) model/maggiore_model.py tb/maggiore_tb.sv tests/gen_cases.py tests/test_model.py
ECO1_RTL := $(addprefix $(ECO1)/,$(RTL))

eco1_logged = mkdir -p $(ECO1_FLOW)/logs && $(1) > $(ECO1_FLOW)/logs/$(2).log 2>&1 || \
  { tail -n 40 $(ECO1_FLOW)/logs/$(2).log; exit 1; }
eco1_digest = mkdir -p $(ECO1_FLOW)/reports/$(2) && \
  $(call eco1_logged,DIGEST_DB=$(1) DIGEST_REPORT=$(ECO1_FLOW)/reports/$(2)/md5.txt $(OPENROAD) flow/scripts/digest.tcl,digest_$(2))

.PHONY: eco1-root eco1-synth eco1-stage eco1-final eco1-views eco1-views-commit eco1-model-test

eco1-root: $(ECO1)/root.done
eco1-synth: $(ECO1_FLOW)/synth.v
eco1-stage: $(ECO1_FLOW)/clock_eco.odb
eco1-final: $(ECO1_FLOW)/final.odb

$(ECO1)/%.inputs:
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED COPIES
$(ECO1)/root.inputs: $(ECO1_COPIES) $(ECO1_PATCHES) design.json eco/eco1/design.py FORCE

$(ECO1)/root.done: $(ECO1)/root.inputs
	rm -rf $(ECO1)/rtl $(ECO1)/model $(ECO1)/tb $(ECO1)/tests
	mkdir -p $(ECO1)
	tar cf - $(ECO1_COPIES) | tar xf - -C $(ECO1)
	ln -sfn $(CURDIR)/flow $(ECO1)/flow
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/eco1/design.py --base design.json --root $(ECO1) --cases tests/cases/eco1 > $(ECO1)/design.json
	touch $@

$(ECO1_RTL) $(ECO1)/design.json: $(ECO1)/root.done

# SYNTHESIS
# The frozen synthesis script on the patched RTL, run in the ECO's root. Its netlist is the ECO level's
# files.synth and the source of the ECO stage's cones.
$(ECO1_FLOW)/synth.inputs: $(ECO1_RTL) flow/scripts/synth.tcl $(SETTINGS) FORCE

$(ECO1_FLOW)/synth.v: $(ECO1_FLOW)/synth.inputs
	@mkdir -p $(ECO1_FLOW)/logs
	cd $(ECO1) && RTL_FILES="$(RTL)" yosys -c flow/scripts/synth.tcl > build/flow/logs/synth.log 2>&1 || \
	  { tail -n 40 $(ECO1_FLOW)/logs/synth.log; exit 1; }
	mkdir -p $(ECO1_FLOW)/reports/synth && md5sum $@ > $(ECO1_FLOW)/reports/synth/md5.txt

# ECO STAGE
# The patched cones go into release 1.1's final database, which is routed again only on the nets that they
# touch. Two timing rounds follow, each on parasitics extracted in a session of its own, and repair hold at
# the ECO's own endpoints. Its database takes the place of the base's clock stage, which the frozen final
# stage reads.
ECO1_SCRIPTS := eco/eco1/eco.tcl eco/eco1/eco_timing.tcl eco/eco1/procs.tcl eco/eco1/cones.py flow/scripts/extract.tcl

$(ECO1_FLOW)/eco.inputs: $(ECO1_FLOW)/synth.inputs $(FLOW)/final.inputs $(ECO1_SCRIPTS) $(SETTINGS) $(TOOLS) FORCE

$(ECO1_FLOW)/clock_eco.odb: $(ECO1_FLOW)/eco.inputs | $(FLOW)/final.odb $(ECO1_FLOW)/synth.v
	$(call eco1_logged,START_DB=$(FLOW)/final.odb START_NETLIST=$(FLOW)/final.v START_SPEF=$(FLOW)/final_ff.spef \
	  PATCHED_NETLIST=$(ECO1_FLOW)/synth.v \
	  OUTPUT_DB=$(ECO1_FLOW)/eco_route.odb ECO_REPORTS=$(ECO1_FLOW)/reports/eco \
	  CHAIN_REPORT=$(ECO1_FLOW)/reports/scan_chains.txt THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -exit eco/eco1/eco.tcl,eco)
	$(call eco1_digest,$(ECO1_FLOW)/eco_route.odb,eco_route)
	$(call eco1_logged,DATABASE=$(ECO1_FLOW)/eco_route.odb SPEF=$(ECO1_FLOW)/eco_route.spef THREADS=$(REPAIR_THREADS) \
	  openroad -no_init -exit flow/scripts/extract.tcl,eco_route_extract)
	$(call eco1_logged,ROUND=1 INPUT_DB=$(ECO1_FLOW)/eco_route.odb INPUT_SPEF=$(ECO1_FLOW)/eco_route.spef \
	  OUTPUT_DB=$(ECO1_FLOW)/eco_timing_1.odb ECO_REPORTS=$(ECO1_FLOW)/reports/eco THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -exit eco/eco1/eco_timing.tcl,eco_timing_1)
	$(call eco1_digest,$(ECO1_FLOW)/eco_timing_1.odb,eco_timing_1)
	$(call eco1_logged,DATABASE=$(ECO1_FLOW)/eco_timing_1.odb SPEF=$(ECO1_FLOW)/eco_timing_1.spef \
	  THREADS=$(REPAIR_THREADS) openroad -no_init -exit flow/scripts/extract.tcl,eco_timing_1_extract)
	$(call eco1_logged,ROUND=2 INPUT_DB=$(ECO1_FLOW)/eco_timing_1.odb INPUT_SPEF=$(ECO1_FLOW)/eco_timing_1.spef \
	  OUTPUT_DB=$@ ECO_REPORTS=$(ECO1_FLOW)/reports/eco THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -exit eco/eco1/eco_timing.tcl,eco_timing_2)
	$(call eco1_digest,$@,eco_timing_2)

# The cone difference must find a register that a damaged copy of the patched netlist gives another function.
ECO1_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: eco1-cones-fails
eco1-cones-fails: $(ECO1_FLOW)/synth.v
	@mkdir -p $(ECO1_FLOW)/reports/eco/damaged
	@python3 eco/eco1/damage_cone.py --netlist $(ECO1_FLOW)/synth.v --output $(ECO1_FLOW)/reports/eco/damaged/synth.v \
	  > $(ECO1_FLOW)/reports/eco/damaged/register.txt
	@register=$$(cat $(ECO1_FLOW)/reports/eco/damaged/register.txt); \
	python3 eco/eco1/cones.py --start $(FLOW)/final.v --patched $(ECO1_FLOW)/reports/eco/damaged/synth.v \
	  --liberty $(ECO1_LIBERTY) --inserted 'scan_out*' --report $(ECO1_FLOW)/reports/eco/damaged/cones.txt \
	  > $(ECO1_FLOW)/reports/eco/damaged/cones.log 2>&1; \
	line=$$(grep -F "changed $$register: data input differs" $(ECO1_FLOW)/reports/eco/damaged/cones.txt); \
	if [ -n "$$line" ]; then echo "PASS cones finds the damaged register: $$line"; \
	else echo "FAIL cones misses the damaged register $$register, see $(ECO1_FLOW)/reports/eco/damaged"; false; fi

# FINAL STAGE AND VIEWS
# The frozen final stage runs in the ECO's root and writes the ECO's final database, netlist, GDS and
# parasitics there. The views are written by the base's rules from that database into build/eco1/views.
$(ECO1_FLOW)/final.inputs: $(ECO1_FLOW)/eco.inputs flow/scripts/final.tcl flow/scripts/stream_gds.py \
  flow/scripts/layout_image.py FORCE

$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/final.inputs | $(ECO1_FLOW)/clock_eco.odb
	cd $(ECO1) && $(OPENROAD) flow/scripts/final.tcl > build/flow/logs/final.log 2>&1 || \
	  { tail -n 40 $(ECO1_FLOW)/logs/final.log; exit 1; }
	$(call eco1_digest,$@,final)
	cd $(ECO1_FLOW) && md5sum final.def final.v final_power.v final.gds >> reports/final/md5.txt
	cd $(ECO1_FLOW) && for spef in final_ss.spef final_ff.spef; do \
	  echo "$$(grep -v '^\*DATE ' $$spef | md5sum | cut -d' ' -f1)  $$spef without its date line"; done >> reports/final/md5.txt

ECO1_VIEWS := $(ECO1)/views
ECO1_VIEW_SETTINGS := FINAL=$(ECO1_FLOW)/final VIEWS=$(ECO1_VIEWS) VIEWS_REPORTS=$(ECO1_FLOW)/reports/views \
  VIEWS_LOGS=$(ECO1_FLOW)/logs COMMITTED_DIR=views/eco1

eco1-views: $(ECO1_FLOW)/final.odb
	$(MAKE) --no-print-directory views $(ECO1_VIEW_SETTINGS)

eco1-views-commit: $(ECO1_FLOW)/final.odb
	$(MAKE) --no-print-directory views-commit $(ECO1_VIEW_SETTINGS)

# FUNCTION
# The patched model's tests, the ECO's cases against what the patched generator writes, and the sign-off
# command's function checks of the ECO level on its patched RTL and bench.
.PHONY: eco1-function eco1-early
eco1-model-test: $(ECO1)/root.done
	python3 $(ECO1)/tests/test_model.py
	@rm -rf $(ECO1)/cases_check && python3 $(ECO1)/tests/gen_cases.py $(ECO1)/cases_check > /dev/null
	@diff -r tests/cases/eco1 $(ECO1)/cases_check > $(ECO1)/cases_check.log 2>&1 || \
	  { head -n 20 $(ECO1)/cases_check.log; echo "FAIL eco1 cases: tests/cases/eco1 is not what the patched generator writes"; exit 1; }
	@echo "PASS eco1 cases: tests/cases/eco1 is what the patched generator writes"
	@cp -r $(ECO1)/cases_check $(ECO1)/cases_damaged
	@sed -i '1s/^./x/' $(ECO1)/cases_damaged/kernels/expected.hex
	@$(call rejects,diff -r tests/cases/eco1 $(ECO1)/cases_damaged,$(ECO1)/cases_damaged.log,^[<>] ,eco1 cases)
	@rm -rf $(ECO1)/cases_damaged

eco1-function: $(ECO1)/root.done
	signoff run signoff/maggiore_eco1.toml -j $(THREADS) --out build/signoff/eco1_function --only $(FUNCTION_CHECKS)

# The ECO level is not placed in CI, so its early sign-off reads the patched RTL's netlist.
eco1-early: $(ECO1_FLOW)/synth.v
	signoff run signoff/maggiore_eco1.toml --out build/signoff/eco1_early --early $(ECO1_FLOW)/synth.v
