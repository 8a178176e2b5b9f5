# BACK END
# Clock tree, routing, final database and hand-off views, in the stages and with the hashes of the Makefile.
# Detailed routing runs at eight threads, pinned so that a rebuild repeats it exactly.
ROUTE_THREADS ?= 8
VIEWS := build/views
DESIGN := maggiore

.PHONY: cts global_route route final views

cts: $(FLOW)/cts.odb
global_route: $(FLOW)/global_route.odb
route: $(FLOW)/route.odb
final: $(FLOW)/final.odb
views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib $(VIEWS)/$(DESIGN).v \
  $(VIEWS)/$(DESIGN)_ss.spef $(VIEWS)/$(DESIGN)_ff.spef $(VIEWS)/$(DESIGN).gds $(VIEWS)/func.sdc $(VIEWS)/shift.sdc

$(FLOW)/cts.inputs: $(FLOW)/place.inputs flow/scripts/cts.tcl flow/scripts/clock_report.tcl FORCE
$(FLOW)/global_route.inputs: $(FLOW)/cts.inputs flow/scripts/global_route.tcl FORCE
$(FLOW)/route.inputs: $(FLOW)/global_route.inputs flow/scripts/detailed_route.tcl FORCE
$(FLOW)/final.inputs: $(FLOW)/route.inputs flow/scripts/final.tcl flow/scripts/stream_gds.py flow/scripts/layout_image.py FORCE
$(FLOW)/views.inputs: $(FLOW)/final.inputs flow/scripts/views.tcl FORCE

$(FLOW)/cts.odb: $(FLOW)/cts.inputs | $(FLOW)/place.odb
	$(call logged,$(OPENROAD) flow/scripts/cts.tcl,cts)

$(FLOW)/global_route.odb: $(FLOW)/global_route.inputs | $(FLOW)/cts.odb
	$(call logged,$(OPENROAD) flow/scripts/global_route.tcl,global_route)

# Detailed routing repeats exactly only at one thread count, which the log records.
$(FLOW)/route.odb: $(FLOW)/route.inputs | $(FLOW)/global_route.odb
	$(call logged,THREADS=$(ROUTE_THREADS) openroad -no_init -exit flow/scripts/detailed_route.tcl,detailed_route)

$(FLOW)/final.odb: $(FLOW)/final.inputs | $(FLOW)/route.odb
	$(call logged,$(OPENROAD) flow/scripts/final.tcl,final)

# HAND-OFF VIEWS
$(VIEWS)/$(DESIGN)_%.lib: $(FLOW)/views.inputs | $(FLOW)/final.odb
	$(call logged,CORNER=$* VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/scripts/views.tcl,views_$*)

$(VIEWS)/$(DESIGN).lef: $(FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW)/final.lef $@

$(VIEWS)/$(DESIGN).v: $(FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW)/final.v $@

$(VIEWS)/$(DESIGN).gds: $(FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW)/final.gds $@

$(VIEWS)/$(DESIGN)_%.spef: $(FLOW)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW)/final_$*.spef $@

$(VIEWS)/%.sdc: flow/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
