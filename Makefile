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
SHIFT_SDC ?= constraints/shift.sdc
PNR_DIR := build/pnr

export RESULTS_DIR := $(PNR_DIR)
export NETLIST := $(SYNTH_NETLIST)
export SDC_FILE := $(FUNC_SDC)
export SHIFT_SDC

# Each stage writes its database, a DEF and a log, and prints its run time.
define run_stage
	@mkdir -p $(PNR_DIR)/logs
	@rm -f $(PNR_DIR)/$(2).odb
	@start=$$(date +%s); \
	$(PNR) flow/$(1).tcl 2>&1 | tee $(PNR_DIR)/logs/$(2).log && \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(PNR_DIR)/logs/run_times.txt
	@test -f $(PNR_DIR)/$(2).odb
endef

.PHONY: floorplan pdn place cts route final gds picture check-floorplan check-floorplan-bad \
  clock-report clock-report-bad utilization gds-density clean-pnr

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/place.png
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
final: $(PNR_DIR)/6_final.odb
picture: $(PNR_DIR)/place.png

$(PNR_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/pads.tcl flow/scan_swap.tcl
	$(call run_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/setup.tcl flow/pdn.tcl
	$(call run_stage,pdn,2_pdn)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_pdn.odb $(FUNC_SDC) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl
	$(call run_stage,place,3_place)

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/cts.tcl
	$(call run_stage,cts,4_cts)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_cts.odb $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/route.tcl flow/sram_lead.tcl
	$(call run_stage,route,5_route)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_route.odb $(FUNC_SDC) $(SHIFT_SDC) flow/setup.tcl flow/final.tcl
	$(call run_stage,final,6_final)

# The final stage writes its netlist and DEF beside the database; the late change reads both, so
# under make -j they must name the stage that makes them
$(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.def: $(PNR_DIR)/6_final.odb ;

# GDS: the routed DEF with the cells' layout, the kit's seal ring, fill, and a picture
GDS_DIR := build/gds
GDS_NAME := wabash_corr
GDS_STEPS := $(GDS_DIR)/steps
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_LAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
SRAM_MASTERS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
GDS_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
  $(addsuffix .lef,$(SRAM_MASTERS)))
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds \
  $(addsuffix .gds,$(SRAM_MASTERS)))
# 1: Metal1 fill bars may go into the core's filler cells (flow/gds.py, fill step)
M1_FILL_IN_FILLERS ?= 0
DIE_SIDE = $$(awk '/^DIEAREA/ {print $$7 / 1000}' $(1)/6_final.def)

gds: $(GDS_DIR)/$(GDS_NAME).gds $(GDS_DIR)/$(GDS_NAME).png

# $(call gds_stream,LAYOUT_FOLDER,GDS_FOLDER): merge the routed DEF of LAYOUT_FOLDER with the cells'
# layout, add the seal ring and fill, and write GDS_FOLDER/$(GDS_NAME).gds
define gds_stream
	@mkdir -p $(2)/steps
	@start=$$(date +%s); \
	klayout -zz -r flow/gds.py -rd step=merge -rd def_file=$(1)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd output=$(2)/steps/merged.gds > $(2)/steps/merge.log 2>&1 || { tail -5 $(2)/steps/merge.log; exit 1; }; \
	$(KIT_LAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(call DIE_SIDE,$(1)) -rd height=$(call DIE_SIDE,$(1)) \
	  -rd input=$(2)/steps/merged.gds -rd output=$(2)/steps/sealed.gds > $(2)/steps/sealring.log 2>&1 \
	  || { tail -5 $(2)/steps/sealring.log; exit 1; }; \
	klayout -zz -r flow/gds.py -rd step=fill -rd gds_file=$(2)/steps/sealed.gds -rd m1_in_fillers=$(M1_FILL_IN_FILLERS) \
	  -rd output=$(2)/steps/tiles.gds > $(2)/steps/tiles.log 2>&1 || { tail -5 $(2)/steps/tiles.log; exit 1; }; \
	$(KIT_LAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(2)/steps/filled.gds -rd no_activ \
	  $(2)/steps/tiles.gds > $(2)/steps/filler.log 2>&1 || { tail -5 $(2)/steps/filler.log; exit 1; }; \
	test -s $(2)/steps/filled.gds && mv $(2)/steps/filled.gds $(2)/$(GDS_NAME).gds; \
	grep -h "^GDS:" $(2)/steps/*.log; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee -a $(1)/logs/run_times.txt
endef

$(GDS_DIR)/$(GDS_NAME).gds: $(PNR_DIR)/6_final.odb flow/gds.py
	$(call gds_stream,$(PNR_DIR),$(GDS_DIR))
	@test -s $@

$(GDS_DIR)/$(GDS_NAME).png: $(GDS_DIR)/$(GDS_NAME).gds flow/gds.py
	klayout -zz -r flow/gds.py -rd step=picture -rd gds_file=$< -rd layer_file=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd output=$@ > $(GDS_STEPS)/picture.log 2>&1 || { tail -5 $(GDS_STEPS)/picture.log; exit 1; }


# Global densities of the GDS by the kit's deck
gds-density: $(GDS_DIR)/$(GDS_NAME).gds
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$< --topcell=$(GDS_NAME) \
	  --density_only --density_thr=$(THREADS) --run_dir=$(GDS_DIR)/density > $(GDS_DIR)/density.log 2>&1
	tail -5 $(GDS_DIR)/density.log

# The kit's extra rules, which sign-off leaves out on this die, with the main deck's grid, angle,
# pin and forbidden-layer tables, on 150 um tiles cut from the GDS (scripts/drc_tiles.py): the
# tiles where each supply pad meets the core ring, the die's and the core ring's corners, and nine
# points of the core. DRC_EXTRA_TILES=all runs every tile of the chip (about 330; hours).
DRC_EXTRA_DIR = $(GDS_DIR)/drc_extra
DRC_EXTRA_TILES ?= sample
DRC_EXTRA_JOBS ?= 6
DRC_TILES = python3 scripts/drc_tiles.py --gds $(GDS_DIR)/$(GDS_NAME).gds --top $(GDS_NAME) --tile 150 --margin 20 \
  --jobs $(DRC_EXTRA_JOBS) --extra-only
.PHONY: drc-extra drc-extra-bad
drc-extra:
	@status=0; $(DRC_TILES) --out $(DRC_EXTRA_DIR) $(if $(filter sample,$(DRC_EXTRA_TILES)),--sample) \
	  > $(DRC_EXTRA_DIR).log 2>&1 || status=1; \
	grep -v " s, [0-9]* markers, " $(DRC_EXTRA_DIR).log; exit $$status

# The same check on a copy with a Metal1 filler bar 0.6 um wide and a TopMetal2 square 40 um wide
# drawn beside the die's middle, on that tile alone: it must fail on both
drc-extra-bad:
	! $(DRC_TILES) --out $(DRC_EXTRA_DIR)_bad --add-faults --only 1400,1400,1401,1401 > $(DRC_EXTRA_DIR)_bad.log 2>&1
	grep -q "^DRC tiles: M1Fil.a1: " $(DRC_EXTRA_DIR)_bad.log
	grep -q "^DRC tiles: Slt.c.TM2: " $(DRC_EXTRA_DIR)_bad.log
	@echo "drc-extra-bad: the check failed on the narrow filler bar and the wide TopMetal2 square, as it must"

# Utilization of the final layout: cells and macros over the core area
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
UTILIZATION_DEF ?= $(PNR_DIR)/6_final.def
utilization: $(UTILIZATION_DEF) scripts/utilization.py
	python3 scripts/utilization.py --def $(UTILIZATION_DEF) --lef $(PLATFORM_LEF)/sg13g2_tech.lef \
	  $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
	  $(addprefix $(PLATFORM_LEF)/,$(addsuffix .lef,RM_IHPSG13_1P_1024x64_c2_bm_bist \
	  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist))

# Core clock insertion delay and skew against the specification's limits
CLOCK_DB ?= $(PNR_DIR)/4_cts.odb
CLOCK_WIRES ?= placement
clock-report: $(CLOCK_DB) scripts/clock_report.tcl
	CLOCK_DB=$(CLOCK_DB) CLOCK_WIRES=$(CLOCK_WIRES) $(PNR) scripts/clock_report.tcl 2>&1 \
	  | grep -v '^\[INFO\|^read ' | tee $(PNR_DIR)/logs/clock_report.log

# The same report must fail on the placed design, which has no tree yet.
clock-report-bad: $(PNR_DIR)/3_place.odb scripts/clock_report.tcl
	@mkdir -p $(PNR_DIR)/bad
	! CLOCK_DB=$(PNR_DIR)/3_place.odb $(PNR) scripts/clock_report.tcl > $(PNR_DIR)/bad/clock_report.log 2>&1
	grep -q "Clock report: FAIL" $(PNR_DIR)/bad/clock_report.log
	@echo "clock-report-bad: the report failed on the design without a tree, as it must"

# Picture from the DEF, drawn by the open tool's GUI without a display
$(PNR_DIR)/place.png: $(PNR_DIR)/3_place.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR_DIR)/3_place.def IMAGE_FILE=$@ \
	  timeout 300 openroad -gui -no_splash scripts/layout_picture.tcl > $(PNR_DIR)/logs/place_picture.log 2>&1

# Floorplan and scan targets, on the placed design and the flow's settings
FLOORPLAN_RTL := rtl/wabash_corr.sv
check-floorplan: $(PNR_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(PNR_DIR)/3_place.def \
	  --rtl $(FLOORPLAN_RTL) $(if $(CORE_OUTLINE),--core-outline $(CORE_OUTLINE))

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

include ci.mk eco.mk derivative.mk
include tools/dft.mk
include power.mk
