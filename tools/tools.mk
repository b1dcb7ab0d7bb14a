# SLOW CORNER LIBERTY
# LVT first, as the first file sets the units; the SRAMs' typical views last.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT SLVT RVT,\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x256,$(ASAP7_LIB_DIR)/$(macro).lib)

GATESYN_VERSION := $(shell gatesyn --version 2>/dev/null)
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)

# SYNTHESIS (gatesyn, 4 threads)
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC) tools/synth.tcl,$(GATESYN_VERSION) $(FLOW_HOME))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files in design.json or rtl/files.f"; exit 1; }
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042|OUT-0|ERROR" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cell_count.txt

# EQUIVALENCE (eqcheck)
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real build folder with its inputs in in/.
EQ_DIR = $(shell mkdir -p build && readlink -f build)/eqcheck
EQ_NETLIST ?= $(PLACED_NETLIST)
EQ_BUDGET_S ?= 3600

$(EQ_DIR)/inputs.sha: $(EQ_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(EQ_NETLIST) $(RTL_FILES) tools/eqcheck_job.tcl tools/tools.mk,$(GATESYN_VERSION) $(EQCHECK_VERSION))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha
	rm -rf $(EQ_DIR)/in $@
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	tclsh tools/eqcheck_job.tcl $(EQ_DIR) $(EQ_NETLIST) in/stages $(EQ_BUDGET_S) $(SS_LIBS)
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -E "Verdict|ERROR|error" run.log | tail -n 5; exit $$status
	touch $@

equivalence: $(EQ_DIR)/passed

# MUTANT PROOFS (gatesyn ref, eqcheck)
# Each mutant of the table is written into a copy of the RTL and proved against
# the synthesized netlist of the unmutated RTL, from reset. MUTANT_SELECT takes
# an expectation of the table or a comma list of names such as s0-m9.
MUTANT_DIR = $(shell mkdir -p build && readlink -f build)/mutant_proofs
MUTANT_TABLE := tests/cases/mutant_proofs.csv
MUTANT_SELECT ?= equal
MUTANT_BUDGET_S ?= 1200

.PHONY: mutant-proofs mutant-proofs-fails
mutant-proofs: $(SYNTH_NETLIST)
	tclsh tools/mutant_proof.tcl $(MUTANT_DIR) $(MUTANT_TABLE) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages \
	    $(MUTANT_BUDGET_S) $(MUTANT_SELECT) $(RTL_FILES) -lib $(SS_LIBS)

# The caught mutants of the table must each end as not equal.
mutant-proofs-fails: $(SYNTH_NETLIST)
	@if tclsh tools/mutant_proof.tcl $(MUTANT_DIR)/fails $(MUTANT_TABLE) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages \
	    $(MUTANT_BUDGET_S) differs $(RTL_FILES) -lib $(SS_LIBS); then \
	    echo "mutant_proof passed mutants that change an output"; exit 1; fi
	@awk -F, 'NR > 2 { count++ } NR > 2 && $$3 != "not equal" { print "mutant_proof gave " $$3 " for " $$1; bad = 1 } \
	    END { if (count == 0) print "mutant_proof judged no mutant"; exit bad || count == 0 }' $(MUTANT_DIR)/fails/summary.csv
	@echo "mutant_proof found the caught mutants not equal as expected"

# MUTANT PROOFS AT A UNIT (gatesyn, eqcheck)
# Each row of the unit table names a mutant and the module at which it is
# proved, from that module's own reset with all its other inputs free, against
# the synthesized netlist of the unmutated module. A unit proved equal makes
# the block equal, since the rest of the design is unchanged.
MUTANT_UNIT_DIR = $(shell mkdir -p build && readlink -f build)/mutant_unit_proofs
MUTANT_UNIT_TABLE := tests/cases/mutant_unit_proofs.csv
MUTANT_UNIT_SELECT ?= equal
MUTANT_UNIT_BUDGET_S ?= 900

.PHONY: mutant-unit-proofs mutant-unit-proofs-fails
mutant-unit-proofs:
	tclsh tools/mutant_unit_proof.tcl $(MUTANT_UNIT_DIR) $(MUTANT_UNIT_TABLE) $(MUTANT_TABLE) \
	    $(MUTANT_UNIT_BUDGET_S) $(MUTANT_UNIT_SELECT) $(RTL_FILES) -lib $(SS_LIBS)

# The caught mutants of the unit table must each end as not equal.
mutant-unit-proofs-fails:
	@if tclsh tools/mutant_unit_proof.tcl $(MUTANT_UNIT_DIR)/fails $(MUTANT_UNIT_TABLE) $(MUTANT_TABLE) \
	    $(MUTANT_UNIT_BUDGET_S) differs $(RTL_FILES) -lib $(SS_LIBS); then \
	    echo "mutant_unit_proof passed mutants that change an output"; exit 1; fi
	@awk -F, 'NR > 1 && $$1 !~ /@unmutated$$/ { count++; if ($$3 != "not equal") { print "mutant_unit_proof gave " $$3 " for " $$1; bad = 1 } } \
	    END { if (count == 0) print "mutant_unit_proof judged no mutant"; exit bad || count == 0 }' $(MUTANT_UNIT_DIR)/fails/summary.csv
	@echo "mutant_unit_proof found the caught mutants not equal as expected"

# PREREQUISITES
# make signoff runs for hours, so it first looks for every command and Python
# module that its steps call, and stops before its first stage if one is
# missing. The failing case asks for a command that does not exist.
SIGNOFF_COMMANDS := gatesyn laypnr poppy eqcheck signoff verilator openroad sta klayout python3 patch taskset sha256sum
SIGNOFF_MODULES := pytest numpy

.PHONY: prerequisites prerequisites-fails
prerequisites:
	@missing=0; \
	for command in $(SIGNOFF_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "prerequisites: $$command is not on PATH"; missing=1; }; \
	done; \
	for module in $(SIGNOFF_MODULES); do \
	    python3 -c "import $$module" 2> /dev/null || { echo "prerequisites: $$(command -v python3) has no module $$module"; missing=1; }; \
	done; \
	test -d "$(FLOW_HOME)/platforms/asap7" || { echo "prerequisites: FLOW_HOME holds no asap7 platform"; missing=1; }; \
	if [ $$missing = 0 ]; then echo "prerequisites: all commands and modules found"; fi; \
	exit $$missing

prerequisites-fails:
	@if $(MAKE) --no-print-directory prerequisites SIGNOFF_COMMANDS="python3 no-such-command" SIGNOFF_MODULES="no_such_module"; then \
	    echo "prerequisites passed a missing command and module"; exit 1; fi
	@echo "prerequisites refused the missing command and module as expected"
