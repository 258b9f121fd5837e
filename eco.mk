# The late change as an ECO on the frozen routed chip, included by the Makefile. The patches in
# eco/ go onto a copy of the sources under build/eco/src; the frozen sources are not touched.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_INPUTS := design.json $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.py tests/cases/*)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/wabash_corr.v
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_GDS_DIR := $(ECO_DIR)/gds
ECO_CONFIG := signoff/wabash_corr_eco.toml
ECO_SIGNOFF_OUT := build/signoff/wabash_corr_eco
FROZEN_DB := $(PNR_DIR)/6_final.odb

# Paths of the copy's design description count from the project's root, as sign-off reads them
ECO_DESIGN_PATHS := import json, sys; \
  root = sys.argv[1]; \
  d = json.load(open(root + "/design.json")); \
  d["files"] = [root + "/" + f for f in d["files"]]; \
  d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
  d["bench"]["data"] = [root + "/" + f for f in d["bench"]["data"]]; \
  d["spec"] = "doc/interface.rst"; \
  d["model"] = root + "/" + d["model"]; \
  json.dump(d, open(root + "/design.json", "w"), indent=2)

.PHONY: eco-src eco-synth eco eco-cones-bad eco-gds eco-equivalence

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_INPUTS) eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 -c '$(ECO_DESIGN_PATHS)' $(ECO_SRC)

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' 2>/dev/null)

# Synthesis of the patched RTL with the frozen chip's settings
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"

# The ECO script on the frozen routed database: the patched netlist's changed cones go in, the
# dead logic goes out, and the result is routed, filled and written as 6_final in its own folder.
# The patch comes from both netlists: the changed registers' fan-in cones, cut at frozen nets that
# the prover shows equal, with the frozen chip's DEF for starting places.
ECO_PATCH := $(ECO_PNR_DIR)/eco_patch.tcl

# SAT conflicts for each node of the prover's sweep. The frozen chip's placement rebuilds cones of
# the projection unit's sums, which the sweep must prove unchanged against the patched netlist: at
# 1,000 conflicts 22 stayed undecided on one layout, and at 100,000 one (a bit of the projection
# unit's write data) on another. 1,000,000 proves them all.
ECO_CONFLICTS := 1000000
ECO_FROZEN_NETLIST := $(PNR_DIR)/6_final.v
ECO_FROZEN_DEF := $(PNR_DIR)/6_final.def

eco: $(ECO_PNR_DIR)/6_final.odb

$(ECO_PATCH): $(ECO_FROZEN_NETLIST) $(ECO_FROZEN_DEF) $(ECO_NETLIST) scripts/eco_cones.py scripts/eco_netlist.py
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	python3 -B scripts/eco_cones.py --frozen $(ECO_FROZEN_NETLIST) --frozen-def $(ECO_FROZEN_DEF) \
	  --patched $(ECO_NETLIST) --liberty $(SLOW_LIBS) \
	  --lef $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(SRAM_MASTERS))) \
	  --output $@ --report $(ECO_PNR_DIR)/reports/eco_cones.txt --work $(ECO_PNR_DIR)/prover \
	  --conflicts $(ECO_CONFLICTS) \
	  2>&1 | tee $(ECO_PNR_DIR)/logs/eco_cones.log

# The cone script's own check must fail when an endpoint that changes is left off its list: the
# register read mux changes only at the ACC_OVERFLOW and ACC_STATUS addresses, which random
# patterns do not reach.
eco-cones-bad: $(ECO_FROZEN_NETLIST) $(ECO_FROZEN_DEF) $(ECO_NETLIST) scripts/eco_cones.py scripts/eco_netlist.py
	@mkdir -p $(ECO_DIR)/bad
	! python3 -B scripts/eco_cones.py --frozen $(ECO_FROZEN_NETLIST) --frozen-def $(ECO_FROZEN_DEF) \
	  --patched $(ECO_NETLIST) --liberty $(SLOW_LIBS) --omit 'u_core.u_accumulation_unit.accu_read_data[*]$$*' \
	  --output $(ECO_DIR)/bad/eco_patch.tcl --report $(ECO_DIR)/bad/eco_cones.txt --work $(ECO_DIR)/bad/prover \
	  --conflicts $(ECO_CONFLICTS) \
	  > $(ECO_DIR)/bad/eco_cones.log 2>&1
	grep -q 'not listed: u_core.u_accumulation_unit.accu_read_data' $(ECO_DIR)/bad/eco_cones.log
	@echo "eco-cones-bad: the cone check failed on the shortened endpoint list, as it must"

$(ECO_PNR_DIR)/6_final.odb: $(FROZEN_DB) $(ECO_PATCH) $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/eco.tcl
	@mkdir -p $(ECO_PNR_DIR)/logs
	@rm -f $@
	@start=$$(date +%s); \
	RESULTS_DIR=$(ECO_PNR_DIR) FROZEN_DB=$(FROZEN_DB) ECO_NETLIST=$(ECO_NETLIST) ECO_PATCH=$(ECO_PATCH) \
	  $(PNR) flow/eco.tcl 2>&1 | tee $(ECO_PNR_DIR)/logs/6_eco.log && \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_PNR_DIR)/logs/run_times.txt
	@test -f $@

# The synthesis rule itself writes the netlist when make runs again for that folder
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_NETLIST): $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory eco-synth
endif

