# ----------------------------------------------------------------------
# synth.mk  ORFS synthesis of quarto_ans into build/synth
# ----------------------------------------------------------------------

SYNTH_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SYNTH_DIR     ?= $(SYNTH_ROOT)/build/synth
SYNTH_WORK    := $(SYNTH_DIR)/orfs
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/quarto_ans/base
SYNTH_REPORTS := $(SYNTH_WORK)/reports/asap7/quarto_ans/base
SYNTH_CORES   ?= 4

# The platform assigns DONT_USE_CELLS outright, so the list is given on
# the command line. DFFHQx4 is added because it has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ======================================================================
# Input hash
# ======================================================================

# The stamp is named by a hash of the inputs' content, so an edit reruns
# synthesis and a new date alone does not.
SYNTH_RTL    ?= $(shell cd $(SYNTH_ROOT) && python3 -c \
    'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_RTL    := $(SYNTH_RTL)
SYNTH_INPUTS := design.json flow/config.mk flow/synth.mk flow/tcl/synth_registers.tcl \
                flow/tcl/synth_prune.tcl \
                constraints/func.sdc $(SYNTH_RTL)
SYNTH_HASH   := $(shell cd $(SYNTH_ROOT) && (sha256sum $(SYNTH_INPUTS); \
    echo $(FLOW_HOME); yosys -V) | sha256sum | cut -c1-16)
SYNTH_STAMP  := $(SYNTH_DIR)/inputs-$(SYNTH_HASH).stamp

# ======================================================================
# Targets
# ======================================================================

.PHONY: synth
synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	test -n "$(FLOW_HOME)" && test -f "$(FLOW_HOME)/Makefile"
	cd $(SYNTH_ROOT) && sha256sum $(SYNTH_INPUTS) >/dev/null
	rm -f $(SYNTH_DIR)/inputs-*.stamp $(SYNTH_DIR)/quarto_ans.v $(SYNTH_DIR)/quarto_ans.sdc
	mkdir -p $(SYNTH_DIR)
	$(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(SYNTH_ROOT)/flow/config.mk \
	    WORK_HOME=$(SYNTH_WORK) \
	    FLOW_VARIANT=base \
	    NUM_CORES=$(SYNTH_CORES) \
	    VERILOG_FILES='$(addprefix $(SYNTH_ROOT)/,$(SYNTH_RTL))' \
	    DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	    clean_synth synth
	cd $(SYNTH_ROOT) && TMPDIR=/tmp PRUNE_IN=$(SYNTH_RESULTS)/1_2_yosys.v \
	    PRUNE_OUT=$(SYNTH_DIR)/quarto_ans.v PRUNE_REPORT=$(SYNTH_DIR)/prune_stat.txt \
	    yosys -q -l $(SYNTH_DIR)/prune.log -c flow/tcl/synth_prune.tcl >/dev/null
	cp $(SYNTH_ROOT)/constraints/func.sdc $(SYNTH_DIR)/quarto_ans.sdc
	cp $(SYNTH_REPORTS)/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt
	echo $(SYNTH_HASH) >$@
