# ============================================================================
# flow.mk : physical flow stages from synthesis to GDS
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
FLOW_INPUTS_cts       = $(FLOW_DIR)/5_dplace.odb flow/load.tcl flow/cts.tcl flow/scan_balance.tcl flow/tree_repair.tcl flow/report_tree.tcl $(FLOW_SDC)
FLOW_INPUTS_global    = $(FLOW_DIR)/6_cts.odb flow/load.tcl flow/global_route.tcl $(FLOW_SDC)
FLOW_INPUTS_route     = $(FLOW_DIR)/7_global.odb flow/load.tcl flow/route.tcl flow/extract.tcl flow/report_tree.tcl $(FLOW_SDC)
FLOW_INPUTS_eco       = $(FLOW_DIR)/7_route.odb flow/load.tcl flow/extract.tcl flow/eco.tcl $(FLOW_SDC)
FLOW_INPUTS_finish    = $(FLOW_DIR)/8_eco.odb flow/load.tcl flow/finish.tcl flow/fill.tcl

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
$(FLOW_DIR)/cts.sha256:       $(FLOW_DIR)/5_dplace.odb
$(FLOW_DIR)/global.sha256:    $(FLOW_DIR)/6_cts.odb
$(FLOW_DIR)/route.sha256:     $(FLOW_DIR)/7_global.odb
$(FLOW_DIR)/eco.sha256:       $(FLOW_DIR)/7_route.odb
$(FLOW_DIR)/finish.sha256:    $(FLOW_DIR)/8_eco.odb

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

# Slack and clock latency in every mode at SS and FF, one session each
# (1: database, 2: log, 3: SPEF folder, else placement estimates).
FLOW_MODES = full_rate compat_rate scan_shift
define flow_report
	rm -f $(2)
	for mode in $(FLOW_MODES); do for corner in SS FF; do \
	    FLOW_CORNERS=$$corner TIMING_MODE=$$mode PLACED=$(1) $(if $(3),SPEF_DIR=$(3)) \
	        $(FLOW_OPENROAD) flow/report_tree.tcl >> $(2) 2>&1 || exit 1; \
	done; done
	grep -E "(setup wns| registers )" $(2)
endef

# The tree, the scan clock legs balanced against it, then setup and hold
# repair on it once per mode, at SS and FF
# together, each on the result of the one before.
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/cts.sha256
	$(FLOW_OPENROAD) flow/cts.tcl > $(FLOW_DIR)/logs/6_cts_tree.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/6_cts_tree.log; exit 1)
	STAGE_IN=$(FLOW_DIR)/6_cts_tree.odb STAGE_OUT=$(FLOW_DIR)/6_cts_balanced.odb \
	    $(FLOW_OPENROAD) flow/scan_balance.tcl > $(FLOW_DIR)/logs/6_scan_balance.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/6_scan_balance.log; exit 1)
	grep -E "^(before|after|scan leg)" $(FLOW_DIR)/logs/6_scan_balance.log
	stage_in=$(FLOW_DIR)/6_cts_balanced.odb; \
	for mode in $(FLOW_MODES); do \
	    stage_out=$(FLOW_DIR)/6_cts_$$mode.odb; \
	    FLOW_CORNERS="SS FF" TIMING_MODE=$$mode STAGE_IN=$$stage_in STAGE_OUT=$$stage_out \
	        $(FLOW_OPENROAD) flow/tree_repair.tcl > $(FLOW_DIR)/logs/6_repair_$$mode.log 2>&1 \
	        || (tail -20 $(FLOW_DIR)/logs/6_repair_$$mode.log; exit 1); \
	    stage_in=$$stage_out; \
	done; \
	cp $$stage_in $@
	$(call flow_report,$@,$(FLOW_DIR)/logs/6_timing.log)

