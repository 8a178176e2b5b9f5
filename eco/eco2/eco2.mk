# ECO 2: SPARE CELLS AND UNUSED CELLS
# The function is ECO 1's, so the level reads ECO 1's patched RTL, bench, cases and netlist. The frozen
# final stage runs in a root of its own, build/eco2, beside a link to flow/, so nothing of ECO 2 writes into
# build/flow or build/eco1, whose final databases stay as the base's and ECO 1's digests record them.
ECO2 := build/eco2
ECO2_FLOW := $(ECO2)/build/flow

eco2_logged = mkdir -p $(ECO2_FLOW)/logs && $(1) > $(ECO2_FLOW)/logs/$(2).log 2>&1 || \
  { tail -n 40 $(ECO2_FLOW)/logs/$(2).log; exit 1; }
eco2_digest = mkdir -p $(ECO2_FLOW)/reports/$(2) && \
  $(call eco2_logged,DIGEST_DB=$(1) DIGEST_REPORT=$(ECO2_FLOW)/reports/$(2)/md5.txt $(OPENROAD) flow/scripts/digest.tcl,digest_$(2))

.PHONY: eco2-stage eco2-final eco2-views eco2-views-commit eco2-function eco2-early

eco2-stage: $(ECO2_FLOW)/clock_eco.odb
eco2-final: $(ECO2_FLOW)/final.odb

$(ECO2)/%.inputs:
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO STAGE
# The sweep and the spare groups go into ECO 1's final database, which is routed again only on the nets
# that lost a pin and on the tie nets. The whole block is then timed on an extraction of its own. The
# checked database takes the place of the base's clock stage, which the frozen final stage reads.
ECO2_SCRIPTS := eco/eco2/eco.tcl eco/eco2/eco_timing.tcl eco/eco2/spares.py eco/eco1/procs.tcl flow/scripts/extract.tcl

$(ECO2_FLOW)/eco.inputs: $(ECO1_FLOW)/final.inputs $(ECO2_SCRIPTS) $(SETTINGS) $(TOOLS) FORCE

$(ECO2_FLOW)/clock_eco.odb: $(ECO2_FLOW)/eco.inputs | $(ECO1_FLOW)/final.odb
	@mkdir -p $(ECO2) && ln -sfn $(CURDIR)/flow $(ECO2)/flow
	$(call eco2_logged,START_DB=$(ECO1_FLOW)/final.odb START_SPEF=$(ECO1_FLOW)/final_ff.spef \
	  OUTPUT_DB=$(ECO2_FLOW)/eco_route.odb ECO_REPORTS=$(ECO2_FLOW)/reports/eco \
	  CHAIN_REPORT=$(ECO2_FLOW)/reports/scan_chains.txt THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -exit eco/eco2/eco.tcl,eco)
	$(call eco2_digest,$(ECO2_FLOW)/eco_route.odb,eco_route)
	$(call eco2_logged,DATABASE=$(ECO2_FLOW)/eco_route.odb SPEF=$(ECO2_FLOW)/eco_route.spef THREADS=$(REPAIR_THREADS) \
	  openroad -no_init -exit flow/scripts/extract.tcl,eco_route_extract)
	$(call eco2_logged,INPUT_DB=$(ECO2_FLOW)/eco_route.odb INPUT_SPEF=$(ECO2_FLOW)/eco_route.spef \
	  ECO_REPORTS=$(ECO2_FLOW)/reports/eco THREADS=$(ROUTE_THREADS) openroad -no_init -exit eco/eco2/eco_timing.tcl,eco_timing)
	cp $(ECO2_FLOW)/eco_route.odb $@

# FINAL STAGE AND VIEWS
# The frozen final stage runs in the ECO's root, and the base's view rules write the views from its final
# database into build/eco2/views.
$(ECO2_FLOW)/final.inputs: $(ECO2_FLOW)/eco.inputs flow/scripts/final.tcl flow/scripts/stream_gds.py \
  flow/scripts/layout_image.py FORCE

$(ECO2_FLOW)/final.odb: $(ECO2_FLOW)/final.inputs | $(ECO2_FLOW)/clock_eco.odb
	cd $(ECO2) && $(OPENROAD) flow/scripts/final.tcl > build/flow/logs/final.log 2>&1 || \
	  { tail -n 40 $(ECO2_FLOW)/logs/final.log; exit 1; }
	$(call eco2_digest,$@,final)
	cd $(ECO2_FLOW) && md5sum final.def final.v final_power.v final.gds >> reports/final/md5.txt
	cd $(ECO2_FLOW) && for spef in final_ss.spef final_ff.spef; do \
	  echo "$$(grep -v '^\*DATE ' $$spef | md5sum | cut -d' ' -f1)  $$spef without its date line"; done >> reports/final/md5.txt

ECO2_VIEWS := $(ECO2)/views
ECO2_VIEW_SETTINGS := FINAL=$(ECO2_FLOW)/final VIEWS=$(ECO2_VIEWS) VIEWS_REPORTS=$(ECO2_FLOW)/reports/views \
  VIEWS_LOGS=$(ECO2_FLOW)/logs COMMITTED_DIR=views/eco2

eco2-views: $(ECO2_FLOW)/final.odb
	$(MAKE) --no-print-directory views $(ECO2_VIEW_SETTINGS)

eco2-views-commit: $(ECO2_FLOW)/final.odb
	$(MAKE) --no-print-directory views-commit $(ECO2_VIEW_SETTINGS)

# FUNCTION
# The level's lock and design checks read ECO 1's patched copies. The level is not placed in CI, so its
# early sign-off reads ECO 1's patched netlist.
eco2-function: $(ECO1)/root.done
	signoff run signoff/maggiore_eco2.toml -j $(THREADS) --out build/signoff/eco2_function --only lock,design

eco2-early: $(ECO1_FLOW)/synth.v
	signoff run signoff/maggiore_eco2.toml --out build/signoff/eco2_early --early $(ECO1_FLOW)/synth.v

# GROUP REPORT
# For each spare group, its extent, the nearest core_clk leaf that a spare flip-flop may join, and the nets
# whose wires the ECO changed around it. The table of the specification is written from these reports.
ECO2_GROUPS := $(ECO2_FLOW)/reports/eco/groups.txt
ECO2_NETS := $(ECO2_FLOW)/reports/eco/nets_by_group.txt

.PHONY: eco2-group-table
$(ECO2_GROUPS): $(ECO2_FLOW)/final.odb eco/eco2/spare_report.tcl
	$(call eco2_logged,DATABASE=$(ECO2_FLOW)/final.odb SPEF=$(ECO2_FLOW)/final_ff.spef REPORT=$@ \
	  THREADS=$(ROUTE_THREADS) openroad -no_init -exit eco/eco2/spare_report.tcl,spare_report)

$(ECO2_NETS): $(ECO2_GROUPS) eco/eco2/changed_nets.py
	python3 eco/eco2/changed_nets.py --start $(ECO1_FLOW)/final.def --final $(ECO2_FLOW)/final.def \
	  --groups $(ECO2_GROUPS) --sweep $(ECO2_FLOW)/reports/eco/sweep.txt --report $@

# The table also gives the leaves that ECO 3's rules allow, so it is written by ECO 3's spare-group-table.
eco2-group-table: spare-group-table
