# ============================================================================
# grade.mk : release 2.0, the 1 GHz core grade
# ============================================================================

GRADE_BUILD    = build/1ghz
GRADE_ROOT     = $(GRADE_BUILD)/src
GRADE_FLOW     = $(GRADE_BUILD)/flow
GRADE_DESIGN   = $(GRADE_BUILD)/design.json
GRADE_CONFIG   = signoff/downham_nfc_1ghz.toml
GRADE_PATCHES  = eco/rtl.patch eco/tb.patch grade_1ghz/rtl.patch
GRADE_OWN      = $(wildcard grade_1ghz/constraints/* grade_1ghz/flow/*)

# ----------------------------------------------------------------------------
# Staged sources
# ----------------------------------------------------------------------------
# The grade is built in a tree of its own: the released sources with the
# release 1.1 patches and the grade's RTL patch applied, and the grade's
# constraint and flow files laid over the released ones. The released flow
# scripts read constraints/ and flow/ from the folder they run in, so they
# run unchanged in that tree, and a grade script that replaces one of them
# finds it under flow/released/. Sign-off and the own checks run from the
# project root and read the staged files through build/1ghz/design.json.
$(GRADE_BUILD)/sources.done: $(GRADE_PATCHES) $(GRADE_OWN) design.json \
                             $(wildcard rtl/*.v tb/*.sv tb/*.v tb/models/*.v constraints/* flow/* tests/*/*)
	rm -rf $(GRADE_ROOT)
	mkdir -p $(GRADE_ROOT)
	cp -r rtl tb constraints flow tests $(GRADE_ROOT)/
	cp -r flow $(GRADE_ROOT)/flow/released
	patch --no-backup-if-mismatch -s -p1 -d $(GRADE_ROOT) < eco/rtl.patch
	patch --no-backup-if-mismatch -s -p1 -d $(GRADE_ROOT) < eco/tb.patch
	patch --no-backup-if-mismatch -s -p1 -d $(GRADE_ROOT) < grade_1ghz/rtl.patch
	cp grade_1ghz/constraints/* $(GRADE_ROOT)/constraints/
	cp grade_1ghz/flow/* $(GRADE_ROOT)/flow/
	python3 grade_1ghz/design_file.py design.json $(GRADE_ROOT) > $(GRADE_DESIGN)
	touch $@

.PHONY: grade-sources grade-pins
grade-sources: $(GRADE_BUILD)/sources.done

# The pin shapes of release 1.0, written from its floorplan into a file of the
# grade's flow. Run again only if the released floorplan changes.
grade-pins: $(FLOW_DIR)/2_floorplan.odb
	FLOORPLAN=$< PIN_FILE=grade_1ghz/flow/release_pins.tcl openroad -exit -no_init -threads 1 grade_1ghz/flow/write_pins.tcl

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
# The released flow rules, run in the staged tree; FLOW_DIR is relative to it.
# They take the shell settings of the top Makefile, so that a failing step
# inside a loop stops the stage.
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_ROOT) -f flow/flow.mk \
             FLOW_DIR=../flow FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
             SHELL=$(SHELL) .SHELLFLAGS="$(.SHELLFLAGS)"

GRADE_STAGES = synth floorplan place repair dplace cts route eco finish views

.PHONY: $(addprefix grade-,$(GRADE_STAGES)) grade-flow-ci
$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_BUILD)/sources.done
	$(GRADE_MAKE) $*

grade-flow-ci: $(GRADE_BUILD)/sources.done
	$(GRADE_MAKE) flow-ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Function checks that need only the sources
.PHONY: grade-signoff-ci grade-slice grade-cpl grade-unit-reset grade-core-reset grade-program-order grade-chan-mux grade-phy-answer grade-settings-copy grade-early grade-own-checks grade-clock-tree grade-signoff grade-ci
grade-signoff-ci: $(GRADE_BUILD)/sources.done
	signoff run $(GRADE_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/grade-ci

# The stream slice alone, under random valid/ready traffic
grade-slice: $(GRADE_BUILD)/sources.done
	SLICE_WORK=$(GRADE_BUILD)/tests/slice tests/slice/run_slice.sh $(GRADE_ROOT)/rtl/nfc_stream_slice.v

grade-cpl: $(GRADE_BUILD)/sources.done
	$(MAKE) --no-print-directory cpl-run CPL_DESIGN_JSON=$(GRADE_DESIGN) CPL_TOP_FILE=$(GRADE_ROOT)/tb/nfc_cpl_tb.sv \
	    CPL_WORK=$(GRADE_BUILD)/tests/cpl

# Constraints and taps on the grade's placed database
grade-early: grade-place
	signoff run $(GRADE_CONFIG) -j $(THREADS) --early $(GRADE_FLOW)/3_place.odb

# The crossing FIFO and reset synchronizers from any power-on state, a
# bounded model of the grade's restart
grade-unit-reset: $(GRADE_BUILD)/sources.done
	DESIGN_JSON=$(GRADE_DESIGN) UNIT_RESET_WORK=$(GRADE_BUILD)/tests/unit_reset tests/xprop/run_unit_reset.sh

# A core reset alone while phase results wait in the result crossing, on
# the RTL. Its crossing counts read RTL names, so it has no netlist form.
grade-core-reset: $(GRADE_BUILD)/sources.done
	DESIGN_JSON=$(GRADE_DESIGN) CORE_RESET_WORK=$(GRADE_BUILD)/tests/core_reset THREADS=$(THREADS) \
	    tests/core_reset/run_core_reset.sh

# Two programs of one die in both program buffers, with the arrival of the
# held program words swept over 48 core cycles. Its figures read RTL names,
# so it has no netlist form.
grade-program-order: $(GRADE_BUILD)/sources.done
	DESIGN_JSON=$(GRADE_DESIGN) PROGRAM_ORDER_WORK=$(GRADE_BUILD)/tests/program_order THREADS=$(THREADS) \
	    tests/program_order/run_program_order.sh

# Phases of the channel clock mux at the PHY clock periods, proven on the
# design and on the surviving slow-side wait mutant, and refuted on a copy
# without the fast-side wait
grade-chan-mux: $(GRADE_BUILD)/sources.done
	DESIGN_JSON=$(GRADE_DESIGN) CHAN_MUX_WORK=$(GRADE_BUILD)/tests/chan_mux tests/chan_mux/run_chan_mux.sh

# PHY words that answer no read strobe, in status and data-out phases
grade-phy-answer: $(GRADE_BUILD)/sources.done
	DESIGN_JSON=$(GRADE_DESIGN) PHY_ANSWER_WORK=$(GRADE_BUILD)/tests/phy_answer THREADS=$(THREADS) \
	    tests/phy_answer/run_phy_answer.sh

# The ready/busy guard and busy timeout under frequent settings copies
grade-settings-copy: $(GRADE_BUILD)/sources.done
	DESIGN_JSON=$(GRADE_DESIGN) SETTINGS_COPY_WORK=$(GRADE_BUILD)/tests/settings_copy THREADS=$(THREADS) \
	    tests/settings_copy/run_settings_copy.sh

# The clock tree check reads the constraints of the folder it runs in, so it
# runs in the staged tree, which holds a copy of tests/.
grade-clock-tree: $(GRADE_BUILD)/sources.done
	$(MAKE) --no-print-directory -C $(GRADE_ROOT) -f tests/tests.mk clock-tree \
	    CLOCK_DB=../flow/final.odb TESTS_DIR=../tests THREADS=$(THREADS)

# The project's checks on the grade's final netlist and database, and the
# completion unit checks on its RTL
GRADE_CHECKS = DESIGN_JSON=$(GRADE_DESIGN) TESTS_DIR=$(GRADE_BUILD)/tests FINAL_DB=$(GRADE_FLOW)/final.odb \
               NETLIST=$(GRADE_FLOW)/views/downham_nfc.v SYNTH_NETLIST=$(GRADE_FLOW)/1_synth.v \
               XPROP_NETLIST=$(GRADE_FLOW)/views/downham_nfc.v SDC_DIR=$(GRADE_ROOT)/constraints

grade-own-checks: $(GRADE_BUILD)/sources.done
	status=0; \
	$(MAKE) --no-print-directory -k switch-sim xprop-sim scan-sim slvt-share ready-busy $(GRADE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory grade-clock-tree || status=1; \
	$(MAKE) --no-print-directory grade-cpl || status=1; \
	$(MAKE) --no-print-directory grade-slice || status=1; \
	$(MAKE) --no-print-directory grade-unit-reset || status=1; \
	$(MAKE) --no-print-directory grade-core-reset || status=1; \
	$(MAKE) --no-print-directory grade-program-order || status=1; \
	$(MAKE) --no-print-directory grade-chan-mux || status=1; \
	$(MAKE) --no-print-directory grade-phy-answer || status=1; \
	$(MAKE) --no-print-directory grade-settings-copy || status=1; \
	exit $$status

# The grade from the sources: the release 1.0 floorplan that holds the
# frozen pins, the grade's flow to GDS and views, the whole sign-off run,
# then the project's checks
grade-signoff: $(FLOW_DIR)/2_floorplan.odb grade-views
	signoff run $(GRADE_CONFIG) -j $(THREADS)
	$(MAKE) --no-print-directory -k grade-own-checks
