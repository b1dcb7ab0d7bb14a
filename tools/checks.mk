# SIMULATION CHECKS (poppy, 4 threads)
CHECKS_DIR := build/checks
SIM_THREADS := 4
POPPY = poppy sim --timescale 1ns/1ps --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
MODEL_FILES := $(shell sed -e 's/\#.*//' rtl/models/files.f)

.PHONY: scan-sim scan-sim-fails four-state four-state-fails

# SCAN SHIFT
# The kit models the RVT cells only, and its sequential file holds the clock
# gate, so the netlist takes the project's SRAM models alone.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v))
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.txt
SCAN_SEED ?= 1
SCAN_NETLIST ?= $(PLACED_NETLIST)

# Use in a recipe: $(call run_scan_sim,NETLIST,DIR), which leaves DIR/sim.log
define run_scan_sim
mkdir -p $(2) && python3 scripts/scan_bench.py --chains $(SCAN_CHAINS) --netlist $(1) --models $(CELL_MODELS) --out $(2) \
    && $(POPPY) -nospecify --top scan_shift_tb -I $(2) +pattern_seed=$(SCAN_SEED) \
       $(CELL_MODEL_FILES) $(filter rtl/models/fakeram%,$(MODEL_FILES)) $(2)/cell_flavours.v $(1) \
       tests/scan/scan_shift_tb.sv > $(2)/sim.log 2>&1 \
    && grep -q "^scan_shift: PASS" $(2)/sim.log
endef

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@$(call run_scan_sim,$(SCAN_NETLIST),$(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))); status=$$?; \
	    grep -h "^scan_shift:\|^ERROR\|error:" $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST)))/sim.log | head -n 40; exit $$status

# One netlist has chain 7 cut after flop 400, the other has flops 900 and
# 901 of chain 14 exchanged. Each must fail, naming its chain.
scan-sim-fails: $(PLACED_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_fault.py --chains $(SCAN_CHAINS) --netlist $(PLACED_NETLIST) \
	    --out $(SCAN_DIR)/cut/placed.v --cut 7:400
	@if $(call run_scan_sim,$(SCAN_DIR)/cut/placed.v,$(SCAN_DIR)/cut); then \
	    echo "scan-shift simulation passed a netlist with chain 7 cut"; exit 1; fi
	@grep -m 2 "^ERROR" $(SCAN_DIR)/cut/sim.log
	@grep -q "chain 7 (clk, [0-9]* flops): scan_out bit 0 is x" $(SCAN_DIR)/cut/sim.log \
	    || { echo "scan-shift simulation did not name chain 7"; exit 1; }
	python3 scripts/scan_fault.py --chains $(SCAN_CHAINS) --netlist $(PLACED_NETLIST) \
	    --out $(SCAN_DIR)/swap/placed.v --swap 14:900:901
	@if $(call run_scan_sim,$(SCAN_DIR)/swap/placed.v,$(SCAN_DIR)/swap); then \
	    echo "scan-shift simulation passed a netlist with two flops of chain 14 exchanged"; exit 1; fi
	@grep -m 2 "^ERROR" $(SCAN_DIR)/swap/sim.log
	@grep -q "chain 14 position 90[01] " $(SCAN_DIR)/swap/sim.log \
	    || { echo "scan-shift simulation did not name chain 14"; exit 1; }
	@echo "scan-shift simulation refused both bad netlists as expected"

# FOUR-STATE RESET
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_BAD := $(FOUR_STATE_DIR)/bad

# Use in a recipe: $(call run_four_state,RTL_ROOT,DIR), which leaves DIR/sim.log
define run_four_state
mkdir -p $(2) && $(POPPY) --top reset_tb $(addprefix $(1)/,$(RTL_FILES) $(MODEL_FILES)) \
    tests/four_state/reset_tb.sv > $(2)/sim.log 2>&1 \
    && grep -q "^four_state: PASS" $(2)/sim.log
endef

four-state:
	@$(call run_four_state,.,$(FOUR_STATE_DIR)); status=$$?; \
	    grep -h "^four_state:\|^ERROR\|error:" $(FOUR_STATE_DIR)/sim.log | head -n 40; exit $$status

four-state-fails:
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)
	cp -r rtl $(FOUR_STATE_BAD)/rtl
	patch -s -p1 -d $(FOUR_STATE_BAD) < tests/four_state/writeback_count_without_reset.patch
	@if $(call run_four_state,$(FOUR_STATE_BAD),$(FOUR_STATE_BAD)); then \
	    echo "four-state simulation passed the RTL with the write count unreset"; exit 1; fi
	@grep "^four_state: fs_wr_valid" $(FOUR_STATE_BAD)/sim.log \
	    || { echo "four-state simulation did not name fs_wr_valid"; exit 1; }
	@echo "four-state simulation refused the bad RTL as expected"
