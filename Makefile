# Wabash-CORR build
# Tool commands and the synthesis rule come from tools/tools.mk: it gives PNR, which runs a
# layout script, and the rule that writes SYNTH_NETLIST.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK) tools/sim.mk
.DEFAULT_GOAL := place

SYNTH_NETLIST ?= build/synth/wabash_corr.v
FUNC_SDC ?= constraints/func.sdc
PNR_DIR := build/pnr

export RESULTS_DIR := $(PNR_DIR)
export NETLIST := $(SYNTH_NETLIST)
export SDC_FILE := $(FUNC_SDC)

# Each stage writes its database, a DEF and a log, and prints its run time.
define run_stage
	@mkdir -p $(PNR_DIR)/logs
	@rm -f $(PNR_DIR)/$(2).odb
	@start=$$(date +%s); \
	$(PNR) flow/$(1).tcl 2>&1 | tee $(PNR_DIR)/logs/$(2).log && \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(PNR_DIR)/logs/run_times.txt
	@test -f $(PNR_DIR)/$(2).odb
endef

.PHONY: floorplan pdn place picture check-floorplan check-floorplan-bad clean-pnr

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/place.png
picture: $(PNR_DIR)/place.png

$(PNR_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/pads.tcl flow/scan_swap.tcl
	$(call run_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/setup.tcl flow/pdn.tcl
	$(call run_stage,pdn,2_pdn)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_pdn.odb $(FUNC_SDC) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl
	$(call run_stage,place,3_place)

# Picture from the DEF, drawn by the open tool's GUI without a display
$(PNR_DIR)/place.png: $(PNR_DIR)/3_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR_DIR)/3_place.def IMAGE_FILE=$@ \
	  timeout 300 openroad -gui -no_splash scripts/layout_picture.tcl > $(PNR_DIR)/logs/place_picture.log 2>&1

# Floorplan and scan targets, on the placed design and the flow's settings
check-floorplan: $(PNR_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/3_place.def

# The same check must fail on a placement with u_sb0 mirrored (pins north, not south).
check-floorplan-bad: $(PNR_DIR)/3_place.odb
	@mkdir -p $(PNR_DIR)/bad
	sed -E '/^ *- \S*u_sb0\S*u_ram /,/;/ s/\) N ;/) FS ;/' $(PNR_DIR)/3_place.def > $(PNR_DIR)/bad/3_place_sb0_flipped.def
	! python3 scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/bad/3_place_sb0_flipped.def > $(PNR_DIR)/bad/check.log 2>&1
	grep -q "FAIL.*u_sb0.*orientation" $(PNR_DIR)/bad/check.log
	@echo "check-floorplan-bad: the check failed on the flipped macro, as it must"

clean-pnr:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.v $(PNR_DIR)/*.png $(PNR_DIR)/logs $(PNR_DIR)/reports $(PNR_DIR)/bad
