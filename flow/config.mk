export DESIGN_NAME = fcc
export PLATFORM = ihp-sg13g2

FCC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FCC_SOURCE_ROOT ?= $(FCC_ROOT)

# sources
FCC_RTL_FILES := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(FCC_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(FCC_SOURCE_ROOT)/,$(FCC_RTL_FILES))
export SDC_FILE = $(FCC_ROOT)/flow/fcc_func.sdc

# macros
# The platform folder lacks the 512x32 bank, so all three come from the kit's SRAM library.
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# synthesis
# Mapping against the slow corner makes ABC's delay target the sign-off one.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8700
# The area script maps for delay with area recovery, and gave faster logic on this kit than the default.
export ABC_AREA = 1
# Units stay modules, so that cells can be counted and floorplanned by unit.
export SYNTH_HIERARCHICAL = 1

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
