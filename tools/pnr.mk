# PLACE AND ROUTE (laypnr, 8 threads; pictures and the floorplan check in OpenROAD)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PNR_THREADS := 8
PNR_CPUS ?= 0-7
FLOW_NETLIST ?= $(SYNTH_NETLIST)
LAYPNR_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1)

# A level of its own (the speed grade) passes its environment in LEVEL_ENV, its
# settings in LEVEL_FILES and its floorplan stage in FLOORPLAN_STAGE.
LEVEL_ENV ?=
LEVEL_FILES ?=
FLOORPLAN_STAGE ?= floorplan
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(PNR_THREADS) \
    FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(SDC) SDC_MODE=flow $(LEVEL_ENV)
FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/scan_record.tcl tools/laypnr_stage.tcl tools/pnr.mk $(SDC) $(LEVEL_FILES)
FLOW_KEY = $(LAYPNR_VERSION) $(PLATFORM_DIR) $(PNR_THREADS) $(LEVEL_ENV)
TREE_SCAN_CHAINS := $(FLOW_DIR)/scan_chains_tree.txt

# Stops at anything dropped or guessed, a constraint that matches nothing among
# them. A failed stage leaves none of its outputs behind.
# Use in a stage's recipe: $(call run_stage,STAGE,OUTPUTS)
define run_stage
@mkdir -p $(FLOW_DIR)
$(PNR_ENV) FLOW_STAGE=$(1) taskset -c $(PNR_CPUS) laypnr -threads $(PNR_THREADS) --no-guess -exit tools/laypnr_stage.tcl \
    > $(FLOW_DIR)/$(1).log 2>&1 || { rm -f $(2); tail -n 40 $(FLOW_DIR)/$(1).log; exit 1; }
@grep -h "^floorplan:\|^scan_swap:\|^scan_stitch:\|^cts:\|^route:\|^eco:\|^wns\|^tns\|^worst slack\|^Design area\|GRT-9010\|GRT-9011\|The run ends" $(FLOW_DIR)/$(1).log || true
endef

.PHONY: floorplan place cts route eco gds picture picture-final check-floorplan check-floorplan-fails \
    check-floorplan-final check-floorplan-final-fails hold-report

# STAGES
# Each stage stamps the content of its scripts and of the stamp before it, so a
# stage is redone only when something it reads has changed.
$(FLOW_DIR)/1_floorplan.sha: $(FLOW_NETLIST) FORCE
	$(call content_stamp,$(FLOW_NETLIST) $(FLOW_COMMON) flow/$(FLOORPLAN_STAGE).tcl flow/pdn.tcl,$(FLOW_KEY))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sha
	$(call run_stage,$(FLOORPLAN_STAGE),$@)

$(FLOW_DIR)/2_scan_swap.sha: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/1_floorplan.sha $(FLOW_COMMON) flow/scan_swap.tcl,$(FLOW_KEY))

$(FLOW_DIR)/2_scan_swap.odb: $(FLOW_DIR)/2_scan_swap.sha
	$(call run_stage,scan_swap,$@)

$(FLOW_DIR)/3_first_place.sha: $(FLOW_DIR)/2_scan_swap.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/2_scan_swap.sha $(FLOW_COMMON) flow/first_place.tcl,$(FLOW_KEY))

$(FLOW_DIR)/3_first_place.odb: $(FLOW_DIR)/3_first_place.sha
	$(call run_stage,first_place,$@)

$(FLOW_DIR)/4_scan_stitch.sha: $(FLOW_DIR)/3_first_place.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/3_first_place.sha $(FLOW_COMMON) flow/scan_stitch.tcl,$(FLOW_KEY))

$(FLOW_DIR)/4_scan_stitch.odb $(FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/4_scan_stitch.sha
	$(call run_stage,scan_stitch,$(FLOW_DIR)/4_scan_stitch.odb $(FLOW_DIR)/scan_chains.txt)

$(FLOW_DIR)/5_place.sha: $(FLOW_DIR)/4_scan_stitch.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/4_scan_stitch.sha $(FLOW_COMMON) flow/place.tcl,$(FLOW_KEY))

