# Checks of every landing, run by `make ci` from a clean checkout

CI_DIR := build/ci
SIGNOFF_CONFIG := signoff/wabash_corr.toml

.PHONY: ci ci-model ci-function ci-flow ci-constraints-bad ci-equivalence ci-early ci-floorplan

ci: tools-check ci-model ci-function ci-flow ci-constraints-bad ci-equivalence ci-early ci-floorplan
	@echo "ci: 7 passed, 0 failed"

# Reference model self-test, and the committed cases equal to what the generator writes now
ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# Sign-off of the sources: lock, design.json, every bench run, coverage (from the RTL freeze on),
# mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# Synthesis through global placement and legalization. The place stage stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: place
	scripts/check_stage_log.sh $(PNR_DIR)/logs/3_place.log
	mkdir -p $(CI_DIR)/constraints
	SDC_FILE=constraints/shift.sdc $(PNR) flow/constraints.tcl > $(CI_DIR)/constraints/shift.log 2>&1
	scripts/check_stage_log.sh $(CI_DIR)/constraints/shift.log

# The log check must fail on a constraint that names a port the design lacks
ci-constraints-bad: ci-flow
	{ cat constraints/func.sdc; echo 'set_false_path -hold -from [get_ports no_such_port]'; } > $(CI_DIR)/constraints/bad.sdc
	SDC_FILE=$(CI_DIR)/constraints/bad.sdc $(PNR) flow/constraints.tcl > $(CI_DIR)/constraints/bad.log 2>&1
	! scripts/check_stage_log.sh $(CI_DIR)/constraints/bad.log
	@echo "ci-constraints-bad: the check failed on the bad constraint, as it must"

ci-equivalence: ci-flow
	$(MAKE) equivalence-place

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out $(CI_DIR)/early

ci-floorplan: ci-flow
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

# Whole sign-off, outside CI: the flow from the RTL to GDS, the sign-off command on every check,
# mode and corner, and the project's own scripts. Every step runs, and the target fails if any did.
SIGNOFF_OUT := build/signoff/wabash_corr
STRAP_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
  sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

.PHONY: signoff
signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) scan-shift DFT_NETLIST=$(PNR_DIR)/6_final.v || status=1; \
	$(MAKE) xprop || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) utilization || status=1; \
	python3 scripts/strap_current.py --def $(PNR_DIR)/6_final.def --lef $(STRAP_LEFS) \
	  --current $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv || status=1; \
	echo "signoff: own scripts and sign-off done, status $$status"; \
	exit $$status

# Pad list and bond diagram of the package, from the routed DEF
.PHONY: pad-list
pad-list: $(PNR_DIR)/6_final.def scripts/pad_list.py
	python3 scripts/pad_list.py --def $(PNR_DIR)/6_final.def --out doc/pad_list.rst

# Hand-off views of the routed chip: abstract LEF, netlist, SPEF, SDC and a timing model for
# each corner, the slow session first because it writes the SPEF that the others read
VIEWS_DIR := build/views
.PHONY: views
views: $(PNR_DIR)/6_final.odb flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	for corner in slow typ fast; do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	ls -l $(VIEWS_DIR)
