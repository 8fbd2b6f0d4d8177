PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(PROJECT_ROOT)/build
WORK_HOME ?= $(BUILD)/flow
KIT := $(BUILD)/kit/asap7
RESULTS = $(WORK_HOME)/results/asap7/tynset/base
LOGS = $(WORK_HOME)/logs/asap7/tynset/base
REPORTS = $(WORK_HOME)/reports/asap7/tynset/base
SIGNOFF_CONFIG ?= signoff/tynset.toml
OPENROAD = openroad -exit -no_init -threads 8
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME)
SELF = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/Makefile

.PHONY: kit synth floorplan global_place place cts route finish final_floorplan clock_report test_clock_report ci ci_check check_floorplan early \
	report_paths test_checks rule_check test_rule_check views clean trunk_cell_study

# kit copy with the manufacturability rules
kit: $(KIT)/config.mk

$(KIT)/config.mk: $(PROJECT_ROOT)/flow/kit.tcl
	tclsh $< $(FLOW_HOME)/platforms/asap7 $(KIT)

# stages
synth: kit
	$(ORFS) synth

floorplan: kit
	$(ORFS) floorplan

global_place: kit
	$(ORFS) 3_3_place_gp

place: kit
	$(ORFS) place

cts: kit
	$(ORFS) cts
	$(SELF) $(RESULTS)/4_cts.shift

route: cts
	$(ORFS) grt
	$(SELF) $(RESULTS)/5_1_grt.shift
	$(SELF) $(RESULTS)/5_1_grt.preroute
	$(ORFS) route

finish: route
	$(ORFS) finish

# shift hold
# Each repair rewrites the stage's database in place, and the stamp keeps a
# second make from repeating it.
$(RESULTS)/%.shift: $(RESULTS)/%.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/shift_repair.tcl SHIFT_REPAIR_STAGE=$* RUN_LOG_NAME_STEM=$*_shift
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/func_check.tcl SHIFT_REPAIR_STAGE=$* RUN_LOG_NAME_STEM=$*_func_check
	touch $@

# clock trunk pre-route
# The trunk nets are routed in detail and fixed in the global-routed
# database, in place, before the signal route (flow/clock_preroute.tcl).
$(RESULTS)/5_1_grt.preroute: $(RESULTS)/5_1_grt.shift
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock_preroute.tcl RUN_LOG_NAME_STEM=5_1_grt_preroute \
	  PREROUTE_INPUT=$(RESULTS)/5_1_grt.odb PREROUTE_OUTPUT=$(RESULTS)/5_1_grt.odb \
	  PREROUTE_REPORT=$(REPORTS)/5_1_grt_preroute_drc.rpt
	touch $@

# CI, through global placement
ci:
	$(SELF) global_place
	$(SELF) ci_check
	$(SELF) check_floorplan
	$(SELF) early

ci_check:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ci.tcl RUN_LOG_NAME_STEM=ci

check_floorplan:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out $(WORK_HOME)/early

report_paths:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_paths.tcl RUN_LOG_NAME_STEM=report_paths

report_placed:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_placed_$(notdir $(basename $(MODE_SDC)))

# plan checks on the final database
FINAL_DB ?= $(RESULTS)/6_final.odb
final_floorplan:
	CHECK_DB=$(FINAL_DB) $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final

clock_report:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report

# The clock report must fail on a copy whose lowest tap is moved to the far
# end of the block.
test_clock_report:
	SOURCE_DB=$(RESULTS)/4_cts.odb DAMAGED_DB=$(WORK_HOME)/clock_damaged.odb \
	  $(OPENROAD) $(PROJECT_ROOT)/tests/cases/damage_clock.tcl
	! CLOCK_DB=$(WORK_HOME)/clock_damaged.odb $(ORFS) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_damaged
	grep -q "^clk WC skew.*FAIL" $(LOGS)/clock_report_damaged.log

picture:
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(PROJECT_ROOT)/flow/picture.tcl