$(FLOW_DIR)/5_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_DIR)/5_place.sha
	$(call run_stage,place,$(FLOW_DIR)/5_place.odb $(PLACED_DEF) $(PLACED_NETLIST))

$(FLOW_DIR)/6_cts.sha: $(FLOW_DIR)/5_place.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/5_place.sha $(FLOW_COMMON) flow/cts.tcl,$(FLOW_KEY))

$(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/cts.def $(TREE_SCAN_CHAINS) &: $(FLOW_DIR)/6_cts.sha
	$(call run_stage,cts,$(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/cts.def $(TREE_SCAN_CHAINS))
	@cat $(FLOW_DIR)/cts_sram_offsets.rpt $(FLOW_DIR)/cts_clocks.rpt

$(FLOW_DIR)/7_grt.sha: $(FLOW_DIR)/6_cts.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/6_cts.sha $(FLOW_COMMON) flow/route.tcl,$(FLOW_KEY))

$(FLOW_DIR)/7_grt.odb: $(FLOW_DIR)/7_grt.sha
	$(call run_stage,grt,$@)

$(FLOW_DIR)/8_drt.sha: $(FLOW_DIR)/7_grt.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/7_grt.sha $(FLOW_COMMON) flow/route.tcl,$(FLOW_KEY))

$(FLOW_DIR)/8_drt.odb: $(FLOW_DIR)/8_drt.sha
	$(call run_stage,drt,$@)

$(FLOW_DIR)/9_eco.sha: $(FLOW_DIR)/8_drt.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/8_drt.sha $(FLOW_COMMON) flow/eco.tcl,$(FLOW_KEY))

$(FLOW_DIR)/9_eco.odb $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) &: $(FLOW_DIR)/9_eco.sha
	$(call run_stage,eco,$(FLOW_DIR)/9_eco.odb $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF))

# GDS
# KLayout merges the cells' layouts into the routed DEF, with the platform's
# layer map and views read in place.
$(FLOW_DIR)/final_gds.sha: $(FINAL_DEF) FORCE
	$(call content_stamp,$(FINAL_DEF) flow/gds.py,$(PLATFORM_DIR) $(shell klayout -v))

$(FINAL_GDS): $(FLOW_DIR)/final_gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) taskset -c $(PNR_CPUS) klayout -zz -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -r flow/gds.py \
	    > $(FLOW_DIR)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(FLOW_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(FLOW_DIR)/gds.log

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/5_place.odb
cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/8_drt.odb
eco: $(FLOW_DIR)/9_eco.odb
gds: $(FINAL_GDS)

# PICTURE
$(FLOW_DIR)/placed.png: $(PLACED_DEF) flow/picture.tcl flow/settings.tcl
	$(PNR_ENV) PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }
	@grep -A 12 "GRT-0096" $(FLOW_DIR)/picture.log | tail -n 11
	@echo "pictures: $(FLOW_DIR)/placed.png, placed_supply.png, placed_congestion.png"

$(FLOW_DIR)/final.png: $(FINAL_DEF) flow/picture.tcl flow/settings.tcl
	$(PNR_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(PNR_THREADS) -exit flow/picture.tcl > $(FLOW_DIR)/picture_final.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture_final.log; exit 1; }
	@echo "pictures: $(FLOW_DIR)/final.png, final_supply.png, final_congestion.png"

picture: $(FLOW_DIR)/placed.png
picture-final: $(FLOW_DIR)/final.png

# FLOORPLAN CHECK
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_FLOORPLAN_REPORT=$(FLOW_DIR)/floorplan.rpt \
    CHECK_SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt
BAD_DIR = $(FLOW_DIR)/bad_floorplan

check-floorplan: $(PLACED_DEF)
	$(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) openroad -no_init -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
	    sed -n '/^die /,$$p' $(FLOW_DIR)/check_floorplan.log; exit $$status

