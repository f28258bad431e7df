# ----------------------------------------------------------------------
# backend.mk  Clock tree, routing, finish and hand-off views
# ----------------------------------------------------------------------

# Included by the Makefile after the place stage, whose PLACE_HASH,
# PLACE_STAMP, input_hash and OPENROAD it uses

# ======================================================================
# Input hashes
# ======================================================================

CTS_INPUTS := flow/tcl/platform.tcl flow/tcl/cts.tcl flow/tcl/cts_shift.tcl flow/tcl/cts_func.tcl \
              $(FUNC_SDC) $(SHIFT_SDC)
CTS_HASH   := $(call input_hash,$(PLACE_HASH),$(CTS_INPUTS))
CTS_STAMP  := $(BUILD_DIR)/cts/inputs-$(CTS_HASH).stamp

GRT_INPUTS := flow/tcl/platform.tcl flow/tcl/grt.tcl $(FUNC_SDC)
GRT_HASH   := $(call input_hash,$(CTS_HASH),$(GRT_INPUTS))
GRT_STAMP  := $(BUILD_DIR)/grt/inputs-$(GRT_HASH).stamp

ROUTE_INPUTS := flow/tcl/platform.tcl flow/tcl/route.tcl $(FUNC_SDC)
ROUTE_HASH   := $(call input_hash,$(GRT_HASH),$(ROUTE_INPUTS))
ROUTE_STAMP  := $(BUILD_DIR)/route/inputs-$(ROUTE_HASH).stamp

ECO_INPUTS := flow/tcl/platform.tcl flow/tcl/eco.tcl flow/routing_faults.txt $(FUNC_SDC)
# ECO_SKIP=1 leaves out the timing repair with buffers. Faults listed in
# flow/routing_faults.txt for this routed database are repaired in any
# case.
ECO_SKIP   ?= 0
export ECO_SKIP
ECO_HASH   := $(call input_hash,$(ROUTE_HASH) eco_skip=$(ECO_SKIP),$(ECO_INPUTS))
ECO_STAMP  := $(BUILD_DIR)/eco/inputs-$(ECO_HASH).stamp

FINISH_INPUTS := flow/tcl/platform.tcl flow/tcl/finish.tcl
FINISH_HASH   := $(call input_hash,$(ECO_HASH),$(FINISH_INPUTS))
FINISH_STAMP  := $(BUILD_DIR)/final/layout-$(FINISH_HASH).stamp

VIEWS_INPUTS := flow/tcl/platform.tcl flow/tcl/finish.tcl $(FUNC_SDC) $(SHIFT_SDC)
VIEWS_HASH   := $(call input_hash,$(FINISH_HASH),$(VIEWS_INPUTS))
VIEWS_STAMP  := $(BUILD_DIR)/final/views-$(VIEWS_HASH).stamp

# ======================================================================
# Stages
# ======================================================================

.PHONY: cts grt route eco finish views

cts:    $(CTS_STAMP)
grt:    $(GRT_STAMP)
route:  $(ROUTE_STAMP)
eco:    $(ECO_STAMP)
finish: $(FINISH_STAMP)
views:  $(VIEWS_STAMP)

# Func-mode tree and repair, then shift-mode hold repair in a session of
# its own, then func timing once more in a third
$(CTS_STAMP): | $(PLACE_STAMP)
	sha256sum $(CTS_INPUTS) >/dev/null
	rm -f $(BUILD_DIR)/cts/inputs-*.stamp
	mkdir -p $(BUILD_DIR)/cts
	$(OPENROAD) flow/tcl/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts/cts.log
	$(OPENROAD) flow/tcl/cts_shift.tcl 2>&1 | tee $(BUILD_DIR)/cts/cts_shift.log
	$(OPENROAD) flow/tcl/cts_func.tcl 2>&1 | tee $(BUILD_DIR)/cts/cts_func.log
	echo $(CTS_HASH) >$@

# Global route and its repair take over an hour at this size, so their
# database is a stage of its own and detailed routing can start again
# from it
$(GRT_STAMP): | $(CTS_STAMP)
	sha256sum $(GRT_INPUTS) >/dev/null
	rm -f $(BUILD_DIR)/grt/inputs-*.stamp
	mkdir -p $(BUILD_DIR)/grt
	$(OPENROAD) flow/tcl/grt.tcl 2>&1 | tee $(BUILD_DIR)/grt/grt.log
	echo $(GRT_HASH) >$@

$(ROUTE_STAMP): | $(GRT_STAMP)
	sha256sum $(ROUTE_INPUTS) >/dev/null
	rm -f $(BUILD_DIR)/route/inputs-*.stamp
	mkdir -p $(BUILD_DIR)/route
	$(OPENROAD) flow/tcl/route.tcl 2>&1 | tee $(BUILD_DIR)/route/route.log
	echo $(ROUTE_HASH) >$@

# The last timing and slew misses are repaired on the routed database,
# which passes through unchanged when it has none
$(ECO_STAMP): | $(ROUTE_STAMP)
	sha256sum $(ECO_INPUTS) >/dev/null
	rm -f $(BUILD_DIR)/eco/inputs-*.stamp
	mkdir -p $(BUILD_DIR)/eco
	$(OPENROAD) flow/tcl/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco/eco.log
	echo $(ECO_HASH) >$@

# The picture is drawn by the GUI without a display
$(FINISH_STAMP): | $(ECO_STAMP)
	sha256sum $(FINISH_INPUTS) >/dev/null
	rm -f $(BUILD_DIR)/final/layout-*.stamp $(BUILD_DIR)/final/views-*.stamp
	mkdir -p $(BUILD_DIR)/final
	QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/tcl/finish.tcl 2>&1 | tee $(BUILD_DIR)/final/finish.log
	echo $(FINISH_HASH) >$@

# Each SDC and each Liberty view is written in a session of its own
$(VIEWS_STAMP): | $(FINISH_STAMP)
	sha256sum $(VIEWS_INPUTS) >/dev/null
	rm -f $(BUILD_DIR)/final/views-*.stamp
	FINISH_STEP=views \
	    $(OPENROAD) flow/tcl/finish.tcl 2>&1 | tee $(BUILD_DIR)/final/views.log
	FINISH_STEP=sdc MODE=func SDC=$(FUNC_SDC) \
	    $(OPENROAD) flow/tcl/finish.tcl 2>&1 | tee $(BUILD_DIR)/final/sdc_func.log
	FINISH_STEP=sdc MODE=shift SDC=$(SHIFT_SDC) \
	    $(OPENROAD) flow/tcl/finish.tcl 2>&1 | tee $(BUILD_DIR)/final/sdc_shift.log
	FINISH_STEP=liberty CORNER=SS \
	    $(OPENROAD) flow/tcl/finish.tcl 2>&1 | tee $(BUILD_DIR)/final/liberty_SS.log
	FINISH_STEP=liberty CORNER=TT \
	    $(OPENROAD) flow/tcl/finish.tcl 2>&1 | tee $(BUILD_DIR)/final/liberty_TT.log
	FINISH_STEP=liberty CORNER=FF \
	    $(OPENROAD) flow/tcl/finish.tcl 2>&1 | tee $(BUILD_DIR)/final/liberty_FF.log
	echo $(VIEWS_HASH) >$@