# Both checks must fail on damaged copies of the placed database.
test_checks:
	SOURCE_DB=$(RESULTS)/3_3_place_gp.odb DAMAGED_DB=$(WORK_HOME)/floorplan_damaged.odb \
	  $(OPENROAD) $(PROJECT_ROOT)/tests/cases/damage_floorplan.tcl
	! CHECK_DB=$(WORK_HOME)/floorplan_damaged.odb $(ORFS) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_damaged
	grep -q "^FAIL macro orientation" $(LOGS)/check_floorplan_damaged.log
	grep -q "^FAIL pin sides" $(LOGS)/check_floorplan_damaged.log
	grep -q "^FAIL scan chains" $(LOGS)/check_floorplan_damaged.log
	SOURCE_DB=$(RESULTS)/3_3_place_gp.odb DAMAGED_DB=$(WORK_HOME)/ci_damaged.odb \
	  SOURCE_SDC=$(PROJECT_ROOT)/constraints/tynset_flow.sdc DAMAGED_SDC=$(WORK_HOME)/ci_damaged.sdc \
	  $(OPENROAD) $(PROJECT_ROOT)/tests/cases/damage_ci.tcl
	! CI_DB=$(WORK_HOME)/ci_damaged.odb $(ORFS) run SDC_FILE=$(WORK_HOME)/ci_damaged.sdc \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/ci.tcl RUN_LOG_NAME_STEM=ci_damaged
	grep -q "^FAIL constraints match" $(LOGS)/ci_damaged.log
	grep -q "^FAIL every endpoint constrained" $(LOGS)/ci_damaged.log
	grep -q "^FAIL macros legal" $(LOGS)/ci_damaged.log
	grep -q "^FAIL supplies connected" $(LOGS)/ci_damaged.log

# manufacturability rules on the routed database
rule_check:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rule_check.tcl RUN_LOG_NAME_STEM=rule_check

# The rule check must fail on the unrouted tree database, and on a damaged
# copy of it for each rule. The copy's two trunk faults must fail and its
# via landing pass. Padding is judged against the count that the undamaged
# database already has.
test_rule_check:
	! RULE_CHECK_DB=$(RESULTS)/4_cts.odb RULE_CHECK_REPORT=$(WORK_HOME)/rule_check_unrouted.rpt \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rule_check.tcl RUN_LOG_NAME_STEM=rule_check_unrouted
	grep -q "^FAIL reserved tracks" $(LOGS)/rule_check_unrouted.log
	grep -q "^FAIL clock trunks" $(LOGS)/rule_check_unrouted.log
	grep -q "no net of the block has routed wires" $(LOGS)/rule_check_unrouted.log
	SOURCE_DB=$(RESULTS)/4_cts.odb DAMAGED_DB=$(WORK_HOME)/rules_damaged.odb \
	  $(OPENROAD) $(PROJECT_ROOT)/tests/cases/damage_rules.tcl
	! RULE_CHECK_DB=$(WORK_HOME)/rules_damaged.odb RULE_CHECK_REPORT=$(WORK_HOME)/rule_check_damaged.rpt \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rule_check.tcl RUN_LOG_NAME_STEM=rule_check_damaged
	grep -q "^FAIL reserved tracks: 1 violation " $(LOGS)/rule_check_damaged.log
	grep -q "^FAIL clock trunks: 2 violations " $(LOGS)/rule_check_damaged.log
	grep -q " 1.000 um on M5 .*away from its pins" $(LOGS)/rule_check_damaged.log
	grep -q "^FAIL padding" $(LOGS)/rule_check_damaged.log
	before=$$(sed -n 's/^FAIL padding: \([0-9]*\) violation.*/\1/p' $(LOGS)/rule_check_unrouted.log); \
	after=$$(sed -n 's/^FAIL padding: \([0-9]*\) violation.*/\1/p' $(LOGS)/rule_check_damaged.log); \
	test "$$after" -gt "$${before:-0}"

