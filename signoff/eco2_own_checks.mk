# ECO 2 OWN CHECKS
# The base level's own checks run again on the files of ECO 2's root, followed by the checks of the spare
# groups and of the sweep. ECO 2 changes no RTL, so the four-state reset runs on ECO 1's patched RTL and
# synthesized netlist beside ECO 2's final netlist. The damaged copies are made from ECO 2's final files.
ECO2 ?= build/eco2
ECO2_FLOW ?= $(ECO2)/build/flow
ECO2_OWN ?= $(ECO2)/own_checks
ECO2_DB = $(ECO2_FLOW)/final.odb
ECO2_NETLIST = $(ECO2_FLOW)/final.v
ECO2_CHAINS = $(ECO2_FLOW)/reports/scan_chains.txt
ECO2_SWEEP = $(ECO2_FLOW)/reports/eco/sweep.txt
ECO2_UNSWEPT_DB ?= $(ECO1_FLOW)/final.odb
ECO2_OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

ECO2_TOUCHABLE_DB = $(ECO2_OWN)/damaged/touchable.odb
ECO2_OWN_FILES = OWN=$(ECO2_OWN) PLACE_DB=$(ECO2_TOUCHABLE_DB) FINAL_DB=$(ECO2_DB) \
  FINAL_NETLIST=$(ECO2_NETLIST) SCAN_NETLIST=$(ECO2_NETLIST) SCAN_CHAINS=$(ECO2_CHAINS) \
  XPROP_RTL=$(ECO1)/rtl XPROP_NETLISTS="$(ECO1_FLOW)/synth.v $(ECO2_NETLIST)"

ECO2_OWN_CHECKS := eco2-base-checks eco2-check-scan-spare-fails eco2-check-spare-ties eco2-check-spare-ties-fails \
  eco2-check-spare-reach eco2-check-spare-reach-fails eco2-check-unloaded eco2-check-unloaded-fails

.PHONY: eco2-own-checks $(ECO2_OWN_CHECKS)

