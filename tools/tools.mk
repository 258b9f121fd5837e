# Tool commands and rules, included by the Makefile. THREADS pins every tool's thread count,
# $(PNR) runs a layout script ($(PNR) flow/STAGE.tcl), and eqcheck proves EQ_NETLIST against the RTL.

THREADS ?= 4
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

GATESYN := gatesyn
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)
EQCHECK := eqcheck

# Sources in the order of design.json, package first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Slow corner, units from the standard cells, SRAMs last
SLOW_LIBS := \
  $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
SYNTH_DIR := build/synth
SYNTH_TOP ?= wabash_corr
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

$(SYNTH_NETLIST): design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl -out $(SYNTH_DIR) -top $(SYNTH_TOP) -sdc constraints/func.sdc -threads $(THREADS) \
	  $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Cells by unit: a second synthesis that keeps the units of the core as modules
UNITS ?= reset_ctrl fe_capture host_interface time_base sample_buffer block_sequencer context_port \
  projection_unit corr_lane accumulation_unit
UNITS_DIR := $(SYNTH_DIR)/units

.PHONY: synth-units
synth-units: design.json $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(UNITS_DIR)
	$(GATESYN) tools/synth.tcl -out $(UNITS_DIR) -sdc constraints/func.sdc -threads $(THREADS) \
	  -keep "$(UNITS)" $(RTL_FILES) > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	cat $(UNITS_DIR)/units.txt

# Equivalence of a netlist with the RTL, proved in two jobs over a bridge netlist. Synthesis
# writes no stages for a top whose logic drives an inout pad, and without them the sums of
# products of the grade's projection unit stayed undecided. The bridge is a synthesis of the
# job's own top (spi_io as four scalar ports, scan_out off, the scan_en pad as a wire) with the
# project's script and its stages: job rtl proves it against the RTL with the stages as hints,
# job netlist proves EQ_NETLIST against it. Both run in mode replace, where each power-up of the
# candidate acts as one of the golden, so the two proofs together give EQ_NETLIST against the RTL.
# eqcheck refuses paths through links and inputs in its own folder, so each job runs in the real
# folder of the job with its inputs one folder below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR = build/eq/$(EQ_NAME)
EQ_TOP_RTL = $(filter %/$(SYNTH_TOP).sv,$(RTL_FILES))
EQ_JOB = sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|" -e "s|@THREADS@|$(THREADS)|" \
  -e "s|@TOP@|$(SYNTH_TOP)|" tools/eqcheck.yaml

.PHONY: equivalence equivalence-synth equivalence-place
equivalence: $(EQ_NETLIST) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/eqcheck.yaml tools/eqcheck_ports.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/bridge $(EQ_DIR)/rtl/golden $(EQ_DIR)/rtl/candidate $(EQ_DIR)/netlist/golden \
	  $(EQ_DIR)/netlist/candidate
	python3 tools/eqcheck_ports.py --top $(SYNTH_TOP) --split spi_io --wire-pad u_pad_scan_en \
	  $(EQ_TOP_RTL) $(EQ_DIR)/rtl/golden/$(SYNTH_TOP).sv
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --ignore-assertions --findings $(EQ_DIR)/rtl/golden/findings.txt -o $(EQ_DIR)/rtl/golden/reference.v \
	  $(filter-out $(EQ_TOP_RTL),$(RTL_FILES)) $(EQ_DIR)/rtl/golden/$(SYNTH_TOP).sv 2> $(EQ_DIR)/rtl/golden/ref.log \
	  || { tail -20 $(EQ_DIR)/rtl/golden/ref.log; exit 1; }
	python3 tools/eqcheck_ports.py --top $(SYNTH_TOP) --split spi_io --remove scan_out --wire-pad u_pad_scan_en \
	  $(EQ_TOP_RTL) $(EQ_DIR)/bridge/$(SYNTH_TOP).sv
	$(GATESYN) tools/synth.tcl -out $(EQ_DIR)/bridge/synth -top $(SYNTH_TOP) -sdc constraints/func.sdc \
	  -threads $(THREADS) $(filter-out $(EQ_TOP_RTL),$(RTL_FILES)) $(EQ_DIR)/bridge/$(SYNTH_TOP).sv \
	  > $(EQ_DIR)/bridge/synth.log 2>&1 || { tail -20 $(EQ_DIR)/bridge/synth.log; exit 1; }
	test -s $(EQ_DIR)/bridge/synth/stages/hints.lec || { echo "equivalence: the bridge synthesis wrote no stages"; exit 1; }
	cp $(EQ_DIR)/bridge/synth/$(SYNTH_TOP).v $(EQ_DIR)/rtl/candidate/netlist.v
	cp -r $(EQ_DIR)/bridge/synth/stages $(EQ_DIR)/rtl/hints
	$(EQ_JOB) -e "s|@HINTS@|'hints'|" \
	  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/rtl/golden/findings.txt && echo dont_care || echo free)|" \
	  > $(EQ_DIR)/rtl/job.yaml
	cp $(EQ_DIR)/bridge/synth/$(SYNTH_TOP).v $(EQ_DIR)/netlist/golden/reference.v
	cp $(EQ_DIR)/rtl/golden/reference.v.boxes $(EQ_DIR)/netlist/golden/
	python3 tools/eqcheck_ports.py --top $(SYNTH_TOP) --split spi_io --remove scan_out --wire-pad u_pad_scan_en \
	  $(EQ_NETLIST) $(EQ_DIR)/netlist/candidate/netlist.v
	$(EQ_JOB) -e "s|@HINTS@||; s|@GOLDEN_X@|free|" > $(EQ_DIR)/netlist/job.yaml
	for job in rtl netlist; do \
	  (cd $$(realpath $(EQ_DIR)/$$job) && $(EQCHECK) --config job.yaml > run.log 2>&1) \
	    || { echo "equivalence: job $$job gave no proof"; tail -5 $(EQ_DIR)/$$job/run.log; exit 1; }; \
	  echo "$$job: $$(tail -1 $(EQ_DIR)/$$job/run.log | cut -c 1-160)"; \
	done

# The proof must fail on a netlist with its first AND gate made an OR
EQ_BAD_DIR := build/eq/bad_input
.PHONY: equivalence-bad
equivalence-bad: $(EQ_NETLIST)
	@mkdir -p $(EQ_BAD_DIR)
	awk '!done && /^ *sg13g2_and2_1 / {sub(/sg13g2_and2_1/, "sg13g2_or2_1"); done = 1} {print}' \
	  $(EQ_NETLIST) > $(EQ_BAD_DIR)/netlist.v
	! cmp -s $(EQ_NETLIST) $(EQ_BAD_DIR)/netlist.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) equivalence EQ_NETLIST=$(EQ_BAD_DIR)/netlist.v EQ_NAME=bad \
	  > $(EQ_BAD_DIR)/make.log 2>&1
	grep -q "equivalence: job netlist gave no proof" $(EQ_BAD_DIR)/make.log
	grep -q "Verdict: " build/eq/bad/netlist/run.log && ! grep -q "Verdict: EQUIVALENT" build/eq/bad/netlist/run.log
	@echo "equivalence-bad: the proof failed on the netlist with one AND made an OR, as it must"

equivalence-synth:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equivalence EQ_NETLIST=$(SYNTH_NETLIST)

# The placed netlist of the layout flow, with its scan chains stitched
equivalence-place:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equivalence EQ_NETLIST=build/pnr/3_place.v

# The four tools on the path, checked before CI starts
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) laypnr $(EQCHECK) poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
