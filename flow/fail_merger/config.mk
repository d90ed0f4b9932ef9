PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/hash_slice/views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FIFO_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME = fail_merger
export DESIGN_NICKNAME = fail_merger
export PLATFORM = ihp-sg13g2

# sources
# The slice and its bank wrapper stay out, because the slice enters as its
# views. Read as RTL, the black box would take the slice's parameters, which
# its Liberty view does not have.
# Release 1.0's layout is rebuilt from its own RTL, recovered into the build folder.
TOP_RTL_DIR ?= $(PROJECT_ROOT)/rtl
SLICE_RTL = $(TOP_RTL_DIR)/hash_slice.sv $(TOP_RTL_DIR)/sram_sp_512x64.sv
export VERILOG_FILES = $(filter-out $(SLICE_RTL),$(sort $(wildcard $(TOP_RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/fail_merger/func.sdc
export SYNTH_HDL_FRONTEND = slang

# hardened slice and fifo macros
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(FIFO_MACRO).lef \
                         $(SLICE_VIEWS)/hash_slice.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(FIFO_MACRO)_slow_1p08V_125C.lib \
                         $(SLICE_VIEWS)/hash_slice_slow.lib
export LIB_FILES = $(SLOW_LIB_FILES) $(ADDITIONAL_LIBS)

# mapping
# The area script gives the faster netlist on this kit. The clock period is
# given here because the mode files set it through a variable.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_HIERARCHICAL = 0
