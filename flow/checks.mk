# ----------------------------------------------------------------------
# checks.mk  Project checks of targets that signoff does not judge
# ----------------------------------------------------------------------

CHECK_THREADS  ?= 4
CHECKS_DIR     := $(BUILD_DIR)/checks
BAD_DIR        := $(CHECKS_DIR)/bad

SLVT_DB        ?= $(BUILD_DIR)/final/quarto_ans.odb
CLOCK_CTS_DB   ?= $(BUILD_DIR)/cts/quarto_ans.odb
CLOCK_ROUTE_DB ?= $(BUILD_DIR)/final/quarto_ans.odb
CLOCK_SPEF     ?= $(BUILD_DIR)/final/quarto_ans.spef
IR_DIR         ?= $(BUILD_DIR)/signoff/quarto_ans/ir
XPROP_NETLIST  ?= $(BUILD_DIR)/synth/quarto_ans.v
SCAN_DB        ?= $(BUILD_DIR)/place/quarto_ans.odb

CLOCK_CELLS    := $(CHECKS_DIR)/clock_route/clock_cells.txt
CHECK_OPENROAD := NUM_THREADS=$(CHECK_THREADS) openroad -no_init -no_splash -exit

.PHONY: checks check-slvt check-clock check-clock-cts check-clock-route check-clock-drop \
        check-xprop check-scan-shift ir-maps shift-skew check-scan-mode-settle netlist-stat stage-cycles

# The clock limits are judged on the final database. After the tree the
# clock wires are estimated on M5, which read 47 ps above the routed
# figure in run R09, so check-clock-cts stays a report of that stage.
checks: check-slvt check-clock-route check-clock-drop check-xprop check-scan-shift shift-skew \
        check-scan-mode-settle netlist-stat

# ======================================================================
# Checks
# ======================================================================

