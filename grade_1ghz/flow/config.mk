# ============================================================================
# config.mk : synthesis settings of the 1 GHz grade
# ============================================================================

export DESIGN_NAME      = downham_nfc
export DESIGN_NICKNAME  = downham_nfc
export PLATFORM         = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
FLOW_RTL_DIR           ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES    = $(sort $(wildcard $(FLOW_RTL_DIR)/*.v))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/full_rate.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
MACRO_NAMES             = fakeram_256x64 fakeram7_64x28 fakeregfile_128x64
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Flops, tie cells and clock buffers take the first threshold named here.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

# The adder map and the generic ABC pass inside synth give ripple adders that
# miss the core period at SS, so both are left out.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc

# The stock script already renames every flop after its RTL register
# (rename -wire ahead of dfflibmap) and splits buses after ABC.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
