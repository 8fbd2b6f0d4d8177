SIGNOFF_CONFIG := signoff/tynset.toml
JOBS ?= 8
FLOW = $(MAKE) --no-print-directory -f flow/Makefile

.PHONY: vectors vectors-check bench function place early floorplan-check \
	ci-tools ci-function ci-place ci-early ci-floorplan clean

# test vectors
vectors:
	python3 model/gen_cases.py tests/cases

vectors-check:
	rm -rf build/vectors
	python3 model/gen_cases.py build/vectors > /dev/null
	diff -r -x '*.tcl' tests/cases build/vectors

# function sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

# full-rate rows at eight lanes, a size that sign-off does not build
.PHONY: bench-lanes8

bench-lanes8:
	bash tb/bench_lanes.sh 8 rate8

# four-state simulation after reset
.PHONY: fourstate fourstate-selftest

fourstate:
	bash tests/fourstate/run.sh clean

fourstate-selftest:
	bash tests/fourstate/run.sh broken

# scan shift on the stitched netlist
# The newest placed database of the flow is taken unless SCAN_DB names one.
.PHONY: scan-sim scan-selftest

PLACED = build/flow/results/asap7/tynset/base
SCAN_DB ?= $(firstword $(shell ls -t $(PLACED)/3_place.odb $(PLACED)/3_3_place_gp.odb 2> /dev/null))

scan-sim:
	SCAN_DB=$(SCAN_DB) bash tests/scan/run.sh clean

scan-selftest:
	SCAN_DB=$(SCAN_DB) bash tests/scan/run.sh broken

# mutant 14 of the sign-off draw, proved equivalent
# The broken task ties the gate's enable low instead, and must fail.
.PHONY: formal
formal:
	rm -rf build/formal
	mkdir -p build/formal
	sby -f -d build/formal/mutant tb/formal/checker_gate.sby mutant
	! sby -f -d build/formal/broken tb/formal/checker_gate.sby broken > build/formal/broken.log 2>&1
	grep -q "DONE (FAIL" build/formal/broken.log

# flow to global placement
place:
	$(FLOW) global_place
	$(FLOW) ci_check

early:
	$(FLOW) early

floorplan-check:
	$(FLOW) check_floorplan

# full sign-off, from an empty flow folder to GDS (hours, outside CI)
.PHONY: signoff

signoff:
	JOBS=$(JOBS) bash flow/signoff.sh

# hand-off views
# The final database is taken from build/flow unless WORK_HOME names another
# flow folder (WORK_HOME=$PWD/build/run2), and from the ECO stage's results
# with VIEWS_VARIANT=eco.
.PHONY: views

views:
	$(FLOW) views

# continuous integration
ci-tools:
	@for tool in signoff yosys openroad verilator iverilog python3 tclsh; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

ci-function: function
ci-place: place
ci-early: early
ci-floorplan: floorplan-check

clean:
	rm -rf build/flow build/signoff build/vectors
