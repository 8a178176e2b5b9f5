# POWER SPLIT
# The power of the sign-off's workload run, less the SRAMs, by cell role and by unit. The rules read the final
# database and the sign-off's power report and never rebuild them.
POWER_DB ?= build/flow/final.odb
POWER_REPORT ?= build/signoff/maggiore
POWER_SPLIT ?= build/power_split
POWER_SCRIPT := python3 flow/scripts/power_split.py --report $(POWER_REPORT)

.PHONY: power-split power-split-fails

power-split:
	@mkdir -p $(POWER_SPLIT)
	@POWER_DB=$(POWER_DB) POWER_MAP=$(POWER_SPLIT)/map.tsv $(OPENROAD) flow/scripts/power_split.tcl \
	  > $(POWER_SPLIT)/map.log 2>&1 || \
	  { grep "^FAIL\|^Error" $(POWER_SPLIT)/map.log || tail -n 20 $(POWER_SPLIT)/map.log; exit 1; }
	@$(POWER_SCRIPT) --map $(POWER_SPLIT)/map.tsv --out $(POWER_SPLIT)

# The first instance of the map is left out of the damaged copy.
power-split-fails: power-split
	@mkdir -p $(POWER_SPLIT)/damaged
	@awk '!/^#/ && !removed { removed = 1; next } 1' $(POWER_SPLIT)/map.tsv > $(POWER_SPLIT)/damaged/map.tsv
	@$(call rejects,$(POWER_SCRIPT) --map $(POWER_SPLIT)/damaged/map.tsv \
	  --out $(POWER_SPLIT)/damaged,$(POWER_SPLIT)/damaged/split.log,^FAIL power split: the map lacks 1 of the instances,power split)

# POWER OF THE ROUTED DATABASE
# The sign-off's power check needs routed wires, so an idea is judged on the routed database, ahead of the
# hold rounds, with the split beside it.
POWER_ROUTE := build/signoff/power_route

.PHONY: power-route
power-route: $(FLOW)/route.odb
	signoff run signoff/maggiore.toml -j $(THREADS) --only power -D database=$(FLOW)/route.odb --out $(POWER_ROUTE)
	$(MAKE) --no-print-directory power-split POWER_DB=$(FLOW)/route.odb POWER_REPORT=$(POWER_ROUTE) \
	  POWER_SPLIT=build/power_split_route
