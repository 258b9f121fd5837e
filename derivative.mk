# The eight-lane grade wabash_corr48, included by the Makefile. Its sources are a copy under
# build/wabash_corr48/src: the frozen RTL with the late change from eco/, then the grade's own
# patches from derivative/.

DERIVATIVE := wabash_corr48
DERIVATIVE_DIR := build/$(DERIVATIVE)
DERIVATIVE_SRC := $(DERIVATIVE_DIR)/src
DERIVATIVE_NEW := $(DERIVATIVE_DIR)/src.new
DERIVATIVE_STAMP := $(DERIVATIVE_DIR)/src.done
DERIVATIVE_PATCHES := $(wildcard derivative/rtl.patch derivative/power.patch derivative/model.patch derivative/tb.patch)
DERIVATIVE_SYNTH_DIR := $(DERIVATIVE_DIR)/synth
DERIVATIVE_NETLIST := $(DERIVATIVE_SYNTH_DIR)/$(DERIVATIVE).v

# The grade's top file takes the place of the released one in the copy's design description
DERIVATIVE_DESIGN := import json, os, sys; \
  root, top = sys.argv[1:3]; \
  d = json.load(open(root + "/design.json")); \
  released = d["top"] + ".sv"; \
  files = [os.path.join(os.path.dirname(f), top + ".sv") if os.path.basename(f) == released else f for f in d["files"]]; \
  new = [f for f in files if os.path.basename(f) == top + ".sv"]; \
  len(new) == 1 and os.path.isfile(os.path.join(root, new[0])) or sys.exit("$(DERIVATIVE): no single top file " + top + ".sv"); \
  d["top"] = top; \
  d["files"] = files; \
  json.dump(d, open(root + "/design.json", "w"), indent=2)

# Paths of the copy's design description count from the project's root, as sign-off reads them
DERIVATIVE_PATHS := import json, sys; \
  built, root = sys.argv[1:3]; \
  d = json.load(open(built + "/design.json")); \
  d["files"] = [root + "/" + f for f in d["files"]]; \
  d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
  d["bench"]["data"] = [root + "/" + f for f in d["bench"]["data"]]; \
  d["spec"] = "doc/interface.rst"; \
  d["model"] = root + "/" + d["model"]; \
  json.dump(d, open(built + "/design.json", "w"), indent=2)

.PHONY: derivative-src derivative-synth

derivative-src: $(DERIVATIVE_STAMP)

