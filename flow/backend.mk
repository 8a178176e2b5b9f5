# BACK END
# Clock tree, routing, final database and hand-off views, in the stages and with the hashes of the Makefile.
VIEWS := build/views
DESIGN := maggiore

.PHONY: cts global_route route hold_eco clock_eco final

cts: $(FLOW)/cts.odb
global_route: $(FLOW)/global_route.odb
route: $(FLOW)/route.odb
hold_eco: $(FLOW)/hold_eco.odb
clock_eco: $(FLOW)/clock_eco.odb
final: $(FLOW)/final.odb

$(FLOW)/cts.inputs: $(FLOW)/place.inputs flow/scripts/cts.tcl flow/scripts/clock_report.tcl flow/scripts/hold_buffers.tcl \
  FORCE
$(FLOW)/global_route.inputs: $(FLOW)/cts.inputs flow/scripts/global_route.tcl FORCE
$(FLOW)/route.inputs: $(FLOW)/global_route.inputs flow/scripts/detailed_route.tcl FORCE
$(FLOW)/hold_eco.inputs: $(FLOW)/route.inputs flow/scripts/extract.tcl flow/scripts/hold_buffers.tcl flow/scripts/hold_eco.tcl FORCE
$(FLOW)/clock_eco.inputs: $(FLOW)/hold_eco.inputs flow/scripts/extract.tcl flow/scripts/clock_eco.tcl FORCE
$(FLOW)/final.inputs: $(FLOW)/clock_eco.inputs flow/scripts/final.tcl flow/scripts/stream_gds.py flow/scripts/layout_image.py FORCE

$(FLOW)/cts.odb: $(FLOW)/cts.inputs | $(FLOW)/place.odb
	$(call logged,$(OPENROAD) flow/scripts/cts.tcl,cts)
	$(call digest,$@,cts)

$(FLOW)/global_route.odb: $(FLOW)/global_route.inputs | $(FLOW)/cts.odb
	$(call logged,THREADS=$(REPAIR_THREADS) openroad -no_init -exit flow/scripts/global_route.tcl,global_route)
	$(call digest,$@,global_route)

# Detailed routing repeats exactly only at one thread count, which the log records.
$(FLOW)/route.odb: $(FLOW)/route.inputs | $(FLOW)/global_route.odb
	$(call logged,THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/scripts/detailed_route.tcl,detailed_route)
	$(call digest,$@,detailed_route)

# Hold is repaired in two rounds, the first on parasitics extracted from the routed database in a session
# of its own, the second on those of the first round's result.
$(FLOW)/hold_eco.odb: $(FLOW)/hold_eco.inputs | $(FLOW)/route.odb
	$(call logged,DATABASE=$(FLOW)/route.odb SPEF=$(FLOW)/route.spef THREADS=$(REPAIR_THREADS) openroad -no_init -exit \
	  flow/scripts/extract.tcl,route_extract)
	$(call logged,ROUND=1 INPUT_DB=$(FLOW)/route.odb INPUT_SPEF=$(FLOW)/route.spef OUTPUT_DB=$(FLOW)/hold_eco_1.odb \
	  THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/scripts/hold_eco.tcl,hold_eco_1)
	$(call digest,$(FLOW)/hold_eco_1.odb,hold_eco_1)
	$(call logged,ROUND=2 INPUT_DB=$(FLOW)/hold_eco_1.odb INPUT_SPEF=$(FLOW)/hold_eco_1.spef OUTPUT_DB=$@ \
	  THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/scripts/hold_eco.tcl,hold_eco_2)
	$(call digest,$@,hold_eco_2)

# Clock leaves whose pins' slew reads over the limit are split, on parasitics extracted from the hold rounds'
# result in a session of its own.
$(FLOW)/clock_eco.odb: $(FLOW)/clock_eco.inputs | $(FLOW)/hold_eco.odb
	$(call logged,DATABASE=$(FLOW)/hold_eco.odb SPEF=$(FLOW)/hold_eco.spef THREADS=$(REPAIR_THREADS) openroad -no_init -exit \
	  flow/scripts/extract.tcl,hold_eco_extract)
	$(call logged,THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/scripts/clock_eco.tcl,clock_eco)
	$(call digest,$@,clock_eco)

$(FLOW)/final.odb: $(FLOW)/final.inputs | $(FLOW)/clock_eco.odb
	$(call logged,$(OPENROAD) flow/scripts/final.tcl,final)
	$(call digest,$@,final)
	cd $(FLOW) && md5sum final.def final.v final_power.v final.gds >> reports/final/md5.txt
	cd $(FLOW) && for spef in final_ss.spef final_ff.spef; do \
	  echo "$$(grep -v '^\*DATE ' $$spef | md5sum | cut -d' ' -f1)  $$spef without its date line"; done >> reports/final/md5.txt

include flow/views.mk

# STAGE DIGESTS
# One file of every stage's digests in flow order, for comparing two builds with diff.
STAGES := synth floorplan pdn scan_swap place cts global_route detailed_route hold_eco_1 hold_eco_2 clock_eco final

.PHONY: digests
digests: $(FLOW)/final.odb
	@for stage in $(STAGES); do \
	  test -f $(FLOW)/reports/$$stage/md5.txt || { echo "no digest of the $$stage stage"; exit 1; }; \
	  sed "s/^/$$stage: /" $(FLOW)/reports/$$stage/md5.txt; \
	done > $(FLOW)/reports/digests.txt
	@cat $(FLOW)/reports/digests.txt
