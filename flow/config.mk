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
# The period of the flow's grade (Makefile, FLOW_GRADE).
export ABC_CLOCK_PERIOD_IN_PS = $(shell python3 -c "print(round(1000 * $(CORE_PERIOD_NS)))")

# Delay cells are for hold repair, never for logic.
export DONT_USE_CELLS += sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 \
    sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s2s_1 \
    sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1

# The stock adder map gives ripple chains of full-adder cells, which miss
# 11.1 ns at ss on the search's 28-bit accumulators, so adders are left to
# ABC. Its speed script also rebuilt them as ripple chains of maj3 cells and
# missed by 1.70 ns after placement with 51,611 cells (runs, P2). The area
# script, which maps for delay and sizes by timing, met the same placement
# with 74,880 cells (runs, P3).
export SYNTH_HIERARCHICAL = 0
# Each engine keeps its own tap-control registers (see the hook).
export SYNTH_CANONICALIZE_TCL = $(PROJECT)/flow/synth_keep.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