# hand-off views
# An earlier stage (VIEWS_STAGE=4_cts) gives early views for a top to start
# on, with no GDS, and with placement estimates for parasitics until routing.
# VIEWS_VARIANT=eco takes them from the ECO stage's database.
VIEWS = $(BUILD)/views
VIEWS_STAGE ?= 6_final
VIEWS_VARIANT ?= base
VIEWS_RESULTS = $(WORK_HOME)/results/asap7/tynset/$(VIEWS_VARIANT)
VIEWS_DB = $(VIEWS_RESULTS)/$(VIEWS_STAGE).odb
VIEWS_GDS = $(if $(filter 6_%,$(VIEWS_STAGE)),$(VIEWS_RESULTS)/$(VIEWS_STAGE).gds)
VIEWS_PARASITICS = $(if $(filter 5_% 6_%,$(VIEWS_STAGE)),extracted,estimated)
VIEWS_WORK = $(WORK_HOME)/views
VIEWS_REPORT = $(WORK_HOME)/reports/asap7/tynset/base/rule_check.rpt
VIEWS_RUN = $(ORFS) run NUM_CORES=3 RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl VIEWS_DB=$(VIEWS_DB) \
	VIEWS_DIR=$(VIEWS) VIEWS_SDC=$(VIEWS_WORK)/tynset_func_model.sdc VIEWS_PARASITICS=$(VIEWS_PARASITICS)
VIEWS_CHECK = $(ORFS) run NUM_CORES=3 RUN_SCRIPT=$(PROJECT_ROOT)/flow/views_check.tcl

views:
	@test -f $(VIEWS_DB) || { echo "views: missing database $(VIEWS_DB)"; exit 1; }
	@test -z "$(VIEWS_GDS)" || test -f $(VIEWS_GDS) || { echo "views: missing layout $(VIEWS_GDS)"; exit 1; }
	rm -f $(VIEWS)/tynset* $(VIEWS)/manifest.txt
	mkdir -p $(VIEWS) $(VIEWS_WORK)

	{ echo "# generated by make views from constraints/tynset_func.sdc and constraints/tynset_flow.sdc"; \
	  sed -e '/^source .*tynset_flow\.sdc/{r $(PROJECT_ROOT)/constraints/tynset_flow.sdc' -e 'd' -e '}' \
	    $(PROJECT_ROOT)/constraints/tynset_func.sdc; } > $(VIEWS)/tynset_func.sdc
	grep -v '^set_driving_cell' $(VIEWS)/tynset_func.sdc > $(VIEWS_WORK)/tynset_func_model.sdc
	! grep -q set_driving_cell $(VIEWS_WORK)/tynset_func_model.sdc
	cp $(PROJECT_ROOT)/constraints/tynset_shift.sdc $(PROJECT_ROOT)/flow/tynset.pins $(VIEWS)/

	$(VIEWS_RUN) VIEWS_CORNER=WC RUN_LOG_NAME_STEM=views_ss
	$(VIEWS_RUN) VIEWS_CORNER=BC RUN_LOG_NAME_STEM=views_ff
	$(VIEWS_RUN) VIEWS_CORNER=TC RUN_LOG_NAME_STEM=views_tt

	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS)/tynset.gds)
	if test -f $(VIEWS_REPORT); then cp $(VIEWS_REPORT) $(VIEWS)/tynset_rule_check.rpt; fi
	$(VIEWS_CHECK) VIEWS_DIR=$(VIEWS) VIEWS_LAYOUT=$(if $(VIEWS_GDS),$(VIEWS)/tynset.gds) RUN_LOG_NAME_STEM=views_check

	{ $(if $(VIEWS_GDS),printf 'tynset.gds\tcopy of %s\n' $(VIEWS_GDS);) \
	  printf 'tynset.lef\tflow/abstract.tcl, pins and M1 to M9 obstructed but for every fourth M6 and M7 track\n'; \
	  printf 'tynset.v\twrite_verilog, physical-only cells and supplies left out\n'; \
	  printf 'tynset_func_ss.lib\twrite_timing_model, func mode, WC (SS) libraries, %s parasitics\n' $(VIEWS_PARASITICS); \
	  printf 'tynset_func_ff.lib\twrite_timing_model, func mode, BC (FF) libraries, %s parasitics\n' $(VIEWS_PARASITICS); \
	  printf 'tynset_func_tt.lib\twrite_timing_model, func mode, TC (TT) libraries, %s\n' \
	    "$(if $(filter extracted,$(VIEWS_PARASITICS)),parasitics of tynset_ss.spef,estimated parasitics)"; \
	  printf 'tynset_ss.spef\t%s\n' "$(if $(filter extracted,$(VIEWS_PARASITICS)),extract_parasitics with rcx_patterns.rules,estimate_parasitics -placement) in the WC session"; \
	  printf 'tynset_ff.spef\t%s\n' "$(if $(filter extracted,$(VIEWS_PARASITICS)),extract_parasitics with rcx_patterns.rules,estimate_parasitics -placement) in the BC session"; \
	  printf 'tynset_func.sdc\tconstraints/tynset_func.sdc with constraints/tynset_flow.sdc in place of its source line\n'; \
	  printf 'tynset_shift.sdc\tcopy of constraints/tynset_shift.sdc\n'; \
	  printf 'tynset.pins\tcopy of flow/tynset.pins\n'; \
	  if test -f $(VIEWS)/tynset_rule_check.rpt; then printf 'tynset_rule_check.rpt\tcopy of %s\n' $(VIEWS_REPORT); fi; \
	} > $(VIEWS_WORK)/sources.txt
	{ echo "# generated by make views from $(VIEWS_DB)"; \
	  echo "# every view read back by flow/views_check.tcl"; \
	  test -f $(VIEWS)/tynset_rule_check.rpt || echo "# no rule-check report in $(VIEWS_REPORT)"; \
	  cd $(VIEWS) && while IFS="$$(printf '\t')" read name source; do \
	    test -s $$name || { echo "views: $$name is missing or empty" >&2; exit 1; }; \
	    printf '%-22s %11d  %s\n' $$name $$(stat -c %s $$name) "$$source"; \
	  done < $(VIEWS_WORK)/sources.txt; } > $(VIEWS)/manifest.txt.part
	mv $(VIEWS)/manifest.txt.part $(VIEWS)/manifest.txt

