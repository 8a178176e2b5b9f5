# ECO 3 OWN CHECKS
# The base level's own checks run again on the files of ECO 3's root, with the four-state reset on ECO 3's
# patched RTL and netlists. The spare ties follow, with the spares that the ECO has used, then the clock
# arrivals and the GDS layers against ECO 2, the database that the metal-only change starts from. The damaged
# copies are made from ECO 3's final files.
ECO3 ?= build/eco3
ECO3_FLOW ?= $(ECO3)/build/flow
ECO3_OWN ?= $(ECO3)/own_checks
ECO3_DB = $(ECO3_FLOW)/final.odb
ECO3_NETLIST = $(ECO3_FLOW)/final.v
ECO3_CHAINS = $(ECO3_FLOW)/reports/scan_chains.txt
ECO3_USED_SPARES = $(ECO3_FLOW)/reports/eco/used_spares.txt
ECO3_LEAF = $(ECO3_FLOW)/reports/eco/leaf.txt
ECO3_START_FLOW ?= $(ECO2_FLOW)
ECO3_OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

ECO3_TOUCHABLE_DB = $(ECO3_OWN)/damaged/touchable.odb
ECO3_OWN_FILES = OWN=$(ECO3_OWN) PLACE_DB=$(ECO3_TOUCHABLE_DB) FINAL_DB=$(ECO3_DB) \
  FINAL_NETLIST=$(ECO3_NETLIST) SCAN_NETLIST=$(ECO3_NETLIST) SCAN_CHAINS=$(ECO3_CHAINS) \
  XPROP_RTL=$(ECO3)/rtl XPROP_NETLISTS="$(ECO3_FLOW)/synth.v $(ECO3_NETLIST)"

ECO3_OWN_CHECKS := eco3-base-checks eco3-check-scan-spare-fails eco3-check-scan-used-fails \
  eco3-check-spare-ties eco3-check-spare-ties-fails eco3-check-arrivals eco3-check-arrivals-fails \
  eco3-check-gds eco3-check-gds-fails

.PHONY: eco3-own-checks $(ECO3_OWN_CHECKS)

