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

# Equivalence of a netlist with the RTL. eqcheck refuses paths through links and inputs in its
# own folder, so it runs in the real folder of the job with its inputs one folder below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR = build/eq/$(EQ_NAME)

.PHONY: equivalence equivalence-synth equivalence-place
equivalence: $(EQ_NETLIST) $(RTL_FILES) tools/eqcheck.yaml tools/eqcheck_ports.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/golden $(EQ_DIR)/candidate $(EQ_DIR)/hints
	python3 tools/eqcheck_ports.py --top $(SYNTH_TOP) --split spi_io --wire-pad u_pad_scan_en \
	  $(filter %/$(SYNTH_TOP).sv,$(RTL_FILES)) $(EQ_DIR)/golden/$(SYNTH_TOP).sv
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --ignore-assertions --findings $(EQ_DIR)/golden/findings.txt -o $(EQ_DIR)/golden/reference.v \
	  $(filter-out %/$(SYNTH_TOP).sv,$(RTL_FILES)) $(EQ_DIR)/golden/$(SYNTH_TOP).sv 2> $(EQ_DIR)/golden/ref.log \
	  || { tail -20 $(EQ_DIR)/golden/ref.log; exit 1; }
	python3 tools/eqcheck_ports.py --top $(SYNTH_TOP) --split spi_io --remove scan_out --wire-pad u_pad_scan_en \
	  $(EQ_NETLIST) $(EQ_DIR)/candidate/netlist.v
	if [ -n "$$(ls -A $(SYNTH_DIR)/stages 2>/dev/null)" ]; then cp -r $(SYNTH_DIR)/stages/. $(EQ_DIR)/hints/; fi
	sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,]|]|" \
	  -e "s|@HINTS@|$$([ -n "$$(ls -A $(EQ_DIR)/hints)" ] && echo "'hints'")|" \
	  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/golden/findings.txt && echo dont_care || echo free)|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@TOP@|$(SYNTH_TOP)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	tail -1 $(EQ_DIR)/run.log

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
