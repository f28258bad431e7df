# ----------------------------------------------------------------------
# config.mk  ORFS synthesis settings for quarto_ans
# ----------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ======================================================================
# Design
# ======================================================================

export DESIGN_NAME     = quarto_ans
export DESIGN_NICKNAME = quarto_ans
export PLATFORM        = asap7

# design.json holds the one ordered list of RTL files.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_ROOT)/design.json))

export SDC_FILE               ?= $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 943

# ======================================================================
# Macros
# ======================================================================

# Views are read from the platform in place.
MACRO_NAMES = fakeram_256x64 fakeram7_2048x39 fakeram7_128x64 \
              fakeram7_256x32 fakeram_256x128

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# ======================================================================
# Corner and cells
# ======================================================================

# The platform defaults to the fast corner. Synthesis maps at the slow one.
export CORNER = WC

# LVT comes first, so it gives the flops, tie cells and clock buffers.
# SLVT is left to ABC for the critical gates and must stay at 32% of cells
# or less.
export ASAP7_USE_VT = LVT RVT SLVT

# ======================================================================
# Synthesis
# ======================================================================

export SYNTH_HIERARCHICAL = 0

# The stock adder map chains slow FAx1 and HAxp5 cells. With no map and no
# early ABC pass, the Kogge-Stone carry structure survives to the final
# delay mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc -nofsm -nordff

# -nofsm: the fsm pass re-encoded u_table.state (3 bits to 5 one-hot
# bits), tile_state, locked_word, lock_pick and u_fifo.write_state, so the
# register names no longer carried their RTL meaning, and the sign-off
# comparison with the RTL failed at u_table.scan_seen (the R14 run record).
# -nordff: memory_dff merged the address register of the read
# bank_total[operand_bank] into the read port, and memory_map made it
# anew as a flip-flop with a generated name and no keep, a second copy of
# u_cluster.operand_bank that the comparison could not pair (the R14 run
# record). With -nordff each read port keeps its RTL register and
# memory_map still gives the words their names, u_cluster.bank_total[0]
# and so on.

# Flat register names and no merged registers, for the RTL comparison
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/tcl/synth_registers.tcl