# The model and the testbench take the lane count of the copy's top, and the cases are generated
# again for it. The testbench's DUT instance takes the top's name. The copy is written beside the
# last one and only files whose content changed replace theirs, so that synthesis and layout run
# again only when their inputs changed.
$(DERIVATIVE_STAMP): $(ECO_PATCHES) $(DERIVATIVE_PATCHES) $(ECO_INPUTS) eco.mk derivative.mk
	rm -rf $(DERIVATIVE_NEW)
	mkdir -p $(DERIVATIVE_NEW)
	cp -r rtl model tb tests design.json $(DERIVATIVE_NEW)/
	for patch in $(ECO_PATCHES) $(DERIVATIVE_PATCHES); do \
	  patch -d $(DERIVATIVE_NEW) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$(DERIVATIVE): $$patch does not apply"; exit 1; }; \
	done
	python3 -c '$(DERIVATIVE_DESIGN)' $(DERIVATIVE_NEW) $(DERIVATIVE)

	lanes=$$(sed -n -E 's/^\s*localparam int LANES = ([0-9]+);.*/\1/p' $(DERIVATIVE_NEW)/rtl/$(DERIVATIVE).sv); \
	[[ "$$lanes" =~ ^[0-9]+$$ ]] || { echo "$(DERIVATIVE): no single LANES in rtl/$(DERIVATIVE).sv"; exit 1; }; \
	sed -i -E "s/^LANES = [0-9]+$$/LANES = $$lanes/" $(DERIVATIVE_NEW)/model/wabash_model.py; \
	sed -i -E "s/^(\s*localparam int LANES = )[0-9]+;/\1$$lanes;/" $(DERIVATIVE_NEW)/tb/tb_wabash_corr.sv \
	  $(DERIVATIVE_NEW)/tb/xprop_tb.sv; \
	sed -i -E "s/^(\s*)wabash_corr( +dut \()/\1$(DERIVATIVE)\2/" $(DERIVATIVE_NEW)/tb/*.sv; \
	grep -qx "LANES = $$lanes" $(DERIVATIVE_NEW)/model/wabash_model.py \
	  && grep -qE "^\s*localparam int LANES = $$lanes;" $(DERIVATIVE_NEW)/tb/tb_wabash_corr.sv \
	  && grep -qE "^\s*localparam int LANES = $$lanes;" $(DERIVATIVE_NEW)/tb/xprop_tb.sv \
	  && grep -qE "^\s*$(DERIVATIVE) +dut \(" $(DERIVATIVE_NEW)/tb/tb_wabash_corr.sv \
	  || { echo "$(DERIVATIVE): the model or the testbench did not take LANES = $$lanes"; exit 1; }; \
	echo "$(DERIVATIVE): LANES = $$lanes"

	python3 -B $(DERIVATIVE_NEW)/model/make_cases.py > $(DERIVATIVE_DIR)/make_cases.log 2>&1 \
	  || { tail -5 $(DERIVATIVE_DIR)/make_cases.log; exit 1; }
	python3 -c '$(DERIVATIVE_PATHS)' $(DERIVATIVE_NEW) $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	rsync -rc --delete $(DERIVATIVE_NEW)/ $(DERIVATIVE_SRC)/
	rm -rf $(DERIVATIVE_NEW)
	touch $@

DERIVATIVE_DESIGN_FIELD = $(shell python3 -c 'import json; d = json.load(open("$(DERIVATIVE_SRC)/design.json")); \
  print(" ".join(d["$(1)"]) if isinstance(d["$(1)"], list) else d["$(1)"])' 2>/dev/null)

# Synthesis of the copy with the released chip's settings, for the top that its design names
derivative-synth: $(DERIVATIVE_STAMP)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(DERIVATIVE_SYNTH_DIR) \
	  SYNTH_TOP=$(call DERIVATIVE_DESIGN_FIELD,top) RTL_FILES="$(call DERIVATIVE_DESIGN_FIELD,files)"

ifneq ($(SYNTH_DIR),$(DERIVATIVE_SYNTH_DIR))
$(DERIVATIVE_NETLIST): $(DERIVATIVE_STAMP)
	$(MAKE) --no-print-directory derivative-synth
endif

# Layout of the grade: the released chip's stage scripts and rules, on the grade's netlist and in
# its own folders. The stage scripts take the design's name from DESIGN_NAME.
DERIVATIVE_PNR_DIR := $(DERIVATIVE_DIR)/pnr
DERIVATIVE_GDS_DIR := $(DERIVATIVE_DIR)/gds

# The core of the grade's RTL freeze (53% of its synthesized area then), kept since, so that
# its pads and SRAMs stay where they are while the logic shrinks
DERIVATIVE_CORE_OUTLINE := 2090.40 2090.34

# The gated branches end about 0.2 ns after the plain ones, so an SRAM may lead its read
# registers by one and a quarter times the tree's aim at most
DERIVATIVE_SRAM_MAX_LEAD := 0.10

# Gated banks whose registers spread over more than this (um) get one gate copy for each part
DERIVATIVE_GATE_SPLIT_SPAN := 700

# Slew and capacitance are repaired once more on the global routes
DERIVATIVE_ROUTE_REPAIR_DESIGN := 1

# The freeze core holds wide stretches of filler cells, where an 800 um window of the grade laid
# out with the SRAM input registers' clock-edge reset came out at 24.93 % of Metal1 against 25 %:
# Metal1 fill bars may go into the filler cells
DERIVATIVE_M1_FILL_IN_FILLERS := 1

DERIVATIVE_MAKE = DESIGN_NAME=$(DERIVATIVE) CORE_OUTLINE="$(DERIVATIVE_CORE_OUTLINE)" SRAM_MAX_LEAD=$(DERIVATIVE_SRAM_MAX_LEAD) \
  GATE_SPLIT_SPAN=$(DERIVATIVE_GATE_SPLIT_SPAN) ROUTE_REPAIR_DESIGN=$(DERIVATIVE_ROUTE_REPAIR_DESIGN) \
  M1_FILL_IN_FILLERS=$(DERIVATIVE_M1_FILL_IN_FILLERS) $(MAKE) --no-print-directory PNR_DIR=$(DERIVATIVE_PNR_DIR) \
  GDS_DIR=$(DERIVATIVE_GDS_DIR) GDS_NAME=$(DERIVATIVE) SYNTH_DIR=$(DERIVATIVE_SYNTH_DIR) SYNTH_TOP=$(DERIVATIVE) \
  RTL_FILES="$(call DERIVATIVE_DESIGN_FIELD,files)"

DERIVATIVE_STAGES := floorplan pdn place cts route final gds picture
.PHONY: $(addprefix derivative-,$(DERIVATIVE_STAGES))
$(addprefix derivative-,$(DERIVATIVE_STAGES)): derivative-%: $(DERIVATIVE_STAMP)
	$(DERIVATIVE_MAKE) $*

# The project's own checks on the grade's database, as make signoff runs them on the released chip
DERIVATIVE_SIGNOFF_CONFIG := signoff/$(DERIVATIVE).toml
DERIVATIVE_SIGNOFF_OUT := build/signoff/$(DERIVATIVE)
DERIVATIVE_CHECK = $(DERIVATIVE_MAKE) SIGNOFF_CONFIG=$(DERIVATIVE_SIGNOFF_CONFIG) SIGNOFF_OUT=$(DERIVATIVE_SIGNOFF_OUT) \
  DFT_TOP=$(DERIVATIVE) DFT_TB=$(DERIVATIVE_SRC)/tb DFT_DIR=$(DERIVATIVE_DIR)/dft DFT_RTL="$(call DERIVATIVE_DESIGN_FIELD,files)" \
  DFT_SCAN_LOG=$(DERIVATIVE_PNR_DIR)/logs/3_place.log FLOORPLAN_RTL=$(DERIVATIVE_SRC)/rtl/$(DERIVATIVE).sv \
  VIEWS_DIR=$(DERIVATIVE_DIR)/views VIEWS_SPEF_DIR=$(DERIVATIVE_SIGNOFF_OUT)/parasitics \
  PORT_DRIVE_DIR=$(DERIVATIVE_DIR)/drive PORT_NETS=signoff/$(DERIVATIVE).port_nets.csv PORT_NETS_PARASITICS=$(DERIVATIVE_SIGNOFF_OUT)/parasitics \
  RESET_SWEEP_TOP=$(DERIVATIVE) RESET_SWEEP_DIR=$(DERIVATIVE_DIR)/reset_sweep

.PHONY: derivative-floorplan-check derivative-equivalence-place derivative-equivalence-final derivative-checks \
  derivative-signoff derivative-early

derivative-floorplan-check: $(DERIVATIVE_STAMP)
	$(DERIVATIVE_CHECK) check-floorplan

derivative-early: $(DERIVATIVE_STAMP)
	signoff run $(DERIVATIVE_SIGNOFF_CONFIG) --early $(DERIVATIVE_PNR_DIR)/3_place.def --out $(CI_DIR)/$(DERIVATIVE)-early

derivative-equivalence-place derivative-equivalence-final: derivative-equivalence-%: $(DERIVATIVE_STAMP)
	$(DERIVATIVE_CHECK) equivalence EQ_NETLIST=$(DERIVATIVE_PNR_DIR)/$(if $(filter place,$*),3_place,6_final).v \
	  EQ_NAME=$(DERIVATIVE)_$*

# Every script runs, and the target fails if any did
derivative-checks: $(DERIVATIVE_STAMP)
	@status=0; \
	$(DERIVATIVE_CHECK) scan-shift DFT_NETLIST=$(DERIVATIVE_PNR_DIR)/6_final.v || status=1; \
	$(DERIVATIVE_CHECK) xprop || status=1; \
	$(DERIVATIVE_CHECK) clock-report CLOCK_DB=$(DERIVATIVE_PNR_DIR)/6_final.odb CLOCK_WIRES=extracted || status=1; \
	$(DERIVATIVE_CHECK) port-nets PORT_NETS_DB=$(DERIVATIVE_PNR_DIR)/6_final.odb || status=1; \
	$(DERIVATIVE_CHECK) port-drive || status=1; \
	$(DERIVATIVE_CHECK) check-views || status=1; \
	$(DERIVATIVE_CHECK) utilization UTILIZATION_DEF=$(DERIVATIVE_PNR_DIR)/6_final.def || status=1; \
	$(DERIVATIVE_CHECK) strap-current || status=1; \
	$(DERIVATIVE_CHECK) check-floorplan || status=1; \
	$(DERIVATIVE_CHECK) reset-sweep || status=1; \
	$(DERIVATIVE_CHECK) drc-extra || status=1; \
	$(MAKE) --no-print-directory derivative-equivalence-final || status=1; \
	$(MAKE) --no-print-directory power-breakdown POWER_SPEF=$(DERIVATIVE_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  || status=1; \
	{ $(MAKE) --no-print-directory derivative-pad-list PAD_LIST_OUT=$(DERIVATIVE_DIR)/pad_list.rst \
	  && cmp $(DERIVATIVE_PAD_LIST) $(DERIVATIVE_DIR)/pad_list.rst \
	  && echo "Pad list: $(DERIVATIVE_PAD_LIST) equals the list written from the GDS"; } || status=1; \
	echo "derivative-checks: status $$status"; \
	exit $$status

# Sign-off of the grade alone: its layout to GDS, the sign-off command and the project's scripts
derivative-signoff: derivative-gds
	@status=0; \
	signoff run $(DERIVATIVE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(DERIVATIVE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory derivative-checks || status=1; \
	echo "derivative-signoff: status $$status"; \
	exit $$status

# One of the project's scripts on the grade, by name: make derivative-check-NAME
derivative-check-%: $(DERIVATIVE_STAMP)
	$(DERIVATIVE_CHECK) $*

# Hand-off views of the grade, as the released chip's: its GDS, then the views of its routed database
# with sign-off's extraction of it, and their check against the layout
.PHONY: derivative-views derivative-check-views derivative-pad-list
derivative-views: derivative-gds
	$(DERIVATIVE_CHECK) views

derivative-check-views: derivative-gds
	$(DERIVATIVE_CHECK) check-views

# Pad list and bond diagram of the grade by the released chip's script, compared with the released list
DERIVATIVE_PAD_LIST := doc/pad_list_$(DERIVATIVE).rst
PAD_LIST_OUT ?= $(DERIVATIVE_PAD_LIST)
derivative-pad-list: derivative-gds
	python3 scripts/pad_list.py --def $(DERIVATIVE_PNR_DIR)/6_final.def --gds $(DERIVATIVE_GDS_DIR)/$(DERIVATIVE).gds \
	  --out $(PAD_LIST_OUT) --compare doc/pad_list.rst

# Small copy of the grade's GDS picture for the run records of release 1.2 (ImageMagick)
runs/grade48_power_layout.png: $(DERIVATIVE_GDS_DIR)/$(DERIVATIVE).png
	convert $< -resize 450x450 -colors 32 PNG8:$@
