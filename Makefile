# ----------------------------------------------------------------------
# Makefile  Quarto-ANS flow stages and checks
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_THREADS ?= 8
BUILD_DIR   ?= build
FUNC_SDC    ?= constraints/func.sdc
SHIFT_SDC   ?= constraints/shift.sdc
OPENROAD    := openroad -no_init -no_splash -exit

# CI places without timing weights (make ci-flow PLACE_TIMING_DRIVEN=0),
# which saves about 15 minutes at full size
PLACE_TIMING_DRIVEN ?= 1

export NUM_THREADS BUILD_DIR FUNC_SDC PLACE_TIMING_DRIVEN

.PHONY: all
all: place

include flow/synth.mk
include flow/checks.mk

# ======================================================================
# Input hashes
# ======================================================================

# Each stamp is named by a hash of the content of its stage's inputs and of
# the stage before, so an edit reruns the stage and a new date alone does
# not. Stages follow one another through order-only prerequisites.
input_hash = $(shell (echo '$(1)'; sha256sum $(2) 2>&1) | sha256sum | cut -c1-16)

TOOL_VERSION := $(shell openroad -version 2>/dev/null | head -1)

# A netlist given on the command line stands in for synthesis
ifdef NETLIST
FLOORPLAN_AFTER :=
FLOORPLAN_SEED  := $(TOOL_VERSION)
FLOORPLAN_DATA  := $(NETLIST)
else
NETLIST         := $(SYNTH_DIR)/quarto_ans.v
FLOORPLAN_AFTER := $(SYNTH_STAMP)
FLOORPLAN_SEED  := $(TOOL_VERSION) $(SYNTH_HASH)
FLOORPLAN_DATA  :=
endif
export NETLIST

# Both SDC files source procedures that come with the signoff command
SDC_PROCEDURES   := /opt/signoff/sdc.tcl
FLOORPLAN_INPUTS := flow/tcl/platform.tcl flow/tcl/floorplan.tcl $(FUNC_SDC) $(SDC_PROCEDURES) $(FLOORPLAN_DATA)
FLOORPLAN_HASH   := $(call input_hash,$(FLOORPLAN_SEED),$(FLOORPLAN_INPUTS))
FLOORPLAN_STAMP  := $(BUILD_DIR)/floorplan/inputs-$(FLOORPLAN_HASH).stamp

PDN_INPUTS := flow/tcl/platform.tcl flow/tcl/pdn.tcl
PDN_HASH   := $(call input_hash,$(FLOORPLAN_HASH),$(PDN_INPUTS))
PDN_STAMP  := $(BUILD_DIR)/pdn/inputs-$(PDN_HASH).stamp

SCAN_INPUTS := flow/tcl/platform.tcl flow/tcl/scan_swap.tcl
SCAN_HASH   := $(call input_hash,$(PDN_HASH),$(SCAN_INPUTS))
SCAN_STAMP  := $(BUILD_DIR)/scan/inputs-$(SCAN_HASH).stamp

PLACE_INPUTS := flow/tcl/platform.tcl flow/tcl/place.tcl flow/tcl/place_mirror.tcl flow/tcl/scan_en_tree.tcl \
                flow/tcl/scan_stitch.tcl flow/tcl/report_timing.tcl $(FUNC_SDC) $(SHIFT_SDC)
PLACE_HASH   := $(call input_hash,$(SCAN_HASH) $(PLACE_TIMING_DRIVEN),$(PLACE_INPUTS))
PLACE_STAMP  := $(BUILD_DIR)/place/inputs-$(PLACE_HASH).stamp

# ======================================================================
# Stages
# ======================================================================

.PHONY: floorplan pdn scan place

floorplan: $(FLOORPLAN_STAMP)
pdn:       $(PDN_STAMP)
scan:      $(SCAN_STAMP)
place:     $(PLACE_STAMP)

$(FLOORPLAN_STAMP): | $(FLOORPLAN_AFTER)
	sha256sum $(FLOORPLAN_INPUTS) $(NETLIST) >/dev/null
	rm -f $(BUILD_DIR)/floorplan/inputs-*.stamp
	mkdir -p $(BUILD_DIR)/floorplan
	$(OPENROAD) flow/tcl/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan/floorplan.log
	echo $(FLOORPLAN_HASH) >$@

