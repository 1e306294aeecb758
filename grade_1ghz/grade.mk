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
# run unchanged in that tree. Sign-off and the own checks run from the
# project root and read the staged files through build/1ghz/design.json.
$(GRADE_BUILD)/sources.done: $(GRADE_PATCHES) $(GRADE_OWN) design.json \
                             $(wildcard rtl/*.v tb/*.sv tb/*.v tb/models/*.v constraints/* flow/*)
	rm -rf $(GRADE_ROOT)
	mkdir -p $(GRADE_ROOT)
	cp -r rtl tb constraints flow $(GRADE_ROOT)/
	patch --no-backup-if-mismatch -s -p1 -d $(GRADE_ROOT) < eco/rtl.patch
	patch --no-backup-if-mismatch -s -p1 -d $(GRADE_ROOT) < eco/tb.patch
	if [ -s grade_1ghz/rtl.patch ]; then patch --no-backup-if-mismatch -s -p1 -d $(GRADE_ROOT) < grade_1ghz/rtl.patch; fi
	cp grade_1ghz/constraints/* $(GRADE_ROOT)/constraints/
	cp grade_1ghz/flow/* $(GRADE_ROOT)/flow/
	python3 grade_1ghz/design_file.py design.json $(GRADE_ROOT) > $(GRADE_DESIGN)
	touch $@

.PHONY: grade-sources
grade-sources: $(GRADE_BUILD)/sources.done

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
# The released flow rules, run in the staged tree; FLOW_DIR is relative to it.
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_ROOT) -f flow/flow.mk \
             FLOW_DIR=../flow FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME)

GRADE_STAGES = synth floorplan place repair dplace cts route eco finish views

.PHONY: $(addprefix grade-,$(GRADE_STAGES)) grade-flow-ci
$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_BUILD)/sources.done
	$(GRADE_MAKE) $*

grade-flow-ci: $(GRADE_BUILD)/sources.done
	$(GRADE_MAKE) flow-ci
