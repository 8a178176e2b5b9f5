# ECO 3: BUSY UNTIL THE LAST BEAT HAS LEFT
# The patches go on top of ECO 1's patched copies, since ECO 2 changed no RTL. The frozen synthesis and final
# scripts run in a root of its own, build/eco3, beside a link to flow/, so nothing of ECO 3 writes into
# build/flow or another ECO's root.
ECO3 := build/eco3
ECO3_FLOW := $(ECO3)/build/flow
ECO3_PATCHES := $(wildcard eco/eco3/rtl.patch eco/eco3/model.patch eco/eco3/bench.patch)
ECO3_RTL := $(addprefix $(ECO3)/,$(RTL))

eco3_logged = mkdir -p $(ECO3_FLOW)/logs && $(1) > $(ECO3_FLOW)/logs/$(2).log 2>&1 || \
  { tail -n 40 $(ECO3_FLOW)/logs/$(2).log; exit 1; }
eco3_digest = mkdir -p $(ECO3_FLOW)/reports/$(2) && \
  $(call eco3_logged,DIGEST_DB=$(1) DIGEST_REPORT=$(ECO3_FLOW)/reports/$(2)/md5.txt $(OPENROAD) flow/scripts/digest.tcl,digest_$(2))

.PHONY: eco3-root eco3-synth eco3-stage eco3-final eco3-views eco3-views-commit eco3-function eco3-early

eco3-root: $(ECO3)/root.done
eco3-synth: $(ECO3_FLOW)/synth.v
eco3-stage: $(ECO3_FLOW)/clock_eco.odb
eco3-final: $(ECO3_FLOW)/final.odb

$(ECO3)/%.inputs:
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED COPIES
$(ECO3)/root.inputs: $(ECO1)/root.inputs $(ECO3_PATCHES) design.json eco/eco1/design.py FORCE

$(ECO3)/root.done: $(ECO3)/root.inputs | $(ECO1)/root.done
	rm -rf $(ECO3)/rtl $(ECO3)/model $(ECO3)/tb $(ECO3)/tests
	mkdir -p $(ECO3)
	cd $(ECO1) && tar cf - $(ECO1_COPIES) | tar xf - -C $(CURDIR)/$(ECO3)
	ln -sfn $(CURDIR)/flow $(ECO3)/flow
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/eco1/design.py --base design.json --root $(ECO3) --cases tests/cases/eco1 > $(ECO3)/design.json
	touch $@

$(ECO3_RTL) $(ECO3)/design.json: $(ECO3)/root.done

# SYNTHESIS
# The frozen synthesis script on the patched RTL. Its netlist is the level's files.synth and the source of
# the new register's next-state function.
$(ECO3_FLOW)/synth.inputs: $(ECO3_RTL) flow/scripts/synth.tcl $(SETTINGS) FORCE

$(ECO3_FLOW)/synth.v: $(ECO3_FLOW)/synth.inputs
	@mkdir -p $(ECO3_FLOW)/logs
	cd $(ECO3) && RTL_FILES="$(RTL)" yosys -c flow/scripts/synth.tcl > build/flow/logs/synth.log 2>&1 || \
	  { tail -n 40 $(ECO3_FLOW)/logs/synth.log; exit 1; }
	mkdir -p $(ECO3_FLOW)/reports/synth && md5sum $@ > $(ECO3_FLOW)/reports/synth/md5.txt

# ECO STAGE
# The choice of group, leaf and chain place, the trial join at TT, the new connections, the scratch route of
# the changed nets with every other net held, and the splice of their wires into the patched database. The
# whole block is then timed on an extraction of its own, at SS and FF and for clock-pin slew at TT, and
# every register's clock arrival is compared with the start's. The checked database takes the place of the
# base's clock stage, which the frozen final stage reads.
ECO3_SCRIPTS := eco/eco3/choose.tcl eco/eco3/trial.tcl eco/eco3/eco.tcl eco/eco3/route.py eco/eco3/splice.py \
  eco/eco3/eco_timing.tcl eco/eco3/eco_slew.tcl eco/eco3/procs.tcl eco/eco3/arrivals.tcl eco/eco3/compare_arrivals.py \
  eco/eco1/procs.tcl flow/scripts/extract.tcl