$(PDN_STAMP): | $(FLOORPLAN_STAMP)
	sha256sum $(PDN_INPUTS) >/dev/null
	rm -f $(BUILD_DIR)/pdn/inputs-*.stamp
	mkdir -p $(BUILD_DIR)/pdn
	$(OPENROAD) flow/tcl/pdn.tcl 2>&1 | tee $(BUILD_DIR)/pdn/pdn.log
	echo $(PDN_HASH) >$@

$(SCAN_STAMP): | $(PDN_STAMP)
	sha256sum $(SCAN_INPUTS) >/dev/null
	rm -f $(BUILD_DIR)/scan/inputs-*.stamp
	mkdir -p $(BUILD_DIR)/scan
	$(OPENROAD) flow/tcl/scan_swap.tcl 2>&1 | tee $(BUILD_DIR)/scan/scan.log
	echo $(SCAN_HASH) >$@

# Mirroring runs in a session of its own, where it repeats exactly. Shift
# timing is read in another, with only the shift SDC.
$(PLACE_STAMP): | $(SCAN_STAMP)
	sha256sum $(PLACE_INPUTS) >/dev/null
	rm -f $(BUILD_DIR)/place/inputs-*.stamp
	mkdir -p $(BUILD_DIR)/place
	$(OPENROAD) flow/tcl/place.tcl 2>&1 | tee $(BUILD_DIR)/place/place.log
	$(OPENROAD) flow/tcl/place_mirror.tcl 2>&1 | tee $(BUILD_DIR)/place/place_mirror.log
	STAGE=place MODE=shift SDC=$(SHIFT_SDC) \
	    $(OPENROAD) flow/tcl/report_timing.tcl 2>&1 | tee $(BUILD_DIR)/place/timing_shift.log
	echo $(PLACE_HASH) >$@

include flow/backend.mk

# ======================================================================
# Checks
# ======================================================================

.PHONY: check-floorplan check-floorplan-bad ci-flow early

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/place/check_floorplan.log

# The check must fail on a placed database with a macro turned, a pin
# moved to the wrong edge and a chain ending on clk_out, and name each
BAD_CASE_DIR := $(BUILD_DIR)/check_bad

check-floorplan-bad: place
	mkdir -p $(BAD_CASE_DIR)
	BAD_DB=$(BAD_CASE_DIR)/quarto_ans.odb \
	    $(OPENROAD) tests/cases/floorplan_turned_macro.tcl 2>&1 | tee $(BAD_CASE_DIR)/make.log
	! CHECK_DB=$(BAD_CASE_DIR)/quarto_ans.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl >$(BAD_CASE_DIR)/check.log 2>&1
	grep -q '^macro_u_hist_l0_s0 *FAIL' $(BAD_CASE_DIR)/check.log
	grep -q '^pin_sides *FAIL' $(BAD_CASE_DIR)/check.log
	grep -q '^chain_ends *FAIL' $(BAD_CASE_DIR)/check.log
	grep -E '^[a-z_0-9]+ +FAIL' $(BAD_CASE_DIR)/check.log

ci-flow: place check-floorplan check-floorplan-bad

early: place
	signoff run signoff/quarto_ans.toml --early $(BUILD_DIR)/place/quarto_ans.odb

# ======================================================================
# Sign-off
# ======================================================================

# The whole sign-off run, then the project's own checks on the final
# database. The own checks run even when sign-off fails, each of them
# even when another fails (make -k, since run R11 stopped the list at the
# first failed check), and the target fails if any did.
SIGNOFF_JOBS ?= 4
# --record after a change that moves the main figures
SIGNOFF_ARGS ?=

.PHONY: signoff

signoff: views
	status=0; \
	signoff run signoff/quarto_ans.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD_DIR)/signoff.log || status=1; \
	$(MAKE) -k checks SLVT_DB=$(BUILD_DIR)/final/quarto_ans.odb \
	    SCAN_DB=$(BUILD_DIR)/final/quarto_ans.odb SCAN_ORDER=$(BUILD_DIR)/place/scan_chains.txt \
	    || status=1; \
	$(MAKE) ir-maps || status=1; \
	exit $$status
