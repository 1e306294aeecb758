# ============================================================================
# Makefile : Downham-NFC build, bench, flow and sign-off
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c
FLOW_HOME      ?= /opt/orfs/flow
SIGNOFF_CONFIG  = signoff/downham_nfc.toml
THREADS        ?= 8
STDCELL_MODELS  = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.DEFAULT_GOAL  := help

.PHONY: help
help:
	@echo "targets: lint bench model ci signoff-ci early synth floorplan place repair dplace cts route finish eco views signoff own-checks"
	@echo "release 1.1: eco-sources eco-synth eco-patch eco-apply eco-repair eco-finish eco-views eco-ci eco-signoff"
	@echo "1 GHz grade: grade-sources grade-synth ... grade-finish grade-views grade-signoff-ci grade-early grade-own-checks grade-signoff"

# ----------------------------------------------------------------------------
# RTL lint
# ----------------------------------------------------------------------------
.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-PINCONNECTEMPTY \
	    --timescale 1ns/1ps --top-module downham_nfc \
	    rtl/*.v tb/models/*.v $(addprefix -v ,$(STDCELL_MODELS))

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
-include model/model.mk

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
include flow/flow.mk
include tests/tests.mk
include tests/cpl/cpl.mk
include eco/eco.mk
include grade_1ghz/grade.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Function checks that need only the sources
.PHONY: signoff-ci
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci

# Every level from the sources to GDS, the whole sign-off run, then the
# project's own checks on the same layout
.PHONY: signoff
signoff: finish views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory -k own-checks NETLIST=$(FLOW_DIR)/views/downham_nfc.v

# Constraints and taps on the placed database
.PHONY: early
early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/3_place.odb

# Release 1.1: the design and bench checks of the patched copy
.PHONY: eco-ci
eco-ci: eco-sources
	signoff run $(ECO_CONFIG) -j $(THREADS) --only design,bench --out build/signoff/eco-ci

# Release 1.1 from the sources: the release flow to its routed database,
# the patch, the ECO stages and views, the whole sign-off run of the ECO,
# then the project's own checks on the ECO netlist. The completion unit
# checks are left out: their script takes the released bench, which expects
# the ID version of release 1.0, and the ECO leaves that unit as released.
ECO_CHECKS = DESIGN_JSON=$(ECO_DESIGN) TESTS_DIR=$(ECO_BUILD)/tests FINAL_DB=$(ECO_DIR)/final.odb \
             NETLIST=$(ECO_VIEWS)/downham_nfc.v SYNTH_NETLIST=$(ECO_SYNTH_DIR)/1_synth.v CPL_RTL_DIR=$(ECO_RTL_DIR)

.PHONY: eco-signoff
eco-signoff: eco-views
	signoff run $(ECO_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory -k switch-sim xprop-sim scan-sim clock-tree slvt-share ready-busy $(ECO_CHECKS)

# The released configurations' design and bench checks, and the completion
# unit checks of both releases. They are left out of CI, which would then
# miss its 20-minute aim, and run before each release.
.PHONY: release-checks
release-checks: eco-sources
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/release-checks
	$(MAKE) --no-print-directory eco-ci cpl-checks
	$(MAKE) --no-print-directory cpl-run CPL_DESIGN_JSON=$(ECO_DESIGN) CPL_WORK=build/tests/cpl_eco

# Continuous integration works on the 1 GHz grade, the design under work.
# The function checks and the flow through global placement run side by
# side.
.PHONY: ci ci-flow
ci-flow: grade-flow-ci
	$(MAKE) --no-print-directory grade-early

ci: grade-sources
	$(MAKE) --no-print-directory -j 2 grade-signoff-ci ci-flow
	$(MAKE) --no-print-directory grade-slice
	$(MAKE) --no-print-directory grade-phy-answer grade-settings-copy
