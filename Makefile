# tsu_tile build: flow stages, hand-off views, sign-off and the checks CI runs

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/tsu_tile.toml
SIGNOFF_JOBS := 8

.PHONY: all model bench mutants coverage early ci signoff final-checks

all: place

include flow/Makefile.inc
include flow/Makefile.route.inc
include flow/Makefile.handoff.inc
include scripts/Makefile.inc
include tests/link_tx_header/Makefile.inc
include tb/Makefile.inc

# Protocol models, outside CI
model:
	bash scripts/run_models.sh

# Testbench, coverage and mutants through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/coverage

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

# What CI runs on every landing
ci:
	bash scripts/ci.sh

# Every result from the sources to GDS, then the sign-off command, the project's own checks on the final views and
# the hand-off views.
# Each part runs even when another fails, and the run records its figures in runs/signoff.csv.
SIGNOFF_RECORD ?= --record
FINAL_CHECKS = RESET_XCHECK_NETLIST=$(FLOW_BUILD)/6_final.v SCAN_NETLIST=$(FLOW_BUILD)/6_final.v \
  HOLD_DB=$(FLOW_BUILD)/6_final.odb CLOCK_DB=$(FLOW_BUILD)/6_final.odb CLOCK_SPEF=$(FLOW_BUILD)/reports/6_final_func_%.spef

# The project's own checks run beside the sign-off command, whose DRC takes most of its time. The hand-off views
# come last, since their read-back compares slack with sign-off's.
signoff: finish
	status=0; mkdir -p build/checks; \
	$(MAKE) --no-print-directory final-checks > build/checks/final_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/tsu_tile || status=1; \
	wait $$checks || status=1; \
	cat build/checks/final_checks.log; \
	$(MAKE) --no-print-directory power-area || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

final-checks:
	status=0; \
	for check in checks checks-cases check-floorplan route-cases; do \
	  $(MAKE) --no-print-directory -k $$check $(FINAL_CHECKS) || { status=1; echo "final check $$check: FAIL"; }; \
	done; exit $$status