ECO3_REPORTS := $(ECO3_FLOW)/reports/eco
ECO3_START := $(ECO2_FLOW)/final

$(ECO3_FLOW)/eco.inputs: $(ECO2_FLOW)/final.inputs $(ECO3_SCRIPTS) $(SETTINGS) $(TOOLS) FORCE

$(ECO3_FLOW)/clock_eco.odb: $(ECO3_FLOW)/eco.inputs | $(ECO2_FLOW)/final.odb
	@mkdir -p $(ECO3_REPORTS) && ln -sfn $(CURDIR)/flow $(ECO3)/flow
	$(call eco3_logged,START_DB=$(ECO3_START).odb START_SPEF=$(ECO3_START)_ff.spef ECO_REPORTS=$(ECO3_REPORTS) \
	  THREADS=$(THREADS) openroad -no_init -exit eco/eco3/choose.tcl,choose)
	$(call eco3_logged,START_DB=$(ECO3_START).odb START_SPEF=$(ECO3_START)_ff.spef ECO_REPORTS=$(ECO3_REPORTS) \
	  THREADS=$(THREADS) openroad -no_init -exit eco/eco3/trial.tcl,trial)
	$(call eco3_logged,START_DB=$(ECO3_START).odb ECO_REPORTS=$(ECO3_REPORTS) PATCHED_DB=$(ECO3_FLOW)/eco_patched.odb \
	  PATCHED_DEF=$(ECO3_FLOW)/eco_patched.def CHAIN_REPORT=$(ECO3_FLOW)/reports/scan_chains.txt THREADS=$(THREADS) \
	  openroad -no_init -exit eco/eco3/eco.tcl,eco)
	$(call eco3_logged,PATCHED_DEF=$(ECO3_FLOW)/eco_patched.def CHANGED_NETS=$(ECO3_REPORTS)/changed_nets.txt \
	  ECO_REPORTS=$(ECO3_REPORTS) ROUTED_DEF=$(ECO3_FLOW)/eco_scratch.def THREADS=$(ROUTE_THREADS) \
	  openroad -python -no_init -exit eco/eco3/route.py,route)
	$(call eco3_logged,PATCHED_DB=$(ECO3_FLOW)/eco_patched.odb PATCHED_DEF=$(ECO3_FLOW)/eco_patched.def ROUTED_DEF=$(ECO3_FLOW)/eco_scratch.def \
	  CHANGED_NETS=$(ECO3_REPORTS)/changed_nets.txt OUTPUT_DB=$(ECO3_FLOW)/eco_route.odb \
	  SPLICE_REPORT=$(ECO3_REPORTS)/splice.txt openroad -python -no_init -exit eco/eco3/splice.py,splice)
	$(call eco3_digest,$(ECO3_FLOW)/eco_route.odb,eco_route)
	$(call eco3_logged,DATABASE=$(ECO3_FLOW)/eco_route.odb SPEF=$(ECO3_FLOW)/eco_route.spef THREADS=$(REPAIR_THREADS) \
	  openroad -no_init -exit flow/scripts/extract.tcl,eco_route_extract)
	$(call eco3_logged,INPUT_DB=$(ECO3_FLOW)/eco_route.odb INPUT_SPEF=$(ECO3_FLOW)/eco_route.spef \
	  ECO_REPORTS=$(ECO3_REPORTS) THREADS=$(ROUTE_THREADS) openroad -no_init -exit eco/eco3/eco_timing.tcl,eco_timing)
	$(call eco3_logged,INPUT_DB=$(ECO3_FLOW)/eco_route.odb INPUT_SPEF=$(ECO3_FLOW)/eco_route.spef \
	  ECO_REPORTS=$(ECO3_REPORTS) THREADS=$(ROUTE_THREADS) openroad -no_init -exit eco/eco3/eco_slew.tcl,eco_slew)
	$(call eco3_logged,DATABASE=$(ECO3_START).odb SPEF=$(ECO3_START)_ff.spef OUTPUT=$(ECO3_REPORTS)/arrivals_start.txt \
	  THREADS=$(ROUTE_THREADS) openroad -no_init -exit eco/eco3/arrivals.tcl,arrivals_start)
	$(call eco3_logged,DATABASE=$(ECO3_FLOW)/eco_route.odb SPEF=$(ECO3_FLOW)/eco_route.spef \
	  OUTPUT=$(ECO3_REPORTS)/arrivals_eco.txt THREADS=$(ROUTE_THREADS) openroad -no_init -exit eco/eco3/arrivals.tcl,arrivals_eco)
	python3 eco/eco3/compare_arrivals.py --start $(ECO3_REPORTS)/arrivals_start.txt --final $(ECO3_REPORTS)/arrivals_eco.txt \
	  --leaf $$(sed -n 's/^leaf //p' $(ECO3_REPORTS)/leaf.txt) --label "ECO 3 stage" --report $(ECO3_REPORTS)/arrivals.txt
	cp $(ECO3_FLOW)/eco_route.odb $@

