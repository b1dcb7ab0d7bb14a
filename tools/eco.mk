# ECO 1 ON THE RELEASED DATABASE (gatesyn, laypnr)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_START := $(FLOW_DIR)/9_eco.odb
ECO_EDIT := $(ECO_DIR)/edit.tcl
ECO_DB := $(ECO_FLOW_DIR)/functional_eco.odb
ECO_DEF := $(ECO_FLOW_DIR)/final.def
ECO_FINAL_NETLIST := $(ECO_FLOW_DIR)/final.v
ECO_SPEF := $(ECO_FLOW_DIR)/final.spef
ECO_GDS := $(ECO_FLOW_DIR)/final.gds
ECO_CHAINS := $(ECO_FLOW_DIR)/scan_chains.txt
ECO_RTL = $$(python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ECO_DESIGN)"))["files"] if "/rtl/models/" not in f))')

.PHONY: eco-synth eco-edit eco-route eco-gds

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the released netlist.
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DESIGN) $(ECO_TREE)/rtl/*.sv $(SDC) tools/synth.tcl,$(GATESYN_VERSION) $(FLOW_HOME))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(SDC) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cell_count.txt

# EDIT LIST
# The registers whose logic the patch changes, and copies of their new logic,
# found against the released synthesized netlist.
ECO_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x256,$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LIBERTY := $(filter %LVT_SS_nldm_211120.lib.gz %LVT_SS_nldm_220122.lib.gz,$(SS_LIBS))

$(ECO_EDIT): $(ECO_NETLIST) $(SYNTH_NETLIST) $(FINAL_NETLIST) scripts/eco_diff.py
	python3 scripts/eco_diff.py --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) --database $(FINAL_NETLIST) \
	    --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) --out $@ --report $(ECO_DIR)/edit.rpt \
	    > $(ECO_DIR)/edit.log 2>&1 || { rm -f $@; tail -n 20 $(ECO_DIR)/edit.log; exit 1; }
	@grep -A 200 "^registers added\|^gates added" $(ECO_DIR)/edit.rpt | grep -v "^  \*" | head -n 60

# STAGE ON THE ROUTED DATABASE
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ECO_FLOW_DIR) FLOW_THREADS=$(PNR_THREADS) \
    FLOW_NETLIST=$(ECO_NETLIST) FLOW_SDC=$(SDC) SDC_MODE=flow ECO_START=$(ECO_START) ECO_EDIT=$(ECO_EDIT)

$(ECO_FLOW_DIR)/functional_eco.sha: $(ECO_EDIT) $(ECO_START) FORCE
	$(call content_stamp,$(ECO_EDIT) $(FLOW_DIR)/9_eco.sha $(FLOW_COMMON) tools/laypnr_eco_stage.tcl flow/functional_eco.tcl,$(FLOW_KEY))

$(ECO_DB) $(ECO_DEF) $(ECO_FINAL_NETLIST) $(ECO_SPEF) $(ECO_CHAINS) &: $(ECO_FLOW_DIR)/functional_eco.sha
	@mkdir -p $(ECO_FLOW_DIR)
	$(ECO_ENV) taskset -c $(PNR_CPUS) laypnr -threads $(PNR_THREADS) --no-guess -exit tools/laypnr_eco_stage.tcl \
	    > $(ECO_FLOW_DIR)/functional_eco.log 2>&1 \
	    || { rm -f $(ECO_DB) $(ECO_DEF) $(ECO_FINAL_NETLIST) $(ECO_SPEF); tail -n 40 $(ECO_FLOW_DIR)/functional_eco.log; exit 1; }
	@grep -h "^eco:\|^wns\|^tns\|^worst slack\|^Design area\|The run ends" $(ECO_FLOW_DIR)/functional_eco.log | grep -v "eco: chain"

$(ECO_FLOW_DIR)/final_gds.sha: $(ECO_DEF) FORCE
	$(call content_stamp,$(ECO_DEF) flow/gds.py,$(PLATFORM_DIR) $(shell klayout -v))

$(ECO_GDS): $(ECO_FLOW_DIR)/final_gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) taskset -c $(PNR_CPUS) klayout -zz -rd def_file=$(ECO_DEF) -rd gds_file=$@ -r flow/gds.py \
	    > $(ECO_FLOW_DIR)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(ECO_FLOW_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(ECO_FLOW_DIR)/gds.log

eco-synth: $(ECO_NETLIST)
eco-edit: $(ECO_EDIT)
eco-route: $(ECO_DB)
eco-gds: $(ECO_GDS)

# OWN CHECKS OF THE ECO LEVEL
.PHONY: eco-four-state eco-check-floorplan-final
eco-four-state: $(ECO_DESIGN)
	@$(call run_four_state,$(ECO_TREE),$(ECO_DIR)/checks/four_state); status=$$?; \
	    grep -h "^four_state:\|^ERROR\|error:" $(ECO_DIR)/checks/four_state/sim.log | head -n 40; exit $$status

eco-check-floorplan-final: $(ECO_DEF) $(ECO_CHAINS)
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_FLOORPLAN_REPORT=$(FLOW_DIR)/floorplan.rpt CHECK_SCAN_CHAINS=$(ECO_CHAINS) \
	    CHECK_ROUTED=1 CHECK_DEF=$(ECO_DEF) openroad -no_init -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl \
	    > $(ECO_FLOW_DIR)/check_floorplan_final.log 2>&1; status=$$?; \
	    sed -n '/^die /,$$p' $(ECO_FLOW_DIR)/check_floorplan_final.log; exit $$status
