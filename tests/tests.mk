# ============================================================================
# tests.mk : project checks beside the sign-off command
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
FLOW_DIR       ?= build/flow
THREADS        ?= 8
TESTS_PLATFORM  = $(FLOW_HOME)/platforms/asap7
TESTS_OPENROAD  = PLATFORM_DIR=$(TESTS_PLATFORM) openroad -exit -no_init -threads $(THREADS)
TESTS_DIR      ?= build/tests

# Sources, as the design file lists them
DESIGN_JSON    ?= design.json
CPL_RTL_DIR    ?= rtl

# Inputs, each a file that the flow writes
NETLIST        ?= $(FLOW_DIR)/1_synth.v
SYNTH_NETLIST  ?= $(FLOW_DIR)/1_synth.v
FINAL_DB       ?= $(FLOW_DIR)/final.odb
CLOCK_DB       ?= $(FINAL_DB)
SLVT_DB        ?= $(FINAL_DB)
XPROP_NETLIST  ?=

.PHONY: own-checks switch-sim xprop-sim scan-sim cpl-checks clock-tree slvt-share ready-busy

own-checks: switch-sim xprop-sim scan-sim cpl-checks clock-tree slvt-share ready-busy

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------
# Live rate switch on the RTL, then on NETLIST, each run whatever the other gives
switch-sim:
	status=0; \
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON) SWITCH_WORK=$(TESTS_DIR)/switch \
	    tests/switch/run_switch.sh rtl || status=1; \
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON) SWITCH_WORK=$(TESTS_DIR)/switch \
	    tests/switch/run_switch.sh netlist $(NETLIST) || status=1; \
	exit $$status

# Four-state reset on the RTL, then on XPROP_NETLIST when one is named.
# Releases 1.0 and 1.1 leave the netlist form out. Their crossing FIFOs'
# unit reset states have no reset and stay unknown in gate simulation, where
# the RTL case statement resolves them. The 1 GHz grade restarts them after
# the chip reset and runs both forms.
xprop-sim:
	status=0; \
	FLOW_HOME=$(FLOW_HOME) DESIGN_JSON=$(DESIGN_JSON) XPROP_WORK=$(TESTS_DIR)/xprop tests/xprop/run_xprop.sh || status=1; \
	$(if $(XPROP_NETLIST),FLOW_HOME=$(FLOW_HOME) XPROP_WORK=$(TESTS_DIR)/xprop tests/xprop/run_xprop.sh $(XPROP_NETLIST) || status=1;) \
	exit $$status

scan-sim:
	FLOW_HOME=$(FLOW_HOME) SCAN_WORK=$(TESTS_DIR)/scan tests/scan/run_scan.sh $(FINAL_DB)

# Completion unit latency and retire rate at its record input, on the RTL
# in CPL_RTL_DIR. The script reads its bench files from design.json itself,
# so DESIGN_JSON does not reach them.
cpl-checks:
	FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) CPL_WORK=$(TESTS_DIR)/cpl tb/run_cpl_checks.sh $(CPL_RTL_DIR)

# ----------------------------------------------------------------------------
# Database figures
# ----------------------------------------------------------------------------
# One session per corner and mode. Every session runs before the verdict,
# so that all figures are printed.
clock-tree:
	@test -f $(CLOCK_DB) || { echo "clock-tree: $(CLOCK_DB) not found"; exit 1; }
	@mkdir -p $(TESTS_DIR)/clock
	status=0; \
	for corner in SS FF; do \
	    for mode in full_rate compat_rate scan_shift; do \
	        log=$(TESTS_DIR)/clock/$${mode}_$$corner.log; \
	        DATABASE=$(CLOCK_DB) CORNER=$$corner TIMING_MODE=$$mode CLOCK_WORK=$(TESTS_DIR)/clock \
	            $(TESTS_OPENROAD) tests/clock/clock_tree.tcl > $$log 2>&1 || status=1; \
	        if grep -q "^$$mode at $$corner, parasitics" $$log; then \
	            sed -n "/^$$mode at $$corner, parasitics/,\$$p" $$log; \
	        else \
	            tail -5 $$log; \
	        fi; \
	    done; \
	done; \
	exit $$status

slvt-share:
	@mkdir -p $(TESTS_DIR)
	DATABASE=$(SLVT_DB) $(TESTS_OPENROAD) tests/slvt/slvt_share.tcl > $(TESTS_DIR)/slvt_share.log 2>&1 \
	    || { grep -v "^\[" $(TESTS_DIR)/slvt_share.log | tail -5; exit 1; }
	grep -E "^(SLVT|utilization) " $(TESTS_DIR)/slvt_share.log

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
ready-busy:
	@mkdir -p $(TESTS_DIR)/ready_busy
	for mode in full_rate compat_rate scan_shift; do \
	    TIMING_MODE=$$mode NETLIST=$(SYNTH_NETLIST) READY_BUSY_WORK=$(TESTS_DIR)/ready_busy \
	        $(TESTS_OPENROAD) tests/ready_busy/ready_busy.tcl > $(TESTS_DIR)/ready_busy/$$mode.log 2>&1 \
	        || { grep -v "^\[" $(TESTS_DIR)/ready_busy/$$mode.log | tail -20; exit 1; }; \
	    tail -1 $(TESTS_DIR)/ready_busy/$$mode.log; \
	done
