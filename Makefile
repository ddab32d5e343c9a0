# clapboard-slc: tests, flow and sign-off

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff

include flow/flow.mk
include flow/handoff.mk

# The test command of the README, run by CI
.PHONY: test
test: lock function root-gates bench-tall model-test unit reset-paths fourstate ci-top-synth early

# Constraints and taps of the partition after global placement, and of the top's netlist
PART_CI_DB := build/flow/slc_part/results/asap7/slc_part/ci/3_3_place_gp.odb
TOP_CI_NETLIST := build/flow/slc_top/results/asap7/slc_top/ci/1_2_yosys.v

.PHONY: early
early:
	$(SIGNOFF) run signoff/slc_part.toml --early $(PART_CI_DB) -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/slc_top.toml --early $(TOP_CI_NETLIST) -j $(SIGNOFF_JOBS)

.PHONY: lock
lock:
	$(SIGNOFF) lock

# Design description, bench, coverage and mutants at both levels
SIGNOFF_JOBS ?= 6

.PHONY: function
function:
	$(SIGNOFF) run signoff/slc_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/slc_part.function
	$(SIGNOFF) run signoff/slc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/slc_top.function

# Reference model and the bench cases it writes
.PHONY: cases model-test
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/model

# Unit tests of the fetch and the ring, and of the blend over every premultiplied sample
.PHONY: unit
unit:
	bash tests/unit/run_fetch_ring.sh
	bash tests/unit/run_blend.sh

# Own run of the top-level bench, outside sign-off
.PHONY: bench
bench:
	bash tests/bench/run_bench.sh

# Slices 256 and 257 of a 2,064-row frame, then a 1,024-row frame. Its 388 slices take about
# a minute at RTL, too long for sign-off's bench, which repeats every run for gates and mutants.
.PHONY: bench-tall
bench-tall:
	bash tests/bench/run_bench.sh +test=tall

# The workload run with the root gates watched through its quiet stretch (tb/slc_tb_gates.sv,
# bound into the design, so sign-off's bench leaves it out)
.PHONY: root-gates
root-gates:
	JOBS=1 bash tests/bench/run_bench.sh +test=workload

# Netlists that sign-off reads, from the flow's results
build/slc_part/synth.v: build/flow/slc_part/results/asap7/slc_part/base/1_2_yosys.v
	mkdir -p $(@D)
	cp $< $@

build/slc_top/synth.v: build/flow/slc_top/results/asap7/slc_top/base/1_2_yosys.v
	mkdir -p $(@D)
	cp $< $@

# Synthesized size of each level against its ceiling
.PHONY: size
size: build/slc_part/synth.v build/slc_top/synth.v
	$(SIGNOFF) run signoff/slc_part.toml --only size --out build/signoff/slc_part.size
	$(SIGNOFF) run signoff/slc_top.toml --only size --out build/signoff/slc_top.size

# Four-state run after reset (Icarus); FOURSTATE_ARGS="--replace FILE" runs with a changed RTL file
FOURSTATE_ARGS ?=

.PHONY: fourstate
fourstate:
	bash tests/fourstate/run_fourstate.sh $(FOURSTATE_ARGS)

# Idle standard-cell power against full load, from the workload on the netlists of both levels.
# The routed databases by default; placed ones may stand in until they exist.
POWER_PART_DB ?= build/slc_part/final.odb
POWER_TOP_DB ?= build/slc_top/final.odb
POWER_CORNER ?= SS

.PHONY: idle-power
idle-power:
	POWER_CORNER=$(POWER_CORNER) bash tests/power/run_idle_power.sh $(POWER_PART_DB) $(POWER_TOP_DB)

# Own checks on the final layout of both levels: scan shift through every chain, flat timing
# and the clock tree across the hierarchy, SLVT share. They read the netlists and parasitics
# that sign-off leaves for each level.
PART_FINAL := build/signoff/slc_part
TOP_FINAL := build/signoff/slc_top
PART_FINAL_NETLIST ?= $(PART_FINAL)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_FINAL)/layout/final.v
PART_PARASITICS ?= $(PART_FINAL)/parasitics
TOP_PARASITICS ?= $(TOP_FINAL)/parasitics
CHECKS_LIBERTY ?= $(PD_PLATFORM)/lib/NLDM
CHECKS_JOBS ?= 2

.PHONY: scan-shift flat-timing clock-skew slvt-share
scan-shift: platform
	LIBERTY=$(CHECKS_LIBERTY) bash tests/scan/run_scan_shift.sh slc_part $(PART_FINAL_NETLIST); \
	part=$$?; \
	LIBERTY=$(CHECKS_LIBERTY) bash tests/scan/run_scan_shift.sh slc_top $(TOP_FINAL_NETLIST) $(PART_FINAL_NETLIST); \
	top=$$?; \
	[ $$part -eq 0 ] && [ $$top -eq 0 ]

flat-timing: platform
	LIBERTY=$(CHECKS_LIBERTY) JOBS=$(CHECKS_JOBS) bash tests/sta/run_flat.sh timing \
	  $(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(PART_PARASITICS) $(TOP_PARASITICS)

clock-skew: platform
	LIBERTY=$(CHECKS_LIBERTY) JOBS=$(CHECKS_JOBS) bash tests/sta/run_flat.sh skew \
	  $(PART_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(PART_PARASITICS) $(TOP_PARASITICS)

slvt-share:
	$(PYTHON) tests/sta/slvt_share.py --part $(PART_FINAL_NETLIST) --top $(TOP_FINAL_NETLIST)

# Raw reset pins reach only the reset synchronizers
.PHONY: reset-paths
reset-paths:
	$(PYTHON) tests/reset/check_reset_paths.py

# Every level from the sources to GDS, then sign-off of each and the project's own checks.
# A failing check does not stop the ones after it; the target fails if any failed.
OWN_CHECKS := check-floorplan reset-paths fourstate scan-shift flat-timing clock-skew slvt-share idle-power

.PHONY: signoff
signoff: part-handoff top-handoff
	status=0; \
	$(SIGNOFF) run signoff/slc_part.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(SIGNOFF) run signoff/slc_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
