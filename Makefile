# Shangqiu-BAG build
# 'make ci' is what continuous integration runs; 'make signoff' rebuilds every level and runs the sign-off.

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk

# A target that depends on $(call content,NAME,FILES) is redone when the content of FILES changes.
content = $(shell python3 scripts/stamp.py build/stamps/$(1) $(2))

include flow/bag_port.mk
include flow/bag_port_route.mk
include flow/bag_top.mk
include flow/handoff.mk

# function: the locked limits, design.json, the bench on the RTL, the mutants and, since RTL freeze, coverage
.PHONY: function bench
function:
	signoff run signoff/bag_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	signoff run signoff/bag_top.toml --only lock,design,bench --out build/signoff/bench

# project-own checks
.PHONY: four_state scan_shift withdrawn_macro remap throughput
four_state:
	python3 scripts/four_state.py --simulator '$(SIMULATE_CHECK)' --build build/checks/four_state

# the sustained workload in the project's simulator, with its rate figures
throughput:
	python3 scripts/throughput.py --simulator '$(SIMULATE_CHECK)' --build build/checks/throughput

scan_shift: $(BAG_PORT_BUILD)/5_place.odb
	python3 scripts/scan_shift.py --simulator '$(SIMULATE_CHECK)' --def $(BAG_PORT_BUILD)/5_place.def --build build/checks/scan_shift

# every chain of the block, from the top's DEF with the partition's netlist in each partition instance
SCAN_TOP_DEF ?= $(BAG_TOP_BUILD)/final.def
SCAN_PARTITION_DEF ?= $(BAG_PORT_BUILD)/final.def
SCAN_BLOCK_BUILD ?= build/checks/scan_shift_block

.PHONY: scan_shift_block
scan_shift_block: $(SCAN_TOP_DEF) $(SCAN_PARTITION_DEF)
	python3 scripts/scan_shift.py --simulator '$(SIMULATE_CHECK)' --top-def $(SCAN_TOP_DEF) \
	  --partition-def $(SCAN_PARTITION_DEF) --build $(SCAN_BLOCK_BUILD)

# the same checks on other inputs, for the run on bad inputs
.PHONY: four_state_on scan_shift_on throughput_on
four_state_on:
	python3 scripts/four_state.py --simulator '$(SIMULATE_CHECK)' --rtl $(RTL) --build $(BUILD_CHECK) --seeds 1

throughput_on:
	python3 scripts/throughput.py --simulator '$(SIMULATE_CHECK)' --rtl $(RTL) --build $(BUILD_CHECK) --keep-going

scan_shift_on:
	python3 scripts/scan_shift.py --simulator '$(SIMULATE_CHECK)' --def $(DEF) --build $(BUILD_CHECK)

withdrawn_macro:
	python3 scripts/check_withdrawn_macro.py

remap:
	python3 scripts/memory_remap.py --output doc/memory_remap_table.rst

remap_check:
	python3 scripts/memory_remap.py --check

# pin tables of both levels, from the final layouts, and their check against the layouts and the pin plan
.PHONY: pins pins_check remap_check
pins:
	python3 scripts/pin_table.py

pins_check:
	python3 scripts/pin_table.py --check

# flat timing of the top with the partitions as netlists, from the sign-off outputs of both levels
FLAT_TIMING_SIGNOFF ?= build/signoff/bag_top
FLAT_TIMING_PARTITION ?= build/signoff/bag_port
FLAT_TIMING_BUILD ?= build/checks/flat_timing

FLAT_TIMING_CONSTRAINTS ?= constraints

# The top's IR drop with each partition's current on the partition straps above the cells and macros
# that draw it, from both levels' sign-off power and the partition's own drop
.PHONY: ir_spread
ir_spread:
	python3 scripts/ir_spread.py --layout '$(LAYOUT)' $(IR_SPREAD_ARGS)

.PHONY: flat_timing selftest_signoff
flat_timing:
	python3 scripts/flat_timing.py --layout '$(LAYOUT)' --signoff $(FLAT_TIMING_SIGNOFF) \
	  --partition-signoff $(FLAT_TIMING_PARTITION) --constraints $(FLAT_TIMING_CONSTRAINTS) \
	  --build $(FLAT_TIMING_BUILD)

# spacing between via cuts over the whole die of each level
.PHONY: via_spacing
via_spacing:
	python3 scripts/via_spacing.py --gds $(BAG_PORT_BUILD)/final.gds --layers V1,V2,V3,V4,V5 \
	  --report build/checks/via_spacing/bag_port.txt; partition=$$?; \
	python3 scripts/via_spacing.py --gds $(BAG_TOP_BUILD)/final.gds --report build/checks/via_spacing/bag_top.txt \
	  && exit $$partition

# the own checks that need the sign-off outputs, each on a bad input
selftest_signoff:
	python3 scripts/selftest.py --signoff

# the full sign-off of both levels, outside continuous integration
.PHONY: signoff bumps
signoff:
	python3 scripts/signoff_all.py

bumps: $(BAG_TOP_BUILD)/3_pdn.odb
	python3 scripts/bumps.py --def $(BAG_TOP_BUILD)/3_pdn.def --output signoff/bag_top.bumps.toml

# continuous integration
.PHONY: ci
ci:
	python3 scripts/ci.py

# proofs that surviving mutants change no output, and the same check on its bad inputs
.PHONY: mutant_proofs mutant_proofs_on
mutant_proofs:
	python3 scripts/mutant_proofs.py --equivalence '$(MUTANT_EQUIVALENCE)' --pin '$(PINNED)'

mutant_proofs_on:
	python3 scripts/mutant_proofs.py --equivalence '$(MUTANT_EQUIVALENCE)' --pin '$(PINNED)' --bad \
	  --only $(CASE) --build build/selftest/mutant_proofs
