# OWN SIGN-OFF CHECKS
# These rules read what the flow has built and never rebuild it: a missing database or netlist fails the check.
OWN := build/own_checks
OWN_OPENROAD := openroad -no_init -exit
PLACE_DB ?= build/flow/place.odb
FINAL_DB ?= build/flow/final.odb
FINAL_NETLIST ?= build/flow/final.v
SCAN_NETLIST ?= $(OWN)/place.v
SCAN_CHAINS ?= build/flow/reports/scan_chains.txt
XPROP_NETLISTS ?= build/flow/synth.v $(FINAL_NETLIST)
XPROP_RTL ?= rtl
SLVT_DB ?= $(FINAL_DB)
KEEP_OUT_DB ?= $(FINAL_DB)
OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
comma := ,

# Runs a check with its log in $(2) and shows its verdict line; no verdict or a tool error fails.
verdict = mkdir -p $(dir $(2)) && { $(1); } > $(2) 2>&1; status=$$?; \
  grep -E "^(PASS|FAIL) " $(2) || echo "FAIL $(3): no verdict, see $(2)"; \
  [ $$status -eq 0 ] && grep -q "^PASS " $(2)

# Expects the check to fail on a damaged copy with the given message.
rejects = mkdir -p $(dir $(2)) && { $(1); } > $(2) 2>&1; status=$$?; line=$$(grep -E "$(3)" $(2)); \
  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "PASS $(4) rejects the damaged copy: $$line"; \
  else echo "FAIL $(4) does not reject the damaged copy as expected, see $(2)"; false; fi

.PHONY: own-checks check-scan check-xprop check-slvt check-keepout
.PHONY: check-scan-fails check-xprop-fails check-slvt-fails check-keepout-fails $(OWN)/place.v

own-checks:
	@failed=""; \
	for check in check-scan check-xprop check-slvt check-keepout \
	  check-scan-fails check-xprop-fails check-slvt-fails check-keepout-fails; do \
	  $(OWN_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"

# SCAN SHIFT
# The placed netlist stands in for the final one until routing delivers it (SCAN_NETLIST=$(FINAL_NETLIST)).
$(OWN)/place.v:
	@mkdir -p $(@D)
	@test -f $(PLACE_DB) || { echo "FAIL scan: $(PLACE_DB) not found"; exit 1; }
	@DATABASE=$(PLACE_DB) NETLIST=$@ $(OWN_OPENROAD) signoff/scripts/write_netlist.tcl > $(OWN)/write_netlist.log 2>&1

check-scan: $(filter $(OWN)/%,$(SCAN_NETLIST))
	@$(call verdict,python3 signoff/scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --label $(basename $(notdir $(SCAN_NETLIST))) --work $(OWN),$(OWN)/scan.log,scan)

# Chain 3 loses its second flip-flop in one copy, and has it moved to ring_clk in the other.
check-scan-fails:
	@mkdir -p $(OWN)/damaged
	@for kind in bypass clock; do \
	  DATABASE=$(PLACE_DB) KIND=$$kind NETLIST=$(OWN)/damaged/scan_$$kind.v \
	    $(OWN_OPENROAD) signoff/scripts/damage_chain.tcl > $(OWN)/damaged/chain_$$kind.log 2>&1 || exit 1; \
	done
	@$(call rejects,python3 signoff/scripts/scan_shift.py --netlist $(OWN)/damaged/scan_bypass.v \
	  --chains $(SCAN_CHAINS) --label damaged_bypass --work $(OWN),$(OWN)/damaged/scan_bypass.log,^FAIL scan damaged_bypass: .*chain 3,scan)
	@$(call rejects,python3 signoff/scripts/scan_shift.py --netlist $(OWN)/damaged/scan_clock.v \
	  --chains $(SCAN_CHAINS) --label damaged_clock --work $(OWN),$(OWN)/damaged/scan_clock.log,^FAIL scan damaged_clock: 1 faults$(comma) chain 3 shifted,scan)

# FOUR-STATE RESET
check-xprop:
	@failed=0; \
	$(call verdict,signoff/scripts/xprop.sh rtl $(XPROP_RTL) $(OWN),$(OWN)/xprop_rtl.log,xprop rtl) || failed=1; \
	for netlist in $(XPROP_NETLISTS); do \
	  label=$$(basename $$netlist .v); \
	  $(call verdict,signoff/scripts/xprop.sh $$label $$netlist $(OWN),$(OWN)/xprop_$$label.log,xprop $$label) || failed=1; \
	done; \
	exit $$failed

# A copy of the RTL whose tile port count keeps its value through the core reset.
check-xprop-fails:
	@rm -rf $(OWN)/damaged/rtl && mkdir -p $(OWN)/damaged && cp -rL $(XPROP_RTL) $(OWN)/damaged/rtl
	@sed -i "s/count <= 2'd0;/count <= count;/" $(OWN)/damaged/rtl/tile_port.sv
	@grep -q "count <= count;" $(OWN)/damaged/rtl/tile_port.sv
	@$(call rejects,signoff/scripts/xprop.sh damaged_rtl $(OWN)/damaged/rtl $(OWN),$(OWN)/damaged/xprop.log,^FAIL xprop damaged_rtl: unknown control output,xprop)

# SLVT SHARE
check-slvt:
	@$(call verdict,DATABASE=$(SLVT_DB) $(OWN_OPENROAD) signoff/scripts/slvt_share.tcl,$(OWN)/slvt.log,slvt)

check-slvt-fails:
	@mkdir -p $(OWN)/damaged
	@DATABASE=$(PLACE_DB) COPY=$(OWN)/damaged/slvt.odb $(OWN_OPENROAD) signoff/scripts/swap_to_slvt.tcl > $(OWN)/damaged/swap.log 2>&1
	@$(call rejects,DATABASE=$(OWN)/damaged/slvt.odb $(OWN_OPENROAD) signoff/scripts/slvt_share.tcl,$(OWN)/damaged/slvt.log,^FAIL slvt .* are SLVT,slvt)

# KEEP-OUT ON THE ROUTED DATABASE
check-keepout:
	@$(call verdict,DATABASE=$(KEEP_OUT_DB) $(OWN_OPENROAD) signoff/scripts/check_keep_out.tcl,$(OWN)/keep_out.log,keep-out)

check-keepout-fails:
	@mkdir -p $(OWN)/damaged
	@DATABASE=$(PLACE_DB) COPY=$(OWN)/damaged/keep_out.odb $(OWN_OPENROAD) signoff/scripts/route_into_keep_out.tcl > $(OWN)/damaged/route.log 2>&1
	@$(call rejects,DATABASE=$(OWN)/damaged/keep_out.odb $(OWN_OPENROAD) signoff/scripts/check_keep_out.tcl,$(OWN)/damaged/keep_out.log,^FAIL keep-out .* 3 wires or vias of 1 nets,keep-out)
