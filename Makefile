# -----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Gimli-FXT
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

include flow/flow.mk

.PHONY: test pytest bench bench-top bench-member early early-member early-top floorplan-check
.PHONY: model cases signoff layout-check clean

# =============================================================================
# Continuous integration
# =============================================================================

# Everything that CI runs. The benches, coverage and mutants of both levels
# run beside the partition's flow, which must stay serial because ORFS is one
# make.
test: pytest fourstate
	mkdir -p build/ci
	$(MAKE) bench-top > build/ci/bench-top.log 2>&1 & top=$$!; \
	$(MAKE) bench-member > build/ci/bench-member.log 2>&1 & member=$$!; \
	$(MAKE) floorplan-check early; flow=$$?; \
	wait $$top; top_status=$$?; wait $$member; member_status=$$?; \
	cat build/ci/bench-top.log build/ci/bench-member.log; \
	test $$flow -eq 0 -a $$top_status -eq 0 -a $$member_status -eq 0

pytest:
	$(PYTHON) -m pytest -q tests

bench: bench-top bench-member

bench-top:
	$(SIGNOFF) run signoff/gimli_fxt.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top-bench

bench-member:
	$(SIGNOFF) run signoff/fxt_member.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-member-bench

floorplan-check: member-place
	openroad -no_splash -no_init -exit -python scripts/check_floorplan.py \
	  --odb $(MEMBER_RESULTS)/3_place.odb --config flow/fxt_member/config.mk --level fxt_member \
	  --synth-stat $(FXT_WORK)/reports/asap7/fxt_member/base/synth_stat.txt

floorplan-check-top: top-place
	openroad -no_splash -no_init -exit -python scripts/check_floorplan.py \
	  --odb $(TOP_RESULTS)/3_place.odb --config flow/gimli_fxt/config.mk --level gimli_fxt \
	  --synth-stat $(FXT_WORK)/reports/asap7/gimli_fxt/base/synth_stat.txt

early: early-member early-top

early-member: member-place
	$(SIGNOFF) run signoff/fxt_member.toml --early $(MEMBER_RESULTS)/3_place.odb

early-top: top-synth
	$(SIGNOFF) run signoff/gimli_fxt.toml --early $(TOP_RESULTS)/1_2_yosys.v

# =============================================================================
# Reference model
# =============================================================================

model:
	$(PYTHON) model/figures.py

cases:
	$(PYTHON) model/gen_cases.py

# =============================================================================
# Sign-off of every level
# =============================================================================

# Every level to GDS with its timing ECO, both sign-off runs, then the
# project's own checks. The levels are built by separate make runs, so that
# the partition's views are taken from its final database once it exists.
# Each check runs even when an earlier one fails, and the target fails at the
# end. The last step fails if any build file that sign-off read has changed
# since. A release is judged with SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) member-eco
	$(MAKE) member-abstract
	$(MAKE) top-eco
	status=0; \
	$(SIGNOFF) run signoff/fxt_member.toml $(SIGNOFF_FLAGS) --out build/signoff/fxt_member || status=1; \
	$(SIGNOFF) run signoff/gimli_fxt.toml $(SIGNOFF_FLAGS) --out build/signoff/gimli_fxt || status=1; \
	$(MAKE) layout-check || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) fourstate || status=1; \
	scripts/flat_timing.sh build/signoff/gimli_fxt build/signoff/fxt_member build/flat_timing || status=1; \
	$(PYTHON) scripts/clock_table.py build/signoff/gimli_fxt build/signoff/fxt_member --work build/clock_table || status=1; \
	$(PYTHON) scripts/power_groups.py --member build/signoff/fxt_member --top build/signoff/gimli_fxt \
	  > build/signoff/power_groups.txt || status=1; \
	$(PYTHON) scripts/judged_inputs.py build/signoff/fxt_member build/signoff/gimli_fxt || status=1; \
	exit $$status

# Utilization, channels, SLVT share, macros, pins and chains of the final databases
layout-check: member-final top-eco
	openroad -no_splash -no_init -exit -python scripts/check_floorplan.py \
	  --odb $(MEMBER_RESULTS)/6_final.odb --config flow/fxt_member/config.mk --level fxt_member \
	  --synth-stat $(FXT_WORK)/reports/asap7/fxt_member/base/synth_stat.txt
	openroad -no_splash -no_init -exit -python scripts/check_floorplan.py \
	  --odb $(TOP_ECO_RESULTS)/6_final.odb --config flow/gimli_fxt/config.mk --level gimli_fxt \
	  --synth-stat $(FXT_WORK)/reports/asap7/gimli_fxt/base/synth_stat.txt

clean:
	rm -rf build/flow build/signoff

# =============================================================================
# Four-state simulation after reset
# =============================================================================

.PHONY: fourstate

fourstate:
	tests/fourstate/run.sh --out build/fourstate

# =============================================================================
# Scan shift simulation
# =============================================================================

SCAN_MEMBER_ODB ?= $(firstword $(wildcard $(MEMBER_RESULTS)/6_final.odb) $(MEMBER_RESULTS)/3_place.odb)
SCAN_TOP_ODB    ?= $(firstword $(wildcard $(TOP_ECO_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)

.PHONY: scan-shift

scan-shift: $(SCAN_MEMBER_ODB) $(SCAN_TOP_ODB)
	tests/scan/run.sh --member-odb $(SCAN_MEMBER_ODB) --top-odb $(SCAN_TOP_ODB)
