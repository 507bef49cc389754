export DESIGN_NAME     = safflower_its
export DESIGN_NICKNAME = safflower_its
export PLATFORM        = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FAKERAMS     := fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE       = $(PROJECT_ROOT)/flow/constraints/func.sdc

# macros
export ADDITIONAL_LEFS = $(foreach macro,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_MEMORY_MAX_BITS  = 16384