# Global and detailed routing are separate stages, so that a restart of
# detailed routing does not route globally again.
$(FLOW_DIR)/7_global.odb: $(FLOW_DIR)/global.sha256
	FLOW_CORNERS="SS FF" $(FLOW_OPENROAD) flow/global_route.tcl > $(FLOW_DIR)/logs/7_global.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/7_global.log; exit 1)
	grep -A12 "Final congestion report" $(FLOW_DIR)/logs/7_global.log | tail -13
	grep -E "^after (global route|repair)" $(FLOW_DIR)/logs/7_global.log

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/route.sha256
	$(FLOW_OPENROAD) flow/route.tcl > $(FLOW_DIR)/logs/7_route.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/7_route.log; exit 1)
	ROUTED=$@ SPEF_DIR=$(FLOW_DIR)/spef_route $(FLOW_OPENROAD) flow/extract.tcl > $(FLOW_DIR)/logs/7_extract.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/7_extract.log; exit 1)
	$(call flow_report,$@,$(FLOW_DIR)/logs/7_timing.log,$(FLOW_DIR)/spef_route)

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Repairs what routing left, one mode a session on freshly extracted
# parasitics of the database before it. A mode without a violation passes
# the database on unchanged, so the stage is a copy on a clean route.
$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/eco.sha256
	stage_in=$(FLOW_DIR)/7_route.odb; \
	for mode in $(FLOW_MODES); do \
	    ROUTED=$$stage_in SPEF_DIR=$(FLOW_DIR)/spef_eco $(FLOW_OPENROAD) flow/extract.tcl \
	        > $(FLOW_DIR)/logs/8_eco_extract_$$mode.log 2>&1 \
	        || (tail -20 $(FLOW_DIR)/logs/8_eco_extract_$$mode.log; exit 1); \
	    stage_out=$(FLOW_DIR)/8_eco_$$mode.odb; \
	    FLOW_CORNERS="SS FF" TIMING_MODE=$$mode STAGE_IN=$$stage_in STAGE_OUT=$$stage_out SPEF_DIR=$(FLOW_DIR)/spef_eco \
	        $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_DIR)/logs/8_eco_$$mode.log 2>&1 \
	        || (tail -20 $(FLOW_DIR)/logs/8_eco_$$mode.log; exit 1); \
	    grep -E "(before ECO|limit|no violation|no cell changed|rerouted|after ECO)" $(FLOW_DIR)/logs/8_eco_$$mode.log; \
	    stage_in=$$stage_out; \
	done; \
	cp $$stage_in $@

