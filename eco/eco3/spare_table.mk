# SPARE GROUP TABLE
# The table of the specification gives, beside ECO 2's group report, the clock gate of each listed leaf and
# the nearest free-running leaf that meets ECO 3's hold and slew rules, so it follows ECO 3's stage. The
# reports and logs default to ECO 3's folders and can be pointed elsewhere.
SPARE_TABLE_REPORTS ?= $(ECO3_REPORTS)
SPARE_TABLE_LOGS ?= $(ECO3_FLOW)/logs
SPARE_TABLE_LEAVES := $(SPARE_TABLE_REPORTS)/group_leaves.txt

spare_table_logged = mkdir -p $(SPARE_TABLE_LOGS) && $(1) > $(SPARE_TABLE_LOGS)/$(2).log 2>&1 || \
  { tail -n 40 $(SPARE_TABLE_LOGS)/$(2).log; exit 1; }

.PHONY: spare-group-table
spare-group-table: $(ECO2_NETS) $(ECO3_FLOW)/clock_eco.odb eco/eco3/group_leaves.tcl eco/eco3/procs.tcl \
  eco/eco1/procs.tcl eco/eco2/group_table.py
	mkdir -p $(SPARE_TABLE_REPORTS)
	$(call spare_table_logged,STEP=hold START_DB=$(ECO3_START).odb START_SPEF=$(ECO3_START)_ff.spef \
	  LEAF_HOLDS=$(SPARE_TABLE_REPORTS)/leaf_holds.txt $(OPENROAD) eco/eco3/group_leaves.tcl,group_leaves_hold)
	$(call spare_table_logged,STEP=trial START_DB=$(ECO3_START).odb START_SPEF=$(ECO3_START)_ff.spef \
	  LEAF_HOLDS=$(SPARE_TABLE_REPORTS)/leaf_holds.txt GROUP_REPORT=$(ECO2_GROUPS) \
	  CANDIDATES=$(ECO3_REPORTS)/candidates.txt REPORT=$(SPARE_TABLE_LEAVES) $(OPENROAD) eco/eco3/group_leaves.tcl,group_leaves_trial)
	python3 eco/eco2/group_table.py --groups $(ECO2_GROUPS) --nets $(ECO2_NETS) \
	  --plan $(ECO2_FLOW)/reports/eco/spares_plan.txt --leaves $(SPARE_TABLE_LEAVES) \
	  --used $(ECO3_REPORTS)/used_spares.txt --output doc/spare_groups.rst
