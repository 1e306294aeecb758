# ============================================================================
# cpl.mk : completion unit checks for a chosen design file
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
THREADS         ?= 8
CPL_DESIGN_JSON ?= design.json
CPL_TOP_FILE    ?= tb/nfc_cpl_tb.sv
CPL_WORK        ?= build/tests/cpl_run

.PHONY: cpl-run

# Release 1.1 runs with CPL_DESIGN_JSON=build/eco/design.json after eco-sources
cpl-run:
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) CPL_DESIGN_JSON=$(CPL_DESIGN_JSON) CPL_TOP_FILE=$(CPL_TOP_FILE) \
	    CPL_WORK=$(CPL_WORK) tests/cpl/run_cpl.sh
