# ============================================================================
# flow.mk : synthesis, floorplan and placement stages
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
FLOW_DIR       ?= build/flow
FLOW_RTL_DIR   ?= rtl
FLOW_THREADS   ?= 8
FLOW_PLATFORM   = $(FLOW_HOME)/platforms/asap7
FLOW_ORFS       = $(FLOW_DIR)/orfs
FLOW_NETLIST    = $(FLOW_ORFS)/results/asap7/downham_nfc/base/1_2_yosys.v

FLOW_RTL        = $(sort $(wildcard $(FLOW_RTL_DIR)/*.v))
FLOW_SDC        = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# The platform's list of cells barred from synthesis is replaced here, on the
# command line, because the platform overwrites DONT_USE_CELLS. DFFHQx4 has
# no scan twin, so plain flops must map to DFFHQN.
FLOW_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_OPENROAD   = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(FLOW_PLATFORM) \
                  openroad -exit -no_init -threads $(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
FLOW_INPUTS_synth     = $(FLOW_RTL) flow/config.mk
FLOW_INPUTS_floorplan = $(FLOW_DIR)/1_synth.v flow/load.tcl flow/floorplan.tcl flow/power_grid.tcl
FLOW_INPUTS_place     = $(FLOW_DIR)/2_floorplan.odb flow/load.tcl flow/place.tcl flow/scan_chains.tcl
FLOW_INPUTS_repair    = $(FLOW_DIR)/3_place.odb flow/load.tcl flow/repair.tcl $(FLOW_SDC)
FLOW_INPUTS_dplace    = $(FLOW_DIR)/4_repair.odb flow/load.tcl flow/detail_place.tcl flow/report_timing.tcl $(FLOW_SDC)

# A stage reruns when the checksum of its inputs changes, never on dates
# alone: the checksum file is rewritten only when its content differs.
$(FLOW_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)/logs
	@sha256sum $(FLOW_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/floorplan.sha256: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/place.sha256:     $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/repair.sha256:    $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/dplace.sha256:    $(FLOW_DIR)/4_repair.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.sha256
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
	    FLOW_RTL_DIR=$(abspath $(FLOW_RTL_DIR)) WORK_HOME=$(abspath $(FLOW_ORFS)) \
	    NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    do-yosys-canonicalize do-yosys > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1)
	cp $(FLOW_NETLIST) $@

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(FLOW_OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/logs/2_floorplan.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/2_floorplan.log; exit 1)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sha256
	$(FLOW_OPENROAD) flow/place.tcl > $(FLOW_DIR)/logs/3_place.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/3_place.log; exit 1)
	$(FLOW_OPENROAD) flow/scan_chains.tcl > $(FLOW_DIR)/logs/3_scan_chains.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/3_scan_chains.log; exit 1)

# Repair runs once per mode, each on the result of the one before.
$(FLOW_DIR)/4_repair.odb: $(FLOW_DIR)/repair.sha256
	TIMING_MODE=full_rate STAGE_IN=$(FLOW_DIR)/3_place.odb STAGE_OUT=$(FLOW_DIR)/4_repair_full_rate.odb \
	    $(FLOW_OPENROAD) flow/repair.tcl > $(FLOW_DIR)/logs/4_repair_full_rate.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/4_repair_full_rate.log; exit 1)
	TIMING_MODE=compat_rate STAGE_IN=$(FLOW_DIR)/4_repair_full_rate.odb STAGE_OUT=$(FLOW_DIR)/4_repair_compat_rate.odb \
	    $(FLOW_OPENROAD) flow/repair.tcl > $(FLOW_DIR)/logs/4_repair_compat_rate.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/4_repair_compat_rate.log; exit 1)
	TIMING_MODE=scan_shift STAGE_IN=$(FLOW_DIR)/4_repair_compat_rate.odb STAGE_OUT=$@ \
	    $(FLOW_OPENROAD) flow/repair.tcl > $(FLOW_DIR)/logs/4_repair_scan_shift.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/4_repair_scan_shift.log; exit 1)

$(FLOW_DIR)/5_dplace.odb: $(FLOW_DIR)/dplace.sha256
	$(FLOW_OPENROAD) flow/detail_place.tcl > $(FLOW_DIR)/logs/5_dplace.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/5_dplace.log; exit 1)
	rm -f $(FLOW_DIR)/logs/5_timing.log
	for mode in full_rate compat_rate scan_shift; do \
	    TIMING_MODE=$$mode PLACED=$@ $(FLOW_OPENROAD) flow/report_timing.tcl >> $(FLOW_DIR)/logs/5_timing.log 2>&1 || exit 1; \
	done
	grep "setup wns" $(FLOW_DIR)/logs/5_timing.log

.PHONY: synth floorplan place repair dplace flow-check flow-ci FORCE
FORCE:
synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place:     $(FLOW_DIR)/3_place.odb
repair:    $(FLOW_DIR)/4_repair.odb
dplace:    $(FLOW_DIR)/5_dplace.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Floorplan and scan targets on a placed database (FLOW_CHECKED selects which).
FLOW_CHECKED ?= $(FLOW_DIR)/5_dplace.odb

flow-check: $(FLOW_CHECKED)
	PLACED=$(FLOW_CHECKED) $(FLOW_OPENROAD) flow/check_floorplan.tcl

# Picture of the placed block, for the README
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/5_dplace.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PLACED=$< IMAGE=$(abspath $@) $(FLOW_OPENROAD) flow/layout_image.tcl > $(FLOW_DIR)/logs/layout_image.log 2>&1

.PHONY: flow-image
flow-image: $(FLOW_DIR)/layout.png

# CI stops at global placement: constraints in each mode, macros, supplies,
# then the floorplan and scan targets.
flow-ci: $(FLOW_DIR)/3_place.odb
	PLACED=$< $(FLOW_OPENROAD) flow/check_placed.tcl
	for mode in full_rate compat_rate scan_shift; do \
	    TIMING_MODE=$$mode PLACED=$< $(FLOW_OPENROAD) flow/check_placed.tcl || exit 1; \
	done
	PLACED=$< $(FLOW_OPENROAD) flow/check_floorplan.tcl
