# ORFS synthesis of the match slice

export DESIGN_NAME = lce_slice
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = sdc/lce_slice_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Map at the slow corner, so that ABC sizes for the corner that timing is signed off at.
export CORNER = WC

# The flops and clock buffers take the first threshold named, and ABC picks SLVT only where LVT is too slow.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow carry chains at this size. With
# both off, the platform's ABC script and the Kogge-Stone map build the adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flat, so that ABC works across the units of the lookup loop (scheduler, table, context).
export SYNTH_HIERARCHICAL = 0