eco-gds: $(ECO_GDS_DIR)/wabash_corr.gds $(ECO_GDS_DIR)/wabash_corr.png

$(ECO_GDS_DIR)/wabash_corr.gds: $(ECO_PNR_DIR)/6_final.odb flow/gds.py
	$(call gds_stream,$(ECO_PNR_DIR),$(ECO_GDS_DIR))
	@test -s $@

$(ECO_GDS_DIR)/wabash_corr.png: $(ECO_GDS_DIR)/wabash_corr.gds flow/gds.py
	klayout -zz -r flow/gds.py -rd step=picture -rd gds_file=$< -rd layer_file=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd output=$@ > $(ECO_GDS_DIR)/steps/picture.log 2>&1 || { tail -5 $(ECO_GDS_DIR)/steps/picture.log; exit 1; }

# The ECO's routed netlist against the patched RTL
eco-equivalence: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_PNR_DIR)/6_final.v EQ_NAME=eco_final \
	  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"

# Outline, pins, SRAMs and pad ring of the ECO layout against the frozen one
.PHONY: eco-places eco-places-bad
eco-places: $(ECO_PNR_DIR)/6_final.def scripts/check_eco_places.py
	python3 scripts/check_eco_places.py --frozen $(PNR_DIR)/6_final.def --eco $(ECO_PNR_DIR)/6_final.def

# The same check must fail on a copy of the ECO layout with u_acc mirrored
eco-places-bad: $(ECO_PNR_DIR)/6_final.def scripts/check_eco_places.py
	@mkdir -p $(ECO_DIR)/bad
	sed -E '/^ *- u_core\.u_acc\.u_ram /s/\) N ;/) FS ;/' $(ECO_PNR_DIR)/6_final.def > $(ECO_DIR)/bad/6_final_acc_flipped.def
	! python3 scripts/check_eco_places.py --frozen $(PNR_DIR)/6_final.def \
	  --eco $(ECO_DIR)/bad/6_final_acc_flipped.def > $(ECO_DIR)/bad/places.log 2>&1
	grep -q "^FAIL macros and pad-ring cells in their frozen place .* moved or missing: u_core.u_acc.u_ram" \
	  $(ECO_DIR)/bad/places.log
	@echo "eco-places-bad: the check failed on the mirrored u_acc, as it must"

# The project's own checks on the ECO database. Each recursive make holds the ECO layout as made,
# since the layout rules of the Makefile would otherwise try to rebuild it stage by stage.
ECO_KEEP := -o $(ECO_PNR_DIR)/6_final.odb -o $(ECO_PNR_DIR)/6_final.def
ECO_VIEWS_DIR := $(ECO_DIR)/views
.PHONY: eco-checks eco-views eco-check-views
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory $(ECO_KEEP) scan-shift DFT_NETLIST=$(ECO_PNR_DIR)/6_final.v \
	  DFT_SCAN_LOG=$(ECO_PNR_DIR)/logs/6_eco.log DFT_DIR=$(ECO_DIR)/dft || status=1; \
	$(MAKE) --no-print-directory xprop DFT_RTL="$(ECO_RTL)" DFT_DIR=$(ECO_DIR)/dft || status=1; \
	$(MAKE) --no-print-directory $(ECO_KEEP) clock-report PNR_DIR=$(ECO_PNR_DIR) \
	  CLOCK_DB=$(ECO_PNR_DIR)/6_final.odb CLOCK_WIRES=extracted || status=1; \
	$(MAKE) --no-print-directory $(ECO_KEEP) utilization UTILIZATION_DEF=$(ECO_PNR_DIR)/6_final.def || status=1; \
	$(MAKE) --no-print-directory $(ECO_KEEP) strap-current PNR_DIR=$(ECO_PNR_DIR) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-places || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-check-views || status=1; \
	$(MAKE) --no-print-directory eco-reset-sweep || status=1; \
	$(MAKE) --no-print-directory drc-extra GDS_DIR=$(ECO_GDS_DIR) || status=1; \
	echo "eco-checks: status $$status"; \
	exit $$status

# Reset sweep on the ECO database
.PHONY: eco-reset-sweep
eco-reset-sweep:
	$(MAKE) --no-print-directory $(ECO_KEEP) reset-sweep RESET_SWEEP_PNR=$(ECO_PNR_DIR) RESET_SWEEP_DIR=$(ECO_DIR)/reset_sweep

# Hand-off views of the chip as delivered, from the ECO database and sign-off's extraction of it
eco-views eco-check-views: eco-%:
	$(MAKE) --no-print-directory $(ECO_KEEP) $* PNR_DIR=$(ECO_PNR_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	  VIEWS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics

# The frozen cells that the ECO removed, listed as exceptions of its sign-off's [frozen] table
.PHONY: eco-removed
eco-removed: $(ECO_PNR_DIR)/6_final.def scripts/eco_removed.py
	python3 scripts/eco_removed.py --frozen $(PNR_DIR)/6_final.def --eco $(ECO_PNR_DIR)/6_final.def \
	  --output signoff/wabash_corr_eco.removed.toml

# Small copy of the delivered chip's picture for the README and the run records (ImageMagick)
runs/layout.png: $(ECO_GDS_DIR)/wabash_corr.png
	convert $< -resize 500x500 -colors 32 PNG8:$@