eco2-own-checks:
	@failed=""; \
	for check in $(ECO2_OWN_CHECKS); do \
	  $(ECO2_OWN_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL eco2 own checks:$$failed"; exit 1; fi; \
	echo "PASS eco2 own checks"

# BASE CHECKS
# The base's damage scripts swap and reconnect cells, which the database refuses on the spares, so their
# source is a copy of the final database without dont_touch.
eco2-base-checks:
	@mkdir -p $(ECO2_OWN)/damaged; status=0; \
	DATABASE=$(ECO2_DB) COPY=$(ECO2_TOUCHABLE_DB) $(OWN_OPENROAD) signoff/scripts/eco2_touchable.tcl \
	  > $(ECO2_OWN)/damaged/touchable.log 2>&1 || \
	  { echo "FAIL own checks: no copy of $(ECO2_DB) without dont_touch, see $(ECO2_OWN)/damaged/touchable.log"; status=1; }; \
	$(ECO2_OWN_MAKE) own-checks $(ECO2_OWN_FILES) || status=1; \
	exit $$status

# SPARE FLIP-FLOPS IN THE SCAN CHECK
# The first group's flop0 takes its SI from the second group's tie net in a copy of the final netlist.
eco2-check-scan-spare-fails:
	@mkdir -p $(ECO2_OWN)/damaged
	@python3 signoff/scripts/spare_flop_damage.py --netlist $(ECO2_NETLIST) --output $(ECO2_OWN)/damaged/scan_spare.v \
	  > $(ECO2_OWN)/damaged/scan_spare_damage.log 2>&1 || \
	  { echo "FAIL scan: no spare flip-flop to damage, see $(ECO2_OWN)/damaged/scan_spare_damage.log"; exit 1; }
	@read flop net < $(ECO2_OWN)/damaged/scan_spare_damage.log; \
	$(call rejects,python3 signoff/scripts/scan_shift.py --netlist $(ECO2_OWN)/damaged/scan_spare.v \
	  --chains $(ECO2_CHAINS) --label damaged_spare --work $(ECO2_OWN),$(ECO2_OWN)/damaged/scan_spare.log,^FAIL scan damaged_spare: 1 faults$(comma) spare flip-flop $$flop is on no chain$(comma) and SI on $$net$(comma) not on its group's tie net,scan)

# SPARE TIES
eco2-check-spare-ties:
	@$(call verdict,DATABASE=$(ECO2_DB) $(OWN_OPENROAD) signoff/scripts/spare_ties.tcl,$(ECO2_OWN)/spare_ties.log,spare ties)

# Pin A of the first group's first NAND2 is moved onto the second group's tie net.
eco2-check-spare-ties-fails:
	@mkdir -p $(ECO2_OWN)/damaged
	@DATABASE=$(ECO2_DB) KIND=input COPY=$(ECO2_OWN)/damaged/spare_input.odb $(OWN_OPENROAD) signoff/scripts/spare_damage.tcl \
	  > $(ECO2_OWN)/damaged/spare_input_damage.log 2>&1 || \
	  { echo "FAIL spare ties: no spare input to damage, see $(ECO2_OWN)/damaged/spare_input_damage.log"; exit 1; }
	@set -- $$(grep " moved to " $(ECO2_OWN)/damaged/spare_input_damage.log); \
	$(call rejects,DATABASE=$(ECO2_OWN)/damaged/spare_input.odb $(OWN_OPENROAD) signoff/scripts/spare_ties.tcl,$(ECO2_OWN)/damaged/spare_ties.log,^FAIL spare ties .*: [0-9]+ faults in [0-9]+ groups$(comma) first: $$1 $$2 is on $$5$(comma) not on,spare ties)

# SPARE REACH
eco2-check-spare-reach:
	@$(call verdict,DATABASE=$(ECO2_DB) $(OWN_OPENROAD) signoff/scripts/spare_reach.tcl,$(ECO2_OWN)/spare_reach.log,spare reach)

# The group whose loss leaves its cells farthest from another centre is removed.
eco2-check-spare-reach-fails:
	@mkdir -p $(ECO2_OWN)/damaged
	@DATABASE=$(ECO2_DB) KIND=group COPY=$(ECO2_OWN)/damaged/spare_group.odb $(OWN_OPENROAD) signoff/scripts/spare_damage.tcl \
	  > $(ECO2_OWN)/damaged/spare_group_damage.log 2>&1 || \
	  { echo "FAIL spare reach: no spare group to remove, see $(ECO2_OWN)/damaged/spare_group_damage.log"; exit 1; }
	@$(call rejects,DATABASE=$(ECO2_OWN)/damaged/spare_group.odb $(OWN_OPENROAD) signoff/scripts/spare_reach.tcl,$(ECO2_OWN)/damaged/spare_reach.log,^FAIL spare reach .*: the farthest of [0-9]+ cells$(comma) \S+ \(\S+\)$(comma) lies [0-9.]+ um,spare reach)

# UNLOADED LOGIC
eco2-check-unloaded:
	@$(call verdict,DATABASE=$(ECO2_DB) SWEEP=$(ECO2_SWEEP) $(OWN_OPENROAD) signoff/scripts/unloaded_cells.tcl,$(ECO2_OWN)/unloaded.log,unloaded)

# ECO 1's final database still holds the cells that the sweep removes.
eco2-check-unloaded-fails:
	@$(call rejects,DATABASE=$(ECO2_UNSWEPT_DB) SWEEP=$(ECO2_SWEEP) $(OWN_OPENROAD) signoff/scripts/unloaded_cells.tcl,$(ECO2_OWN)/damaged/unloaded.log,^FAIL unloaded .*: [0-9]+ faults$(comma) [1-9][0-9]* logic cells without a load that the sweep did not keep \([1-9][0-9]* listed as removed\)$(comma) first: \S+ \(\S+\) drives no load$$,unloaded)
