# clapboard-slc: tests, flow and sign-off

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff

include flow/flow.mk

# The test command of the README, run by CI
.PHONY: test
test: lock function model-test unit ci-top-synth early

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

# Design description, bench and mutants at both levels
SIGNOFF_JOBS ?= 6

.PHONY: function
function:
	$(SIGNOFF) run signoff/slc_part.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/slc_part.function
	$(SIGNOFF) run signoff/slc_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/slc_top.function

# Reference model and the bench cases it writes
.PHONY: cases model-test
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/model

# Unit test of the fetch and the ring
.PHONY: unit
unit:
	bash tests/unit/run_fetch_ring.sh

# Own run of the top-level bench, outside sign-off
.PHONY: bench
bench:
	bash tests/bench/run_bench.sh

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
