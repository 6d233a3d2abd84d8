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
# ABC sees no wires, no uncertainty or derate, and not the 0.95 ns setup of
# the scan flops with enable, so it maps for 8 ns. At 11.1 ns it left ripple
# chains of maj3 cells that missed by 1.7 ns after placement (runs, P2).
export ABC_CLOCK_PERIOD_IN_PS = 8000

# Delay cells are for hold repair, never for logic.
export DONT_USE_CELLS += sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 \
    sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s2s_1 \
    sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1

# The stock adder map gives ripple chains of full-adder cells, which miss
# 11.1 ns at ss on the search's 28-bit accumulators, so adders are left to
# ABC. Its speed script met the same netlist with 51,611 cells where the
# area script (which maps for delay) gave 75,054 (runs, "Engine count").
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE :=
