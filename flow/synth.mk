# bfw synthesis settings, kept apart so that only their changes redo synthesis

# Sources
include $(BFW_ROOT)/flow/sources.mk
export VERILOG_FILES = $(BFW_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(BFW_SDC)

# Memories
BFW_SRAMS = fakeram_256x64 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(BFW_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(BFW_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Libraries and corners
# Synthesis maps at the slow corner. LVT comes first, so flops and clock buffers are LVT. Without RVT,
# ABC stops picking slow RVT gates on critical paths (60 ps of WNS); SLVT stayed near 15% of the cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Mapping
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock.
export ADDER_MAP_FILE :=
# Booth multipliers took 70 ps off the lanes' multiply stage.
export SYNTH_ARGS = -noabc -booth
# ORFS's area script maps for delay here: the first full-size runs went from -203 ps to -31 ps at
# global placement with it, and synthesis took half the time.
export ABC_AREA ?= 1
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE ?= 0
# DFFHQx4 has no scan twin, so flow.mk adds it to DONT_USE_CELLS on make's command line (the platform resets it).

