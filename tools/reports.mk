# ROUTED REPORTS (laypnr, 4 threads on CPUs 8 to 11)
# Each corner is timed in a session of its own, because a session that holds
# both corners mixes their clock latencies. Sessions run one after another to
# spare memory. The constraints are read in the functional mode, as sign-off
# times it, unless a report names its own.
REPORTS_DIR := build/reports
REPORT_THREADS := 4
REPORT_CORNERS := ss ff
REPORT_MODE ?= func
ROUTED_DB ?= $(FLOW_DIR)/9_eco.odb
ROUTED_SPEF ?= $(FLOW_DIR)/final.spef

REPORT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(REPORT_THREADS) \
    FLOW_SDC=$(SDC) SDC_MODE=$(REPORT_MODE) $(LEVEL_ENV)

.PHONY: net-report clock-report scan-enable-report net-report-fails clock-report-fails scan-enable-report-fails
net-report clock-report scan-enable-report net-report-fails clock-report-fails scan-enable-report-fails: private PNR_CPUS = 8-11

# Use in a recipe: $(call run_report,SCRIPT,CORNER,DATABASE,SPEF,REPORT), which
# leaves the session's log beside REPORT
define run_report
$(REPORT_ENV) REPORT_SCRIPT=$(1) REPORT_CORNER=$(2) REPORT_DB=$(3) REPORT_SPEF=$(4) REPORT_FILE=$(5) \
    taskset -c $(PNR_CPUS) laypnr -threads $(REPORT_THREADS) --no-guess -exit tools/laypnr_report.tcl \
    > $(basename $(5)).log 2>&1
endef

# Use in a recipe: $(call show_report,NAME,LOG), the summary and verdict, or the
# end of a log that has none
define show_report
if grep -q "^$(1): \(PASS\|FAIL\)" $(2); then sed -n '/^# /,$$p' $(2) | grep -v "^The run ends"; \
else tail -n 20 $(2); fi
endef

# Use in a recipe: $(call report_corners,NAME), both corners of the routed
# layout, failing if either fails
define report_corners
@mkdir -p $(REPORTS_DIR)
@status=0; for corner in $(REPORT_CORNERS); do \
    $(call run_report,flow/$(1).tcl,$$corner,$(ROUTED_DB),$(ROUTED_SPEF),$(REPORTS_DIR)/$(1)_$$corner.rpt) || status=1; \
    $(call show_report,$(1),$(REPORTS_DIR)/$(1)_$$corner.log); \
done; exit $$status
endef

# Use in a recipe: $(call refuse_bad,NAME,DIR,SPEF[,DATABASE]), the report at ss on
# DATABASE or else DIR/8_drt.odb, which must fail with every line of
# tests/cases/NAME_bad.expect
define refuse_bad
@if $(call run_report,flow/$(1).tcl,ss,$(or $(4),$(2)/8_drt.odb),$(3),$(2)/$(1)_ss.rpt); then \
    echo "$(1) passed its failing case"; exit 1; fi
@grep "^$(1): FAIL" $(2)/$(1)_ss.log || tail -n 20 $(2)/$(1)_ss.log
@while IFS= read -r expected; do \
    grep -qE -- "$$expected" $(2)/$(1)_ss.log || { echo "$(1) missed: $$expected"; exit 1; }; \
done < tests/cases/$(1)_bad.expect
@echo "$(1) refused its failing case as expected"
endef

# STALL AND SHARED-VALUE NETS
net-report: $(ROUTED_DB) $(ROUTED_SPEF)
	$(call report_corners,net_report)

# CLOCK TREES
clock-report: $(ROUTED_DB) $(ROUTED_SPEF)
	$(call report_corners,clock_report)

# SCAN ENABLE
# scan_en is free in mode shift alone, so its paths are timed in that mode.
scan-enable-report: private REPORT_MODE = shift
scan-enable-report: $(ROUTED_DB) $(ROUTED_SPEF)
	$(call report_corners,scan_enable_report)

# FAILING CASES
# The doctored copies are made without --no-guess, because extracting a copy
# guesses the resistance of V9, which carries no signal.
NET_BAD_DIR := $(REPORTS_DIR)/net_report_bad
CLOCK_BAD_DIR := $(REPORTS_DIR)/clock_report_bad
SCAN_ENABLE_BAD_DIR := $(REPORTS_DIR)/scan_enable_report_bad

# The stall replica stall_q_reg[1] and the weight fx[1] have every buffer and
# inverter of their trees on the weakest cells. The extraction stays valid.
net-report-fails: $(ROUTED_DB) $(ROUTED_SPEF)
	@mkdir -p $(NET_BAD_DIR)
	ROUTED_DB=$(ROUTED_DB) BAD_DB=$(NET_BAD_DIR)/8_drt.odb taskset -c $(PNR_CPUS) \
	    laypnr -threads $(REPORT_THREADS) -exit tests/cases/net_report_bad.tcl > $(NET_BAD_DIR)/edit.log 2>&1 \
	    || { tail -n 20 $(NET_BAD_DIR)/edit.log; exit 1; }
	$(call refuse_bad,net_report,$(NET_BAD_DIR),$(ROUTED_SPEF))

# CAL0's clock pin is moved onto the clock root net, routed and extracted anew.
clock-report-fails: $(ROUTED_DB)
	@mkdir -p $(CLOCK_BAD_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) ROUTED_DB=$(ROUTED_DB) BAD_DB=$(CLOCK_BAD_DIR)/8_drt.odb BAD_SPEF=$(CLOCK_BAD_DIR)/final.spef \
	    taskset -c $(PNR_CPUS) laypnr -threads $(REPORT_THREADS) -exit tests/cases/clock_report_bad.tcl > $(CLOCK_BAD_DIR)/edit.log 2>&1 \
	    || { tail -n 20 $(CLOCK_BAD_DIR)/edit.log; exit 1; }
	$(call refuse_bad,clock_report,$(CLOCK_BAD_DIR),$(CLOCK_BAD_DIR)/final.spef)

# The same layout in mode func, where scan_en is held at 0, so no path starts
# at it and no SE pin is timed.
scan-enable-report-fails: private REPORT_MODE = func
scan-enable-report-fails: $(ROUTED_DB) $(ROUTED_SPEF)
	@mkdir -p $(SCAN_ENABLE_BAD_DIR)
	$(call refuse_bad,scan_enable_report,$(SCAN_ENABLE_BAD_DIR),$(ROUTED_SPEF),$(ROUTED_DB))