# The read-back must fail on a damaged copy of the set: an abstract with a
# widened M6 obstruction, a missing M7 one, M8 without its design rule width
# and a renamed pin, a cut typical model, a shift constraint on a missing
# port and an unreadable layout. The first model read is also refused, as its
# pins no longer match the abstract.
.PHONY: test_views
test_views:
	tclsh $(PROJECT_ROOT)/tests/cases/damage_views.tcl $(VIEWS) $(VIEWS_WORK)/damaged
	! $(VIEWS_CHECK) VIEWS_DIR=$(VIEWS_WORK)/damaged VIEWS_LAYOUT=$(VIEWS_WORK)/damaged/tynset.gds \
	  RUN_LOG_NAME_STEM=views_check_damaged
	grep -q "^PASS netlist" $(LOGS)/views_check_damaged.log
	grep -q "^FAIL abstract pins: 2 problems" $(LOGS)/views_check_damaged.log
	grep -q "^FAIL abstract reserved tracks open: 1 problem" $(LOGS)/views_check_damaged.log
	grep -q "^FAIL abstract tracks obstructed" $(LOGS)/views_check_damaged.log
	grep -q "^FAIL abstract design rule width: 1 problem" $(LOGS)/views_check_damaged.log
	grep -q "^PASS parasitics tynset_ss.spef" $(LOGS)/views_check_damaged.log
	grep -q "^PASS constraints tynset_func.sdc" $(LOGS)/views_check_damaged.log
	grep -q "^FAIL constraints tynset_shift.sdc" $(LOGS)/views_check_damaged.log
	grep -q "^FAIL timing model tynset_func_ss.lib: 1 problem" $(LOGS)/views_check_damaged.log
	grep -q "^PASS timing model tynset_func_ff.lib" $(LOGS)/views_check_damaged.log
	grep -q "^FAIL timing model tynset_func_tt.lib" $(LOGS)/views_check_damaged.log
	grep -q "^FAIL layout" $(LOGS)/views_check_damaged.log