# FINAL STAGE AND VIEWS
# The frozen final stage runs in the ECO's root, and the base's view rules write the views from its final
# database into build/eco3/views.
$(ECO3_FLOW)/final.inputs: $(ECO3_FLOW)/eco.inputs flow/scripts/final.tcl flow/scripts/stream_gds.py \
  flow/scripts/layout_image.py FORCE

$(ECO3_FLOW)/final.odb: $(ECO3_FLOW)/final.inputs | $(ECO3_FLOW)/clock_eco.odb
	cd $(ECO3) && $(OPENROAD) flow/scripts/final.tcl > build/flow/logs/final.log 2>&1 || \
	  { tail -n 40 $(ECO3_FLOW)/logs/final.log; exit 1; }
	$(call eco3_digest,$@,final)
	cd $(ECO3_FLOW) && md5sum final.def final.v final_power.v final.gds >> reports/final/md5.txt
	cd $(ECO3_FLOW) && for spef in final_ss.spef final_ff.spef; do \
	  echo "$$(grep -v '^\*DATE ' $$spef | md5sum | cut -d' ' -f1)  $$spef without its date line"; done >> reports/final/md5.txt

ECO3_VIEWS := $(ECO3)/views
ECO3_VIEW_SETTINGS := FINAL=$(ECO3_FLOW)/final VIEWS=$(ECO3_VIEWS) VIEWS_REPORTS=$(ECO3_FLOW)/reports/views \
  VIEWS_LOGS=$(ECO3_FLOW)/logs COMMITTED_DIR=views/eco3

eco3-views: $(ECO3_FLOW)/final.odb
	$(MAKE) --no-print-directory views $(ECO3_VIEW_SETTINGS)

eco3-views-commit: $(ECO3_FLOW)/final.odb
	$(MAKE) --no-print-directory views-commit $(ECO3_VIEW_SETTINGS)

# FUNCTION
# The level's function checks read the patched copies in build/eco3. The level is not placed in CI, so its
# early sign-off reads the patched RTL's netlist.
eco3-function: $(ECO3)/root.done
	signoff run signoff/maggiore_eco3.toml -j $(THREADS) --out build/signoff/eco3_function --only $(FUNCTION_CHECKS)

eco3-early: $(ECO3_FLOW)/synth.v
	signoff run signoff/maggiore_eco3.toml --out build/signoff/eco3_early --early $(ECO3_FLOW)/synth.v