# ----------------------------------------------------------------------------
# Final database, GDS and hand-off views
# ----------------------------------------------------------------------------
FLOW_VIEWS   = $(FLOW_DIR)/views
FLOW_LEFS    = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(foreach flavour,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
               $(foreach macro,fakeram_256x64 fakeram7_64x28 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_GDS_LIB = $(foreach flavour,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.sha256
	$(FLOW_OPENROAD) flow/finish.tcl > $(FLOW_DIR)/logs/8_finish.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/8_finish.log; exit 1)
	grep -E "^cells:" $(FLOW_DIR)/logs/8_finish.log

# The SRAM macros have no layout in the platform and stay empty cells.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py \
	    -rd tech=$(FLOW_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS)" -rd gds="$(FLOW_GDS_LIB)" \
	    -rd def_file=$(FLOW_DIR)/final.def -rd top=downham_nfc -rd out_file=$@ -rd allow_empty='fake.*' \
	    > $(FLOW_DIR)/logs/8_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/8_gds.log; exit 1)
	tail -1 $(FLOW_DIR)/logs/8_gds.log

$(FLOW_VIEWS)/downham_nfc_SS.spef: $(FLOW_DIR)/final.odb flow/extract.tcl
	ROUTED=$< SPEF_DIR=$(FLOW_VIEWS) $(FLOW_OPENROAD) flow/extract.tcl > $(FLOW_DIR)/logs/9_extract.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/9_extract.log; exit 1)

# Views one mode and corner a session: with two corners loaded, the fast
# model takes the slow clock-to-output.
FLOW_VIEW_FILES = $(FLOW_VIEWS)/downham_nfc.lef $(FLOW_VIEWS)/downham_nfc.v \
                  $(foreach mode,full_rate compat_rate,$(foreach corner,SS FF,$(FLOW_VIEWS)/downham_nfc_$(mode)_$(corner).lib)) \
                  $(foreach mode,$(FLOW_MODES),$(FLOW_VIEWS)/downham_nfc_$(mode).sdc) \
                  $(FLOW_VIEWS)/downham_nfc_SS.spef $(FLOW_VIEWS)/downham_nfc_FF.spef
FLOW_VIEWS_RUN  = FLOW_CORNERS=$(2) VIEW=$(1) TIMING_MODE=$(3) VIEWS_DIR=$(FLOW_VIEWS) SPEF_DIR=$(FLOW_VIEWS) \
                  $(FLOW_OPENROAD) flow/views.tcl > $(FLOW_DIR)/logs/9_views_$(1)_$(3)_$(2).log 2>&1 \
                  || (tail -20 $(FLOW_DIR)/logs/9_views_$(1)_$(3)_$(2).log; exit 1)

$(FLOW_VIEWS)/views.done: $(FLOW_VIEWS)/downham_nfc_SS.spef flow/views.tcl flow/report_tree.tcl $(FLOW_SDC)
	rm -f $@ $(FLOW_VIEWS)/*.lib $(FLOW_VIEWS)/*.sdc
	$(call FLOW_VIEWS_RUN,abstract,SS,none)
	for mode in full_rate compat_rate; do for corner in SS FF; do \
	    $(call FLOW_VIEWS_RUN,lib,$${corner},$${mode}); \
	done; done
	for mode in $(FLOW_MODES); do \
	    $(call FLOW_VIEWS_RUN,sdc,SS,$${mode}); \
	done
	for file in $(FLOW_VIEW_FILES); do test -s $$file || { echo "view $$file not written"; exit 1; }; done
	$(call flow_report,$(FLOW_DIR)/final.odb,$(FLOW_DIR)/logs/9_timing.log,$(FLOW_VIEWS))
	touch $@

.PHONY: synth floorplan place repair dplace cts route eco finish views flow-check flow-ci FORCE
FORCE:
synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place:     $(FLOW_DIR)/3_place.odb
repair:    $(FLOW_DIR)/4_repair.odb
dplace:    $(FLOW_DIR)/5_dplace.odb
cts:       $(FLOW_DIR)/6_cts.odb
route:     $(FLOW_DIR)/7_route.odb
eco:       $(FLOW_DIR)/8_eco.odb
finish:    $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
views:     $(FLOW_VIEWS)/views.done $(FLOW_DIR)/final.gds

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

# Picture of the routed block, for the README and runs/
runs/layout.png: $(FLOW_DIR)/final.odb flow/layout_image.tcl
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PLACED=$< IMAGE=$(abspath $@) IMAGE_WIDTH=800 \
	    $(FLOW_OPENROAD) flow/layout_image.tcl > $(FLOW_DIR)/logs/layout_image_routed.log 2>&1

.PHONY: flow-image
flow-image: $(FLOW_DIR)/layout.png runs/layout.png

# CI stops at global placement: constraints in each mode, macros, supplies,
# then the floorplan and scan targets.
flow-ci: $(FLOW_DIR)/3_place.odb
	PLACED=$< $(FLOW_OPENROAD) flow/check_placed.tcl
	for mode in full_rate compat_rate scan_shift; do \
	    TIMING_MODE=$$mode PLACED=$< $(FLOW_OPENROAD) flow/check_placed.tcl || exit 1; \
	done
	PLACED=$< $(FLOW_OPENROAD) flow/check_floorplan.tcl
