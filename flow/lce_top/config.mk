# ORFS synthesis of the top, with the four match slices as black boxes

export DESIGN_NAME = lce_top
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = sdc/lce_top_func.sdc
export SYNTH_BLACKBOXES = lce_slice

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Map at the slow corner, so that ABC sizes for the corner that timing is signed off at.
export CORNER = WC

# The flops and clock buffers take the first threshold named, and ABC picks SLVT only where LVT is too slow.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow carry chains at this size. With
# both off, the platform's ABC script and the Kogge-Stone map build the adders.
export ADDER_MAP_FILE =
# State registers keep their RTL encoding (-nofsm). Recoded one-hot under their old names, the dealer's
# context and the AXI slave's phase left sign-off's comparison with the RTL without a match.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0

# Flat, so that ABC works across unit boundaries and the SDC can name leaf pins by their flat names.
export SYNTH_HIERARCHICAL = 0