eco3-own-checks:
	@failed=""; \
	for check in $(ECO3_OWN_CHECKS); do \
	  $(ECO3_OWN_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL eco3 own checks:$$failed"; exit 1; fi; \
	echo "PASS eco3 own checks"

# BASE CHECKS
# As in ECO 2, the base's damage scripts start from a copy of the final database without dont_touch.
eco3-base-checks:
	@mkdir -p $(ECO3_OWN)/damaged; status=0; \
	DATABASE=$(ECO3_DB) COPY=$(ECO3_TOUCHABLE_DB) $(OWN_OPENROAD) signoff/scripts/eco2_touchable.tcl \
	  > $(ECO3_OWN)/damaged/touchable.log 2>&1 || \
	  { echo "FAIL own checks: no copy of $(ECO3_DB) without dont_touch, see $(ECO3_OWN)/damaged/touchable.log"; status=1; }; \
	$(ECO3_OWN_MAKE) own-checks $(ECO3_OWN_FILES) || status=1; \
	exit $$status

# SPARE AND USED FLIP-FLOPS IN THE SCAN CHECK
# The first spare flip-flop that the ECO has not used takes its SI from the next group's tie net in one copy
# of the final netlist. In the other, the used flip-flop is taken out of its chain, its successor taking
# the SI net, so the chain is one short of the stitching report.
eco3_damage = mkdir -p $(ECO3_OWN)/damaged && \
  DATABASE=$(ECO3_DB) USED_SPARES=$(ECO3_USED_SPARES) KIND=$(1) $(2) $(OWN_OPENROAD) signoff/scripts/used_spare_damage.tcl \
    > $(ECO3_OWN)/damaged/$(3).log 2>&1 || \
  { echo "FAIL $(4): no $(1) damage, see $(ECO3_OWN)/damaged/$(3).log"; exit 1; }

eco3-check-scan-spare-fails:
	@$(call eco3_damage,si,NETLIST=$(ECO3_OWN)/damaged/scan_spare.v,scan_spare_damage,scan)
	@set -- $$(grep " moved to " $(ECO3_OWN)/damaged/scan_spare_damage.log); flop=$$1; net=$$5; \
	$(call rejects,python3 signoff/scripts/scan_shift.py --netlist $(ECO3_OWN)/damaged/scan_spare.v \
	  --chains $(ECO3_CHAINS) --label damaged_spare --work $(ECO3_OWN),$(ECO3_OWN)/damaged/scan_spare.log,^FAIL scan damaged_spare: 1 faults$(comma) spare flip-flop $$flop is on no chain$(comma) and SI on $$net$(comma) not on its group's tie net,scan)

eco3-check-scan-used-fails:
	@$(call eco3_damage,bypass,NETLIST=$(ECO3_OWN)/damaged/scan_used.v,scan_used_damage,scan)
	@$(call rejects,python3 signoff/scripts/scan_shift.py --netlist $(ECO3_OWN)/damaged/scan_used.v \
	  --chains $(ECO3_CHAINS) --label damaged_used --work $(ECO3_OWN),$(ECO3_OWN)/damaged/scan_used.log,^FAIL scan damaged_used: [0-9]+ faults$(comma) chain [0-9]+ holds [0-9]+ flip-flops in the netlist$(comma) [0-9]+ stitched$$,scan)

# SPARE TIES
# Only the spares that the ECO lists as used may leave their group's tie net.
eco3-check-spare-ties:
	@$(call verdict,DATABASE=$(ECO3_DB) USED_SPARES=$(ECO3_USED_SPARES) $(OWN_OPENROAD) signoff/scripts/spare_ties.tcl,$(ECO3_OWN)/spare_ties.log,spare ties)

# Pin A of the first NAND2 that the ECO has not used is moved onto the next group's tie net.
eco3-check-spare-ties-fails:
	@$(call eco3_damage,input,COPY=$(ECO3_OWN)/damaged/spare_input.odb,spare_input_damage,spare ties)
	@set -- $$(grep " moved to " $(ECO3_OWN)/damaged/spare_input_damage.log); \
	$(call rejects,DATABASE=$(ECO3_OWN)/damaged/spare_input.odb USED_SPARES=$(ECO3_USED_SPARES) $(OWN_OPENROAD) signoff/scripts/spare_ties.tcl,$(ECO3_OWN)/damaged/spare_ties.log,^FAIL spare ties .*: [0-9]+ faults in [0-9]+ groups$(comma) first: $$1 $$2 is on $$5$(comma) not on,spare ties)

# CLOCK ARRIVALS
# Every register keeps its clock arrival within 0.5 ps of ECO 2's at SS and at FF, but for those on the leaf
# that the new flip-flop joins. The leaf is named by the ECO's report as "leaf <net>".
ECO3_ARRIVALS = $(ECO3_OWN)/arrivals
eco3_arrivals = DATABASE=$(1)/final.odb SPEF=$(1)/final_ff.spef OUTPUT=$(ECO3_ARRIVALS)/$(2).txt \
  $(OWN_OPENROAD) eco/eco3/arrivals.tcl > $(ECO3_ARRIVALS)/$(2).log 2>&1 || \
  { echo "FAIL arrivals: no clock arrivals from $(1)/final.odb, see $(ECO3_ARRIVALS)/$(2).log"; false; }
eco3_leaf = leaf=$$(sed -n 's/^leaf \([^ ]*\)$$/\1/p' $(ECO3_LEAF) 2>/dev/null); \
  [ -n "$$leaf" ] && [ "$$(grep -c '' $(ECO3_LEAF))" -eq 1 ] || \
  { echo "FAIL arrivals: $(ECO3_LEAF) is not one line 'leaf <net>'"; false; }

eco3-check-arrivals:
	@rm -rf $(ECO3_ARRIVALS) && mkdir -p $(ECO3_ARRIVALS)
	@$(call verdict,{ $(eco3_leaf); } && { $(call eco3_arrivals,$(ECO3_START_FLOW),start); } && \
	  { $(call eco3_arrivals,$(ECO3_FLOW),final); } && python3 eco/eco3/compare_arrivals.py --start $(ECO3_ARRIVALS)/start.txt --final $(ECO3_ARRIVALS)/final.txt \
	  --leaf "$$leaf" --label eco3 --report $(ECO3_ARRIVALS)/moves.tsv,$(ECO3_ARRIVALS)/compare.log,arrivals)

# A copy of ECO 3's arrivals in which the first register off the leaf moves 0.6 ps further at SS, in the
# direction of its own move.
eco3-check-arrivals-fails:
	@for side in start final; do \
	  test -s $(ECO3_ARRIVALS)/$$side.txt || { echo "FAIL arrivals: no $$side arrivals, run eco3-check-arrivals first"; exit 1; }; \
	done
	@mkdir -p $(ECO3_OWN)/damaged
	@$(eco3_leaf) || exit 1; leaf=$$(echo "$$leaf" | tr -d '\\'); \
	awk -v leaf="$$leaf" 'NR == FNR { start[$$1] = $$3; next } \
	  !done && $$2 != leaf && ($$1 in start) { $$3 = sprintf("%.3f", $$3 + ($$3 + 0 < start[$$1] + 0 ? -0.6 : 0.6)); \
	    print $$1 > "/dev/stderr"; done = 1 } { print }' \
	  $(ECO3_ARRIVALS)/start.txt $(ECO3_ARRIVALS)/final.txt > $(ECO3_OWN)/damaged/arrivals.txt 2> $(ECO3_OWN)/damaged/arrivals_pin.txt
	@pin=$$(cat $(ECO3_OWN)/damaged/arrivals_pin.txt); \
	[ -n "$$pin" ] || { echo "FAIL arrivals: no register off the leaf to move"; exit 1; }; \
	pattern=$$(printf '%s' "$$pin" | sed 's/[][\\.$$*^()+?{}|]/\\&/g'); \
	$(eco3_leaf) || exit 1; \
	$(call rejects,python3 eco/eco3/compare_arrivals.py --start $(ECO3_ARRIVALS)/start.txt --final $(ECO3_OWN)/damaged/arrivals.txt \
	  --leaf "$$leaf" --label damaged,$(ECO3_OWN)/damaged/arrivals.log,^FAIL arrivals damaged: 1 faults$(comma) first: $$pattern moves [-+][0-9.]+ ps at SS$$,arrivals)

# GDS LAYERS
# Only layers from M1 up may differ from ECO 2's GDS. Release 1.2's GDS against release 1.3's, where ECO 2
# placed the spare groups, must fail on the front-end layers.
ECO3_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

eco3-check-gds:
	@$(call verdict,$(ECO3_GDS_PYTHON) eco/eco3/gds_layers.py --start $(ECO3_START_FLOW)/final.gds \
	  --final $(ECO3_FLOW)/final.gds --label eco3,$(ECO3_OWN)/gds_layers.log,gds layers)

eco3-check-gds-fails:
	@$(call rejects,$(ECO3_GDS_PYTHON) eco/eco3/gds_layers.py --start $(ECO1_FLOW)/final.gds \
	  --final $(ECO2_FLOW)/final.gds --label release_1.2_1.3,$(ECO3_OWN)/damaged/gds_layers.log,^FAIL gds layers release_1.2_1.3: layer\(s\) below M1 differ: .*Active drawing,gds layers)
