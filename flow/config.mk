VIREO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = vireo_tr
export DESIGN_NICKNAME = vireo_tr
export PLATFORM        = asap7

# SOURCES
# The file list is the one in design.json, so synthesis and sign-off read the same RTL.
VIREO_DESIGN_JSON ?= $(VIREO_ROOT)/design.json
export VERILOG_FILES ?= $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in d["files"]))' $(VIREO_DESIGN_JSON) $(VIREO_ROOT))
export VERILOG_INCLUDE_DIRS ?= $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in (d.get("inc") or [])))' $(VIREO_DESIGN_JSON) $(VIREO_ROOT))
export SDC_FILE = $(VIREO_ROOT)/constraints/vireo_tr.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 909

# Keep every module, so each cell carries its unit's name into placement.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Our own synthesis script keeps the RTL words of register arrays and maps
# the Kogge-Stone adders without the MAJ ripples of the stock ABC script.
export SYNTH_SCRIPT = $(VIREO_ROOT)/flow/synth.tcl
export SYNTH_ARGS = -noabc
