# ORFS synthesis settings for heron_gru

export DESIGN_NAME     = heron_gru
export DESIGN_NICKNAME = heron_gru
export PLATFORM        = asap7

export VERILOG_FILES      ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = COLUMNS $(COLUMNS)
export SDC_FILE            = constraints/heron_gru_func.sdc

# SRAM views straight from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Mapping at the slow corner, in LVT and RVT. SLVT is left to repair in
# placement and later, which keeps it well under a third of the cells.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT

# The stock adder map (FAx1, HAxp5) and the coarse ABC pass give slow
# multipliers and adders at this clock, so both are off.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Every module is kept, so cells can be counted per unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1
export SYNTH_SCRIPT            = flow/scripts/synth.tcl