check-slvt:
	mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(SLVT_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(CHECKS_DIR)/slvt.log

check-clock: check-clock-cts check-clock-route

check-clock-cts:
	mkdir -p $(CHECKS_DIR)
	CLOCK_STAGE=cts CHECK_DB=$(CLOCK_CTS_DB) CLOCK_OUT_DIR=$(CHECKS_DIR)/clock_cts \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_cts.log

check-clock-route:
	mkdir -p $(CHECKS_DIR)
	CLOCK_STAGE=route CHECK_DB=$(CLOCK_ROUTE_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_OUT_DIR=$(CHECKS_DIR)/clock_route \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_route.log

# The tree cells come from the routed database's report, which must be
# newer than that database
check-clock-drop:
	@test $(CLOCK_CELLS) -nt $(CLOCK_ROUTE_DB) || { \
	    echo "clock_cell_drop FAIL $(CLOCK_CELLS) is missing or older than $(CLOCK_ROUTE_DB) (make check-clock-route)"; \
	    exit 1; }
	python3 scripts/clock_cell_drop.py --ir-dir $(IR_DIR) --cells $(CLOCK_CELLS) 2>&1 | tee $(CHECKS_DIR)/clock_drop.log

# IR maps of the sign-off run, one picture per rail, with the bump feed
# points marked
ir-maps:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv $(CHECKS_DIR)/ir_VDD.png --net VDD \
	    --sources $(BUILD_DIR)/pdn/feed_points.txt --pixel-um 0.5 2>&1 | tee $(CHECKS_DIR)/ir_maps.log
	python3 scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv $(CHECKS_DIR)/ir_VSS.png --net VSS --ground \
	    --sources $(BUILD_DIR)/pdn/feed_points.txt --pixel-um 0.5 2>&1 | tee -a $(CHECKS_DIR)/ir_maps.log

# Shift-mode hold slack between the clock domains, a report for the
# integration notes, one corner a session
shift-skew:
	mkdir -p $(CHECKS_DIR)
	CORNER=SS CHECK_DB=$(CLOCK_ROUTE_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(CHECK_OPENROAD) scripts/shift_skew.tcl 2>&1 | tee $(CHECKS_DIR)/shift_skew_SS.log
	CORNER=FF CHECK_DB=$(CLOCK_ROUTE_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(CHECK_OPENROAD) scripts/shift_skew.tcl 2>&1 | tee $(CHECKS_DIR)/shift_skew_FF.log

# Paths from scan_mode at SS within one tester period
check-scan-mode-settle:
	mkdir -p $(CHECKS_DIR)
	CORNER=SS CHECK_DB=$(CLOCK_ROUTE_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(CHECK_OPENROAD) scripts/scan_mode_settle.tcl 2>&1 | tee $(CHECKS_DIR)/scan_mode_settle.log

# Liberty area at SS of the netlist after the prune, macros included,
# which synthesis writes into prune_stat.txt
netlist-stat:
	grep -i "chip area" $(SYNTH_DIR)/prune_stat.txt | tail -n 1 | grep .

# Cycles of each tile stage in the full-rate bench runs, a report for the
# specification's schedule
stage-cycles:
	mkdir -p $(CHECKS_DIR)
	scripts/stage_cycles.sh test=workload "test=heavy seed=5" 2>&1 | tee $(CHECKS_DIR)/stage_cycles.log

check-xprop:
	scripts/xprop_sim.sh rtl
	XPROP_NETLIST=$(XPROP_NETLIST) scripts/xprop_sim.sh netlist

check-scan-shift:
	SCAN_DB=$(SCAN_DB) scripts/scan_shift_sim.sh

# ======================================================================
# Failing cases
# ======================================================================

# Each check must fail on a bad input, and for the reason planted

.PHONY: check-own-bad check-slvt-bad check-clock-bad check-clock-drop-bad check-xprop-bad \
        check-scan-shift-bad check-scan-mode-settle-bad check-scan-mode-settle-spef-bad \
        check-scan-mode-settle-spef-other-bad check-clock-spef-bad check-shift-skew-spef-bad bad-other-spef

check-own-bad: check-slvt-bad check-clock-bad check-clock-drop-bad check-xprop-bad check-scan-shift-bad \
               check-scan-mode-settle-bad check-scan-mode-settle-spef-bad \
               check-scan-mode-settle-spef-other-bad check-clock-spef-bad check-shift-skew-spef-bad

# Every other logic cell of the placed design turned SLVT
check-slvt-bad:
	mkdir -p $(BAD_DIR)
	CHECK_DB=$(SCAN_DB) BAD_DB=$(BAD_DIR)/slvt_swapped.odb \
	    $(CHECK_OPENROAD) tests/cases/checks_slvt_swap.tcl >$(BAD_DIR)/slvt_swap.log 2>&1
	! CHECK_DB=$(BAD_DIR)/slvt_swapped.odb $(CHECK_OPENROAD) scripts/check_slvt.tcl >$(BAD_DIR)/slvt.log 2>&1
	grep '^slvt_share FAIL [0-9.]* %' $(BAD_DIR)/slvt.log

# Limits of 1 ps, below any measured insertion and skew
check-clock-bad:
	mkdir -p $(BAD_DIR)
	! CLOCK_STAGE=cts CHECK_DB=$(CLOCK_CTS_DB) CLOCK_OUT_DIR=$(BAD_DIR)/clock_cts \
	    CLOCK_INSERTION_LIMIT_PS=1 CLOCK_SKEW_LIMIT_PS=1 \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl >$(BAD_DIR)/clock.log 2>&1
	grep '^insertion_clk_core *FAIL' $(BAD_DIR)/clock.log
	grep '^skew_clk_core *FAIL' $(BAD_DIR)/clock.log

# One clock buffer 12.1 mV (1.73%) below the 0.70 V supply
check-clock-drop-bad:
	mkdir -p $(BAD_DIR)
	! python3 scripts/clock_cell_drop.py --ir-dir tests/cases/checks_clock_drop \
	    --cells tests/cases/checks_clock_drop/clock_cells.txt >$(BAD_DIR)/clock_drop.log 2>&1
	grep '^clock_cell_drop_VDD FAIL .* at clkbuf_2_1_0_clk_core ' $(BAD_DIR)/clock_drop.log

# out_valid forced to X in mid-run
check-xprop-bad:
	mkdir -p $(BAD_DIR)
	! XPROP_OUT_DIR=$(BAD_DIR)/xprop scripts/xprop_sim.sh rtl +force_x_out_valid >$(BAD_DIR)/xprop.log 2>&1
	grep -m1 '^unknown: out_valid' $(BAD_DIR)/xprop.log
	grep '^xprop_rtl FAIL' $(BAD_DIR)/xprop.log

# Two neighbouring flops of chain 0 swapped in the order file
check-scan-shift-bad:
	mkdir -p $(BAD_DIR)
	awk -f tests/cases/checks_scan_swap.awk $(dir $(SCAN_DB))scan_chains.txt >$(BAD_DIR)/scan_chains_swapped.txt
	! cmp -s $(dir $(SCAN_DB))scan_chains.txt $(BAD_DIR)/scan_chains_swapped.txt
	! SCAN_DB=$(SCAN_DB) SCAN_ORDER=$(BAD_DIR)/scan_chains_swapped.txt SCAN_OUT_DIR=$(BAD_DIR)/scan_shift \
	    scripts/scan_shift_sim.sh >$(BAD_DIR)/scan_shift.log 2>&1
	grep -m2 '^mismatch: chain 0 place' $(BAD_DIR)/scan_shift.log
	grep '^scan_shift FAIL' $(BAD_DIR)/scan_shift.log

# scan_mode changing 5 ns after the tester clock edge
check-scan-mode-settle-bad:
	mkdir -p $(BAD_DIR)
	! SCAN_MODE_INPUT_DELAY_PS=5000 CORNER=SS CHECK_DB=$(CLOCK_ROUTE_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(CHECK_OPENROAD) scripts/scan_mode_settle.tcl >$(BAD_DIR)/scan_mode_settle.log 2>&1
	grep '^scan_mode_settle FAIL worst setup slack -' $(BAD_DIR)/scan_mode_settle.log

# A SPEF with no source record, dated one minute after the final database
check-scan-mode-settle-spef-bad:
	mkdir -p $(BAD_DIR)
	echo '*SPEF "IEEE 1481-1998"' >$(BAD_DIR)/stale.spef
	rm -f $(BAD_DIR)/stale.spef.source
	touch -r $(CLOCK_ROUTE_DB) -d '+1 min' $(BAD_DIR)/stale.spef
	! CORNER=SS CHECK_DB=$(CLOCK_ROUTE_DB) CLOCK_SPEF=$(BAD_DIR)/stale.spef \
	    $(CHECK_OPENROAD) scripts/scan_mode_settle.tcl >$(BAD_DIR)/scan_mode_settle_spef.log 2>&1
	grep 'scan_mode_settle: $(BAD_DIR)/stale.spef has no source record' $(BAD_DIR)/scan_mode_settle_spef.log

# A newer SPEF whose record names another database (the cts stage's),
# given to each script that reads a SPEF
bad-other-spef:
	mkdir -p $(BAD_DIR)
	echo '*SPEF "IEEE 1481-1998"' >$(BAD_DIR)/other.spef
	echo "sha256 $$(sha256sum $(CLOCK_CTS_DB) | cut -d' ' -f1) $(CLOCK_CTS_DB)" >$(BAD_DIR)/other.spef.source
	touch -r $(CLOCK_ROUTE_DB) -d '+1 min' $(BAD_DIR)/other.spef

check-scan-mode-settle-spef-other-bad: bad-other-spef
	! CORNER=SS CHECK_DB=$(CLOCK_ROUTE_DB) CLOCK_SPEF=$(BAD_DIR)/other.spef \
	    $(CHECK_OPENROAD) scripts/scan_mode_settle.tcl >$(BAD_DIR)/scan_mode_settle_other.log 2>&1
	grep 'scan_mode_settle: $(BAD_DIR)/other.spef was extracted from another database ($(CLOCK_CTS_DB), ' \
	    $(BAD_DIR)/scan_mode_settle_other.log

check-clock-spef-bad: bad-other-spef
	! CLOCK_STAGE=route CHECK_DB=$(CLOCK_ROUTE_DB) CLOCK_SPEF=$(BAD_DIR)/other.spef \
	    CLOCK_OUT_DIR=$(BAD_DIR)/clock_spef \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl >$(BAD_DIR)/clock_spef.log 2>&1
	grep '^parasitics *FAIL $(BAD_DIR)/other.spef was extracted from another database' $(BAD_DIR)/clock_spef.log

check-shift-skew-spef-bad: bad-other-spef
	! CORNER=FF CHECK_DB=$(CLOCK_ROUTE_DB) CLOCK_SPEF=$(BAD_DIR)/other.spef \
	    $(CHECK_OPENROAD) scripts/shift_skew.tcl >$(BAD_DIR)/shift_skew_spef.log 2>&1
	grep 'shift_skew: $(BAD_DIR)/other.spef was extracted from another database' $(BAD_DIR)/shift_skew_spef.log
