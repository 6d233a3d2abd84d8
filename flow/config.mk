PROJECT := $(abspath $(dir $(DESIGN_CONFIG))..)
KIT ?= $(PROJECT)/build/kit
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

# DESIGN
export PLATFORM = sky130hd
export DESIGN_NAME = acq
export DESIGN_NICKNAME = acq
export VERILOG_FILES ?= $(foreach file,$(shell jq -r '.files[]' $(PROJECT)/design.json),$(PROJECT)/$(file))
export SDC_FILE = $(PROJECT)/constraints/acq_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(KIT)/$(SRAM).lef
export ADDITIONAL_LIBS = $(KIT)/$(SRAM).lib

# SYNTHESIS
# Map at the slow corner, where the block must close. The platform sets
# LIB_FILES to its typical library after this file is read, hence override.
override export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 11111

# The stock adder map and ABC script leave adder chains that miss 11.1 ns at
# ss. ABC's area script maps for delay, at the cost of more cells.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
