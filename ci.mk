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

# Sign-off of the sources: lock, design.json, every bench run, mutants
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_DIR)/function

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
	$(MAKE) eqcheck-place

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out $(CI_DIR)/early

ci-floorplan: ci-flow
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
