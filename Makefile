.DELETE_ON_ERROR:

# IMPLEMENTATION FLOW
# Each stage reruns when the content of its inputs changes: a stage's .inputs file holds a hash of its
# scripts, constraints, sources and the previous stage's .inputs, and is rewritten only when that hash moves.
FLOW := build/flow
RTL := $(sort $(wildcard rtl/*.sv))
SETTINGS := flow/scripts/settings.tcl
CONSTRAINTS := flow/constraints/func.sdc flow/constraints/shift.sdc
TOOLS := flow/tools.mk
include $(TOOLS)

# Runs a tool with its log under $(FLOW)/logs and shows the log's end when it fails.
logged = mkdir -p $(FLOW)/logs && $(1) > $(FLOW)/logs/$(2).log 2>&1 || { tail -n 40 $(FLOW)/logs/$(2).log; exit 1; }

# Writes a stage's digests to $(FLOW)/reports/STAGE/md5.txt: the md5 of the file and, for a database, that of
# its DEF and guides, which is what two builds are compared by.
digest = mkdir -p $(FLOW)/reports/$(2) && \
  $(call logged,DIGEST_DB=$(1) DIGEST_REPORT=$(FLOW)/reports/$(2)/md5.txt $(OPENROAD) flow/scripts/digest.tcl,digest_$(2))

.PHONY: synth floorplan pdn scan_swap place report check_floorplan check_floorplan_fails early FORCE

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
scan_swap: $(FLOW)/scan_swap.odb
place: $(FLOW)/place.odb
report: $(FLOW)/reports/report_func/summary.txt $(FLOW)/reports/report_shift/summary.txt

$(FLOW)/synth.inputs: $(RTL) flow/scripts/synth.tcl $(SETTINGS) FORCE
$(FLOW)/floorplan.inputs: $(FLOW)/synth.inputs flow/scripts/floorplan.tcl $(SETTINGS) $(CONSTRAINTS) $(TOOLS) FORCE
$(FLOW)/pdn.inputs: $(FLOW)/floorplan.inputs flow/scripts/pdn.tcl FORCE
$(FLOW)/scan_swap.inputs: $(FLOW)/pdn.inputs flow/scripts/scan_swap.tcl FORCE
$(FLOW)/place.inputs: $(FLOW)/scan_swap.inputs flow/scripts/place.tcl FORCE
$(FLOW)/report.inputs: $(FLOW)/place.inputs flow/scripts/report.tcl $(CONSTRAINTS) FORCE

$(FLOW)/%.inputs:
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/synth.v: $(FLOW)/synth.inputs
	$(call logged,RTL_FILES="$(RTL)" yosys -c flow/scripts/synth.tcl,synth)
	mkdir -p $(FLOW)/reports/synth && md5sum $@ > $(FLOW)/reports/synth/md5.txt

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.inputs | $(FLOW)/synth.v
	$(call logged,$(OPENROAD) flow/scripts/floorplan.tcl,floorplan)
	$(call digest,$@,floorplan)

$(FLOW)/pdn.odb: $(FLOW)/pdn.inputs | $(FLOW)/floorplan.odb
	$(call logged,$(OPENROAD) flow/scripts/pdn.tcl,pdn)
	$(call digest,$@,pdn)

$(FLOW)/scan_swap.odb: $(FLOW)/scan_swap.inputs | $(FLOW)/pdn.odb
	$(call logged,$(OPENROAD) flow/scripts/scan_swap.tcl,scan_swap)
	$(call digest,$@,scan_swap)

$(FLOW)/place.odb: $(FLOW)/place.inputs | $(FLOW)/scan_swap.odb
	$(call logged,$(OPENROAD) flow/scripts/place.tcl,place)
	$(call digest,$@,place)

$(FLOW)/reports/report_%/summary.txt: $(FLOW)/report.inputs | $(FLOW)/place.odb
	$(call logged,MODE=$* $(OPENROAD) flow/scripts/report.tcl,report_$*)

# FLOORPLAN AND SCAN CHECK
check_floorplan: $(FLOW)/place.odb
	$(call logged,$(OPENROAD) flow/scripts/check_floorplan.tcl,check_floorplan)
	@grep -h "^utilization\|^chain\|passed" $(FLOW)/logs/check_floorplan.log

# The check must reject a copy of the placed database in which one SRAM is turned.
check_floorplan_fails: $(FLOW)/place.odb
	$(call logged,$(OPENROAD) flow/scripts/turn_macro.tcl,turn_macro)
	! PLACED_DB=$(FLOW)/turned.odb $(OPENROAD) flow/scripts/check_floorplan.tcl > $(FLOW)/logs/check_turned.log 2>&1
	grep "^FAIL .* not MY facing east" $(FLOW)/logs/check_turned.log

# EARLY SIGN-OFF
early: $(FLOW)/place.odb
	signoff run signoff/maggiore.toml --out build/signoff/early --early $(FLOW)/place.odb

# FUNCTION
# The bench, coverage and mutants are run by the sign-off command on the RTL alone.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: model-test function ci

model-test:
	python3 tests/test_model.py

function:
	signoff run signoff/maggiore.toml -j $(THREADS) --out build/signoff/function --only $(FUNCTION_CHECKS)

# CONTINUOUS INTEGRATION
# The flow runs through placement only, and the ECO levels through the synthesis of their patched RTL;
# routing and the whole sign-off take hours and run under make signoff. ECO 2 gets the lock and design
# checks alone, because its RTL, bench and cases are ECO 1's patched copies, which eco1-function checks.
# Four lanes run side by side, each step with its log, exit status and time under build/ci, after the
# patched copies that several lanes read. The sign-off runs take 4 threads each and the proof one.
CI_LOGS := build/ci
CI_FLOW_STEPS := place check_floorplan check_floorplan_fails early
CI_FUNCTION_STEPS := function eco1-model-test eco1-function
CI_ECO3_STEPS := model-test eco3-function eco2-function
CI_PROOF_STEPS := job-sync-proof job-sync-proof-fails eco1-early eco2-early eco3-early
CI_STEPS := model-test function place check_floorplan check_floorplan_fails early eco1-model-test \
  eco1-function eco1-early eco2-function eco2-early eco3-function eco3-early job-sync-proof job-sync-proof-fails

# $(call ci_lane,steps): runs make rules one after another, each with its log, status and seconds in build/ci.
ci_lane = for step in $(1); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status; \
	  echo $$(($$(date +%s) - start)) > $(CI_LOGS)/$$step.seconds; \
	done

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory eco1-root eco3-root
	@{ $(call ci_lane,$(CI_FLOW_STEPS)); } & { $(call ci_lane,$(CI_FUNCTION_STEPS)); } & \
	  { $(call ci_lane,$(CI_ECO3_STEPS)); } & { $(call ci_lane,$(CI_PROOF_STEPS)); } & wait
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step ($$(cat $(CI_LOGS)/$$step.seconds 2>/dev/null) s)"; cat $(CI_LOGS)/$$step.log; \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "ci:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF
# The whole run of the sign-off command on the four levels' final layouts, the project's own scripts on
# each final netlist, and the checks of each level's views, which read the sign-off's report. The runs of
# the levels go side by side, each with its log under build/signoff. The base's, ECO 1's and ECO 2's
# databases are hashed again once ECO 3 has run beside them.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_LEVELS := maggiore maggiore_eco1 maggiore_eco2 maggiore_eco3
OWN_CHECK_RULES := base-own-checks eco1-own-checks eco2-own-checks eco3-own-checks
VIEW_CHECK_RULES := check-views eco1-check-views eco2-check-views eco3-check-views

# $(call side_by_side,rules): runs make rules at once, each with its log and exit status under build/signoff/logs.
side_by_side = for rule in $(1); do \
	  { $(MAKE) --no-print-directory $$rule > $(SIGNOFF_LOGS)/$$rule.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$rule.status; } & \
	done; wait; \
	for rule in $(1); do \
	  cat $(SIGNOFF_LOGS)/$$rule.log; [ "$$(cat $(SIGNOFF_LOGS)/$$rule.status)" = 0 ] || status=1; \
	done

.PHONY: signoff signoff-level-% base-unchanged base-unchanged-fails eco1-unchanged eco2-unchanged
signoff: final views digests eco1-final eco1-views eco2-final eco2-views eco3-synth eco3-final eco3-views
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory base-unchanged eco1-unchanged eco2-unchanged base-unchanged-fails eco1-cones-fails || status=1; \
	$(call side_by_side,$(addprefix signoff-level-,$(SIGNOFF_LEVELS)) $(OWN_CHECK_RULES)); \
	$(call side_by_side,$(VIEW_CHECK_RULES)); \
	$(MAKE) --no-print-directory base-unchanged eco1-unchanged eco2-unchanged || status=1; \
	exit $$status

signoff-level-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS)

.PHONY: base-own-checks
base-own-checks:
	@$(MAKE) --no-print-directory own-checks SCAN_NETLIST=$(FLOW)/final.v

base-unchanged:
	@python3 signoff/scripts/base_unchanged.py --flow $(FLOW) --reports $(FLOW)/reports --stages $(STAGES)

eco1-unchanged:
	@python3 signoff/scripts/base_unchanged.py --flow $(ECO1_FLOW) --reports $(ECO1_FLOW)/reports \
	  --stages synth eco_route eco_timing_1 eco_timing_2 final --label "ECO 1"

eco2-unchanged:
	@python3 signoff/scripts/base_unchanged.py --flow $(ECO2_FLOW) --reports $(ECO2_FLOW)/reports \
	  --stages eco_route final --label "ECO 2"

# A copy of the digest reports in which the placed database's recorded digest is one digit off.
base-unchanged-fails:
	@rm -rf build/own_checks/damaged/digests && mkdir -p build/own_checks/damaged/digests
	@cp -r $(addprefix $(FLOW)/reports/,$(STAGES)) build/own_checks/damaged/digests/
	@sed -i -E '/^file md5 /{s/^file md5 [0-9a-e]/file md5 f/;t;s/^file md5 f/file md5 0/}' \
	  build/own_checks/damaged/digests/place/md5.txt
	@! cmp -s build/own_checks/damaged/digests/place/md5.txt $(FLOW)/reports/place/md5.txt
	@$(call rejects,python3 signoff/scripts/base_unchanged.py --flow $(FLOW) --reports build/own_checks/damaged/digests \
	  --stages $(STAGES) --label damaged,build/own_checks/damaged/digests.log,^FAIL damaged unchanged: 1 faults.*no longer has the digest,base unchanged)

include flow/backend.mk
include signoff/checks.mk
include signoff/views.mk
include flow/power.mk
include eco/eco1/eco1.mk
include signoff/eco1_checks.mk
include eco/eco2/eco2.mk
include signoff/eco2_own_checks.mk
include signoff/eco2_view_checks.mk
include eco/eco3/eco3.mk
include eco/eco3/spare_table.mk
include signoff/eco3_own_checks.mk
include signoff/eco3_view_checks.mk

# PICTURES
# The placed layout picture of the README; a committed file, rebuilt by this rule.
doc/images/placed.png: $(FLOW)/place.odb flow/scripts/place_picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DB=$(FLOW)/place.odb PICTURE=$@ openroad -no_init -exit flow/scripts/place_picture.tcl

# The routed layout pictures of the README, drawn by the final stage from the GDS of each level.
doc/images/routed.png: $(FLOW)/final.odb
	cp $(FLOW)/reports/final/layout.png $@

doc/images/routed_eco1.png: $(ECO1_FLOW)/final.odb
	cp $(ECO1_FLOW)/reports/final/layout.png $@

doc/images/routed_eco2.png: $(ECO2_FLOW)/final.odb
	cp $(ECO2_FLOW)/reports/final/layout.png $@

doc/images/routed_eco3.png: $(ECO3_FLOW)/final.odb
	cp $(ECO3_FLOW)/reports/final/layout.png $@

# ECO 3's nine changed nets highlighted over the cells, from group 20 to the output port.
doc/images/eco3_nets.png: $(ECO3_FLOW)/final.odb eco/eco3/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen DATABASE=$(ECO3_FLOW)/final.odb CHANGED_NETS=$(ECO3_FLOW)/reports/eco/changed_nets.txt \
	  PICTURE=$@ openroad -gui -no_init -exit eco/eco3/eco_picture.tcl

# The spare groups of ECO 2 with the 25 um reach of each group's centre, drawn from the final DEF.
doc/images/spares_eco2.png: $(ECO2_FLOW)/final.odb eco/eco2/spare_picture.py eco/eco2/spares.py
	klayout -zz -rd def_file=$(ECO2_FLOW)/final.def -rd out_file=$@ -rd width=900 \
	  -rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)" \
	  -r eco/eco2/spare_picture.py
	rm -f $(basename $@).gds

# JOB-START HANDSHAKE PROOF
# job_sync alone, with either reset in any cycle and any phase of the two clocks (about 3 minutes). The
# check must also fail on a copy of job_sync whose ring reset leaves the request raised, at the property
# that a withdrawn go never starts.
JOB_SYNC_FORMAL := build/formal/job_sync
KEPT_REQUEST := $(JOB_SYNC_FORMAL)/kept_request

.PHONY: job-sync-proof job-sync-proof-fails
job-sync-proof:
	OUT=$(JOB_SYNC_FORMAL)/proof tests/formal/run_job_sync.sh

job-sync-proof-fails:
	mkdir -p $(KEPT_REQUEST)
	sed "/request <= 1'b0;/d" rtl/job_sync.sv > $(KEPT_REQUEST)/job_sync.sv
	[ "$$(diff rtl/job_sync.sv $(KEPT_REQUEST)/job_sync.sv | grep -c '^<')" = 1 ]
	! JOB_SYNC=$(KEPT_REQUEST)/job_sync.sv TASKS=prove OUT=$(KEPT_REQUEST) tests/formal/run_job_sync.sh > $(KEPT_REQUEST)/run.log 2>&1
	cat $(KEPT_REQUEST)/run.log
	grep -q "failed assertion .* at job_sync_check.sv:$$(grep -n 'assert (!withdrawn)' tests/formal/job_sync_check.sv | cut -d: -f1)\." \
	  $(KEPT_REQUEST)/run.log

# SURVIVING MUTANTS
# Bounded checks that mutants 3 and 102 change nothing that the lanes receive. The same checks must fail on
# two mutants that the bench catches, and must reach both divergences. They take about an hour.
.PHONY: survivors
survivors:
	OUT=build/formal/survivors tests/formal/run_survivors.sh