# engineering change on the routed database
# Each round is a session of its own, because a session holds one mode's
# constraints. The functional round repairs setup and hold on sign-off's
# parasitics, the shift round repairs what shift still misses on the first
# round's extraction, and a last functional round repairs what that broke.
ECO_BASE ?= $(RESULTS)/6_final.odb
ECO_PARASITICS ?= $(BUILD)/signoff/tynset/parasitics
ECO_RESULTS = $(WORK_HOME)/results/asap7/tynset/eco
ECO_OBJECTS = $(WORK_HOME)/objects/asap7/tynset/eco
ECO_LOGS = $(WORK_HOME)/logs/asap7/tynset/eco
# The ECO repairs hold to 2 ps, not the flow's 10. Each round that changes
# a cell costs a detailed route over the whole block (about half an hour),
# and its extraction uses the rules that sign-off uses.
ECO_CORES ?= 8
ECO_HOLD_MARGIN ?= 2
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN)
ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl

.PHONY: eco
eco:
	@test -f $(ECO_BASE) || { echo "eco: missing database $(ECO_BASE)"; exit 1; }
	@test -f $(basename $(ECO_BASE)).sdc || { echo "eco: missing constraints $(basename $(ECO_BASE)).sdc"; exit 1; }
	@test "$(ECO_PARASITICS)" = extract || ls $(ECO_PARASITICS)/*.spef > /dev/null 2>&1 || \
	  { echo "eco: no parasitics in $(ECO_PARASITICS)"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_OBJECTS) $(ECO_LOGS) $(WORK_HOME)/reports/asap7/tynset/eco
	mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS)

	$(if $(filter extract,$(ECO_PARASITICS)),$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=eco_0_extract ECO_INPUT=$(ECO_BASE) ECO_EXTRACTED=$(ECO_OBJECTS)/eco_0_extract)
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_1_func ECO_MODE=func ECO_SDC=$(PROJECT_ROOT)/constraints/tynset_func.sdc \
	  ECO_INPUT=$(ECO_BASE) ECO_PARASITICS=$(if $(filter extract,$(ECO_PARASITICS)),$(ECO_OBJECTS)/eco_0_extract,$(ECO_PARASITICS)) \
	  ECO_OUTPUT=$(ECO_OBJECTS)/eco_1_func.odb ECO_EXTRACTED=$(ECO_OBJECTS)/eco_1_func
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_2_shift ECO_MODE=shift ECO_SDC=$(PROJECT_ROOT)/constraints/tynset_shift.sdc \
	  ECO_INPUT=$(ECO_OBJECTS)/eco_1_func.odb ECO_PARASITICS=$(ECO_OBJECTS)/eco_1_func \
	  ECO_OUTPUT=$(ECO_OBJECTS)/eco_2_shift.odb ECO_EXTRACTED=$(ECO_OBJECTS)/eco_2_shift
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_3_func ECO_MODE=func ECO_SDC=$(PROJECT_ROOT)/constraints/tynset_func.sdc \
	  ECO_INPUT=$(ECO_OBJECTS)/eco_2_shift.odb ECO_PARASITICS=$(ECO_OBJECTS)/eco_2_shift \
	  ECO_OUTPUT=$(ECO_OBJECTS)/eco_3_func.odb ECO_EXTRACTED=$(ECO_OBJECTS)/eco_3_func
	$(SELF) eco_route REPAIR_INPUT=$(ECO_OBJECTS)/eco_3_func.odb ECO_CORES=$(ECO_CORES)
	cp $(basename $(ECO_BASE)).sdc $(ECO_RESULTS)/6_1_fill.sdc

	$(ECO_ORFS) do-6_report do-gds
	grep -h "^eco \|^route_repair" $(ECO_LOGS)/eco_1_func.log $(ECO_LOGS)/eco_2_shift.log $(ECO_LOGS)/eco_3_func.log $(ECO_LOGS)/eco_4_route.log

# The ECO's last round (flow/route_repair.tcl): the router's checker over
# the die in strips, and a reroute of each signal net that a marker found
# on three checker grids names. It writes the ECO's 6_1_fill.odb, and may be
# run alone on a database given as REPAIR_INPUT.
REPAIR_INPUT ?= $(ECO_OBJECTS)/eco_3_func.odb
.PHONY: eco_route test_drc_markers
eco_route:
	@test -f $(REPAIR_INPUT) || { echo "eco_route: missing database $(REPAIR_INPUT)"; exit 1; }
	mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/route_repair.tcl RUN_LOG_NAME_STEM=eco_4_route \
	  REPAIR_INPUT=$(REPAIR_INPUT) REPAIR_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb REPAIR_DIR=$(ECO_OBJECTS)/eco_4_route \
	  REPAIR_SDC=$(PROJECT_ROOT)/constraints/tynset_func.sdc

# The stage's reader of the checker's reports must fail on a report of
# another form.
test_drc_markers:
	tclsh $(PROJECT_ROOT)/tests/cases/drc_markers_test.tcl

# Study of the clock trunk pieces: the detailed router on the clock network
# alone (STUDY_MODE=alone), or the flow's clock pre-route alone
# (STUDY_MODE=preroute), from a global-routed database, then the rule check
# on the result (runs/closure_fixes.rst, Clock trunk layers).
STUDY_DB ?= $(RESULTS)/5_1_grt.odb
STUDY_DIR = $(WORK_HOME)/study
clock_route_study:
	@test -f $(STUDY_DB) || { echo "clock_route_study: missing database $(STUDY_DB)"; exit 1; }
	mkdir -p $(STUDY_DIR)
ifeq ($(STUDY_MODE),preroute)
	$(ORFS) run NUM_CORES=$(STUDY_CORES) RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock_preroute.tcl RUN_LOG_NAME_STEM=clock_route_study \
	  PREROUTE_INPUT=$(STUDY_DB) PREROUTE_OUTPUT=$(STUDY_DIR)/clock_route.odb PREROUTE_REPORT=$(STUDY_DIR)/clock_preroute_drc.rpt
else
	$(ORFS) run NUM_CORES=$(STUDY_CORES) RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock_route_study.tcl RUN_LOG_NAME_STEM=clock_route_study \
	  STUDY_DB=$(STUDY_DB) STUDY_DIR=$(STUDY_DIR) STUDY_OUT=$(STUDY_DIR)/clock_route.odb
endif
	-RULE_CHECK_DB=$(STUDY_DIR)/clock_route.odb RULE_CHECK_REPORT=$(STUDY_DIR)/rule_check.rpt \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rule_check.tcl RUN_LOG_NAME_STEM=clock_route_study_rule_check
	cat $(STUDY_DIR)/rule_check.rpt
STUDY_CORES ?= 3

# What-if of the clock trunk's cells on a routed database (STUDY_DB, with
# its extraction beside it): the masters of the instances that match each
# pattern of TRUNK_SWAPS are swapped, placement and wires kept, and the
# clock report reads the result (runs/closure_fixes.rst, Clock trunk cells).
TRUNK_SWAPS ?= clk_trunk_* BUFx12f_ASAP7_75t_SL
TRUNK_STUDY_DIR = $(STUDY_DIR)/trunk_cells
trunk_cell_study:
	@test -f $(STUDY_DB) || { echo "trunk_cell_study: missing database $(STUDY_DB)"; exit 1; }
	@test -f $(basename $(STUDY_DB)).spef || { echo "trunk_cell_study: missing extraction $(basename $(STUDY_DB)).spef"; exit 1; }
	rm -rf $(TRUNK_STUDY_DIR)
	mkdir -p $(TRUNK_STUDY_DIR)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/trunk_cell_study.tcl RUN_LOG_NAME_STEM=trunk_cell_study \
	  STUDY_DB=$(STUDY_DB) STUDY_OUT=$(TRUNK_STUDY_DIR)/study.odb TRUNK_SWAPS="$(TRUNK_SWAPS)"
	ln -s $(basename $(STUDY_DB)).spef $(TRUNK_STUDY_DIR)/study.spef
	-CLOCK_DB=$(TRUNK_STUDY_DIR)/study.odb $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock_report.tcl \
	  RUN_LOG_NAME_STEM=trunk_cell_study_clock_report
STUDY_MODE ?= alone

clean:
	rm -rf $(WORK_HOME)
