# Power breakdown of the eight-lane grade on the locked bench's workload, included by the Makefile

POWER_DESIGN ?= build/wabash_corr48/src/design.json
POWER_DEF ?= build/wabash_corr48/pnr/6_final.def
# Sign-off's extraction of a routed database; without one the wires are estimated from placement
POWER_SPEF ?=
POWER_SDC ?= constraints/func.sdc
POWER_SIGNOFF_REPORT ?= build/signoff/wabash_corr48/report.json
POWER_DIR ?= build/power_breakdown
POWER_ACTIVITY_DIR ?= $(POWER_DIR)/activity

# OpenROAD's timer stands in for the layout tool's here, because the layout tool's figure was 26%
# under sign-off's on the release's routed grade with the same DEF, parasitics and activity, all of
# it in the flops' internal power. OpenROAD can't read the layout tool's .odb, so it takes the DEF.
POWER_TIMER = openroad -exit -no_init -no_splash -threads $(THREADS)

# $(call power_timer,DEF,ACTIVITY,OUT): the timer on DEF with ACTIVITY, figures in OUT
power_timer = POWER_DEF=$(1) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$(2) \
  POWER_DIR=$(3) $(POWER_TIMER) scripts/power_breakdown.tcl > $(3)/timer.log 2>&1

.PHONY: power-activity power-breakdown power-breakdown-bad

# The bench's workload run with counters, made again only when the sources' content changes
power-activity: scripts/power_breakdown.py
	python3 scripts/power_breakdown.py activity --design $(POWER_DESIGN) --out $(POWER_ACTIVITY_DIR) \
	  --threads $(THREADS)

# The timer on the DEF with that activity, then the report, instances.tsv and banks.tsv
power-breakdown: power-activity scripts/power_breakdown.tcl
	@mkdir -p $(POWER_DIR)
	@start=$$(date +%s); \
	$(call power_timer,$(POWER_DEF),$(POWER_ACTIVITY_DIR)/activity.tsv,$(POWER_DIR)) \
	  || { grep -h "FAIL" $(POWER_DIR)/timer.log || tail -20 $(POWER_DIR)/timer.log; exit 1; }; \
	grep "^Power breakdown:" $(POWER_DIR)/timer.log; \
	echo "Power breakdown: timer run $$(( $$(date +%s) - start )) s"
	python3 scripts/power_breakdown.py report --dir $(POWER_DIR) --database $(POWER_DEF) \
	  --parasitics "$(if $(POWER_SPEF),$(POWER_SPEF),estimated from placement)" \
	  --signoff-report $(POWER_SIGNOFF_REPORT)

# The breakdown must fail on an activity with one register taken out, and on a layout database
POWER_BAD_DIR = $(POWER_DIR)/bad
power-breakdown-bad: power-activity scripts/power_breakdown.tcl
	@mkdir -p $(POWER_BAD_DIR)/database
	awk -F '\t' '$$1 == "bank" && dropped == "" {dropped = $$2; next} \
	  $$1 == "bit" && $$2 == dropped {next} {print}' $(POWER_ACTIVITY_DIR)/activity.tsv > $(POWER_BAD_DIR)/activity.tsv
	! cmp -s $(POWER_ACTIVITY_DIR)/activity.tsv $(POWER_BAD_DIR)/activity.tsv
	! $(call power_timer,$(POWER_DEF),$(POWER_BAD_DIR)/activity.tsv,$(POWER_BAD_DIR))
	grep "^Power breakdown: FAIL, flops of the netlist without activity: 1, first " $(POWER_BAD_DIR)/timer.log
	! $(call power_timer,$(basename $(POWER_DEF)).odb,$(POWER_ACTIVITY_DIR)/activity.tsv,$(POWER_BAD_DIR)/database)
	grep "^Power breakdown: FAIL, .* is a layout database" $(POWER_BAD_DIR)/database/timer.log
	@echo "power-breakdown-bad: the breakdown failed on the activity without one register and on the .odb, as it must"