# The bad case must fail, and with every fault that was put into it.
check-floorplan-fails: $(PLACED_DEF)
	@mkdir -p $(BAD_DIR)
	$(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) BAD_DEF=$(BAD_DIR)/placed.def \
	    openroad -no_init -threads $(PNR_THREADS) -exit tests/cases/floorplan_bad.tcl > $(BAD_DIR)/edit.log 2>&1 \
	    || { tail -n 20 $(BAD_DIR)/edit.log; exit 1; }
	@if $(CHECK_ENV) CHECK_DEF=$(BAD_DIR)/placed.def openroad -no_init -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl \
	    > $(BAD_DIR)/check.log 2>&1; then echo "check_floorplan passed the bad floorplan"; exit 1; fi
	@sed -n '/check_floorplan: FAIL/,$$p' $(BAD_DIR)/check.log
	@while IFS= read -r expected; do \
	    grep -qF -- "$$expected" $(BAD_DIR)/check.log || { echo "check_floorplan missed: $$expected"; exit 1; }; \
	done < tests/cases/floorplan_bad.expect
	@echo "check_floorplan refused the bad floorplan as expected"

# The routed layout, with the chains as the tree stage ordered them, must also
# fill the core to within a point of the target.
FINAL_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_FLOORPLAN_REPORT=$(FLOW_DIR)/floorplan.rpt \
    CHECK_SCAN_CHAINS=$(TREE_SCAN_CHAINS) CHECK_ROUTED=1
BAD_FINAL_DIR = $(FLOW_DIR)/bad_final

check-floorplan-final: $(FINAL_DEF) $(TREE_SCAN_CHAINS)
	$(FINAL_CHECK_ENV) CHECK_DEF=$(FINAL_DEF) openroad -no_init -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_floorplan_final.log 2>&1; status=$$?; \
	    sed -n '/^die /,$$p' $(FLOW_DIR)/check_floorplan_final.log; exit $$status

check-floorplan-final-fails: $(FINAL_DEF) $(TREE_SCAN_CHAINS)
	@mkdir -p $(BAD_FINAL_DIR)
	$(FINAL_CHECK_ENV) CHECK_DEF=$(FINAL_DEF) BAD_DEF=$(BAD_FINAL_DIR)/final.def \
	    openroad -no_init -threads $(PNR_THREADS) -exit tests/cases/floorplan_final_bad.tcl > $(BAD_FINAL_DIR)/edit.log 2>&1 \
	    || { tail -n 20 $(BAD_FINAL_DIR)/edit.log; exit 1; }
	@if $(FINAL_CHECK_ENV) CHECK_DEF=$(BAD_FINAL_DIR)/final.def openroad -no_init -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl \
	    > $(BAD_FINAL_DIR)/check.log 2>&1; then echo "check_floorplan passed the bad routed layout"; exit 1; fi
	@sed -n '/check_floorplan: FAIL/,$$p' $(BAD_FINAL_DIR)/check.log
	@while IFS= read -r expected; do \
	    grep -qF -- "$$expected" $(BAD_FINAL_DIR)/check.log || { echo "check_floorplan missed: $$expected"; exit 1; }; \
	done < tests/cases/floorplan_final_bad.expect
	@echo "check_floorplan refused the bad routed layout as expected"

# HOLD BUFFERS
# Hold buffers of a database by the class of endpoint behind them, and scan
# links by leaf net (HOLD_DB, the routed database unless given).
HOLD_DB ?= $(FLOW_DIR)/9_eco.odb
hold-report: $(HOLD_DB)
	@mkdir -p build/reports
	$(PNR_ENV) REPORT_DB=$(HOLD_DB) REPORT_FILE=build/reports/hold_$(basename $(notdir $(HOLD_DB))).rpt \
	    taskset -c $(PNR_CPUS) laypnr -threads $(PNR_THREADS) -exit flow/hold_report.tcl \
	    > build/reports/hold_$(basename $(notdir $(HOLD_DB))).log 2>&1 \
	    || { tail -n 20 build/reports/hold_$(basename $(notdir $(HOLD_DB))).log; exit 1; }
	@cat build/reports/hold_$(basename $(notdir $(HOLD_DB))).rpt
