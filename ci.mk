# Checks of every landing, run by `make ci` from a clean checkout

CI_DIR := build/ci
SIGNOFF_CONFIG := signoff/wabash_corr.toml

CI_CHECKS := ci-model ci-function ci-sram-inputs ci-eco-function ci-flow ci-constraints-bad ci-equivalence ci-early ci-floorplan \
  ci-ports ci-derivative-function ci-derivative-flow ci-derivative-equivalence ci-derivative-early \
  ci-derivative-floorplan
.PHONY: ci $(CI_CHECKS)

# The checks are independent but for the order below, so make -j runs them side by side
ci: tools-check $(CI_CHECKS)
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"

# Reference model self-test, and the committed cases equal to what the generator writes now
ci-model:
	python3 model/test_model.py
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# Sign-off of the sources: lock, design.json, every bench run, coverage (from the RTL freeze on),
# mutants
ci-function: ci-model
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# The SRAM wrappers' assertion must fail on a context port whose memory inputs clear asynchronously
.PHONY: ci-sram-inputs
ci-sram-inputs:
	$(MAKE) sram-inputs-bad TB_DIR=$(CI_DIR)/tb

# The same function checks on the patched copy of the late change
# The copies of the sources are written once the cases are, and each only once
.PHONY: ci-eco-src ci-derivative-src
ci-eco-src: ci-model
	$(MAKE) eco-src

ci-derivative-src: ci-model
	$(MAKE) derivative-src

ci-eco-function: ci-eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(CI_DIR)/eco-function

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
	$(MAKE) equivalence-bad EQ_NETLIST=$(PNR_DIR)/3_place.v

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out $(CI_DIR)/early

ci-floorplan: ci-flow
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

ci-ports: port-drive port-drive-bad

# The eight-lane grade: function checks on its sources, and its flow through placement with the same
# checks as the released chip's
ci-derivative-function: ci-derivative-src
	signoff run $(DERIVATIVE_SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_DIR)/$(DERIVATIVE)-function

ci-derivative-flow: ci-derivative-src
	$(MAKE) derivative-place
	scripts/check_stage_log.sh $(DERIVATIVE_PNR_DIR)/logs/3_place.log

ci-derivative-equivalence: ci-derivative-flow
	$(MAKE) derivative-equivalence-place

ci-derivative-early: ci-derivative-flow
	$(MAKE) derivative-early

ci-derivative-floorplan: ci-derivative-flow
	$(MAKE) derivative-floorplan-check

# Whole sign-off, outside CI: the flow from the RTL to GDS, the sign-off command on every check,
# mode and corner, and the project's own scripts, for the frozen chip, its ECO and the eight-lane
# grade. Every step runs, and the target fails if any did.
SIGNOFF_OUT := build/signoff/wabash_corr
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=
STRAP_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
  sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

.PHONY: signoff
signoff: gds eco-gds derivative-gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) scan-shift DFT_NETLIST=$(PNR_DIR)/6_final.v || status=1; \
	$(MAKE) xprop || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(PNR_DIR)/6_final.odb CLOCK_WIRES=extracted || status=1; \
	$(MAKE) port-nets || status=1; \
	$(MAKE) port-drive || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) utilization || status=1; \
	$(MAKE) strap-current || status=1; \
	$(MAKE) reset-sweep || status=1; \
	$(MAKE) drc-extra || status=1; \
	echo "signoff: frozen chip done, status $$status"; \
	$(MAKE) $(ECO_KEEP) eco-removed || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	echo "signoff: own scripts and sign-off of the frozen chip and the ECO done, status $$status"; \
	$(MAKE) derivative-signoff || status=1; \
	echo "signoff: the frozen chip, the ECO and the eight-lane grade done, status $$status"; \
	exit $$status

# Strap current and utilization must fail on bad inputs: currents twenty times those of the IR
# run, and a routed DEF with one cell of a master that no LEF defines
.PHONY: strap-current strap-current-bad utilization-bad
strap-current:
	python3 scripts/strap_current.py --def $(PNR_DIR)/6_final.def --lef $(STRAP_LEFS) \
	  --current $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv

strap-current-bad:
	@mkdir -p $(PNR_DIR)/bad
	awk -F, -v OFS=, 'NR == 1 {print; next} {$$7 = $$7 * 20; print}' $(SIGNOFF_OUT)/ir/VDD.current.csv \
	  > $(PNR_DIR)/bad/VDD.current.csv
	! python3 scripts/strap_current.py --def $(PNR_DIR)/6_final.def --lef $(STRAP_LEFS) \
	  --current $(PNR_DIR)/bad/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv > $(PNR_DIR)/bad/strap_current.log 2>&1
	grep -q "^strap current: FAIL worst J/Jmax" $(PNR_DIR)/bad/strap_current.log
	@echo "strap-current-bad: the check failed on twenty times the current, as it must"

utilization-bad: $(PNR_DIR)/6_final.def scripts/utilization.py
	@mkdir -p $(PNR_DIR)/bad
	sed '0,/ sg13g2_buf_1 / s// no_such_master /' $(PNR_DIR)/6_final.def > $(PNR_DIR)/bad/6_final_unknown.def
	! $(MAKE) --no-print-directory utilization UTILIZATION_DEF=$(PNR_DIR)/bad/6_final_unknown.def \
	  > $(PNR_DIR)/bad/utilization.log 2>&1
	grep -q "Utilization: FAIL, no LEF size for no_such_master" $(PNR_DIR)/bad/utilization.log
	@echo "utilization-bad: the script failed on an unknown master, as it must"

# Board drive of every port at every corner, against the tables of the board's driver cells and of
# the pads. The port nets' capacitance comes from signoff/port_nets.csv, so the check runs without a
# layout. It stands in for sign-off's capacitance item on spi_io (signoff/pending).
KIT_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PORT_NETS := signoff/port_nets.csv
PORT_DRIVE_DIR := build/drive
STDCELL_LIB = $(KIT_LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib
PAD_LIB = $(KIT_LIB_DIR)/sg13g2_io/lib/sg13g2_io_$(1).lib
PORT_CORNERS := \
  slow_1p08V_125C=$(call STDCELL_LIB,slow_1p08V_125C),$(call PAD_LIB,slow_1p08V_3p0V_125C) \
  typ_1p20V_25C=$(call STDCELL_LIB,typ_1p20V_25C),$(call PAD_LIB,typ_1p2V_3p3V_25C) \
  fast_1p32V_m40C=$(call STDCELL_LIB,fast_1p32V_m40C),$(call PAD_LIB,fast_1p32V_3p6V_m40C)
PORT_DRIVE := python3 scripts/port_drive.py --nets $(PORT_NETS) --corner $(PORT_CORNERS)
.PHONY: port-nets port-drive port-drive-bad
port-drive: scripts/port_drive.py $(FUNC_SDC) $(SHIFT_SDC) $(PORT_NETS) $(SIGNOFF_CONFIG)
	$(PORT_DRIVE) --sdc $(FUNC_SDC) $(SHIFT_SDC) --config $(SIGNOFF_CONFIG) --pending signoff/pending

# The same check must fail on clk driven by the weakest buffer
port-drive-bad: scripts/port_drive.py $(FUNC_SDC) $(PORT_NETS)
	@mkdir -p $(PORT_DRIVE_DIR)
	{ cat $(FUNC_SDC); echo 'set_driving_cell -lib_cell sg13g2_buf_1 -pin X [get_ports clk]'; } \
	  > $(PORT_DRIVE_DIR)/weak_clock.sdc
	! $(PORT_DRIVE) --sdc $(PORT_DRIVE_DIR)/weak_clock.sdc > $(PORT_DRIVE_DIR)/weak_clock.log 2>&1
	grep "^slow_1p08V_125C *clk *clock *in *sg13g2_buf_1 .*FAIL, load outside the driver's tables" \
	  $(PORT_DRIVE_DIR)/weak_clock.log
	@echo "port-drive-bad: the check failed on clk driven by sg13g2_buf_1, as it must"

# Port-net capacitance of the routed chip: the router's extraction of the port nets, scaled to each
# corner as sign-off's SPEFs are. make signoff writes it afresh once sign-off has extracted.
PORT_NETS_DB ?= $(PNR_DIR)/6_final.odb
PORT_NETS_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
port-nets: scripts/port_nets.tcl scripts/port_nets.py
	mkdir -p $(PORT_DRIVE_DIR)
	PORT_NETS_DB=$(PORT_NETS_DB) PORT_NETS_SPEF=$(PORT_DRIVE_DIR)/port_nets.spef $(PNR) scripts/port_nets.tcl \
	  > $(PORT_DRIVE_DIR)/port_nets.log 2>&1 || { tail -5 $(PORT_DRIVE_DIR)/port_nets.log; exit 1; }
	python3 scripts/port_nets.py --spef $(PORT_DRIVE_DIR)/port_nets.spef --out $(PORT_NETS) \
	  --corner $(addprefix $(PORT_NETS_PARASITICS)/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)

# Pad list and bond diagram of the package, from the bond pads in the GDS and the port nets of its
# routed DEF
.PHONY: pad-list pad-list-bad
pad-list: $(PNR_DIR)/6_final.def $(GDS_DIR)/$(GDS_NAME).gds scripts/pad_list.py
	python3 scripts/pad_list.py --def $(PNR_DIR)/6_final.def --gds $(GDS_DIR)/$(GDS_NAME).gds --out doc/pad_list.rst

# The comparison of two pad lists must fail on one with two signals swapped
pad-list-bad: scripts/pad_list.py
	@mkdir -p build/pad_list
	sed -e 's/``fe_i\[1\]``/``swapped``/; s/``fe_i\[0\]``/``fe_i[1]``/; s/``swapped``/``fe_i[0]``/' doc/pad_list.rst \
	  > build/pad_list/swapped.rst
	! python3 scripts/pad_list.py --def $(PNR_DIR)/6_final.def --gds $(GDS_DIR)/$(GDS_NAME).gds \
	  --out build/pad_list/released.rst --compare build/pad_list/swapped.rst > build/pad_list/bad.log 2>&1
	grep -q "lead, signal, side and pad cell equal at 46 of 48 leads" build/pad_list/bad.log
	@echo "pad-list-bad: the comparison failed on two swapped signals, as it must"

# Hand-off views of the routed chip: abstract LEF, netlist, SDC, and a SPEF and a timing model for
# each corner. The SPEFs are sign-off's own extraction of the same layout, so sign-off runs first.
VIEWS_DIR := build/views
VIEWS_SPEF_DIR := $(SIGNOFF_OUT)/parasitics
.PHONY: views
views: $(PNR_DIR)/6_final.odb flow/views.tcl $(FUNC_SDC)
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/wabash_corr.spef
	for corner in slow typ fast; do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR) VIEW_CORNER=$$corner $(PNR) flow/views.tcl \
	    > $(VIEWS_DIR)/$$corner.log 2>&1 || { tail -5 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(SHIFT_SDC) $(VIEWS_DIR)/$(or $(DESIGN_NAME),wabash_corr)_shift.sdc
	ls -l $(VIEWS_DIR)

# Hand-off views held against the routed layout
.PHONY: check-views check-views-bad
VIEWS_PAD_LIBS := fast=$(call PAD_LIB,fast_1p32V_3p6V_m40C) typ=$(call PAD_LIB,typ_1p2V_3p3V_25C) \
  slow=$(call PAD_LIB,slow_1p08V_3p0V_125C)
check-views: views
	python3 scripts/check_views.py --def $(PNR_DIR)/6_final.def --kit-lef $(PLATFORM_LEF) \
	  --views $(VIEWS_DIR) --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --pad-liberty $(VIEWS_PAD_LIBS) \
	  --design $(or $(DESIGN_NAME),wabash_corr)

# The same check must fail on views with the pin irq taken out of the LEF, the fast and slow
# models swapped, the typical model's IOVDD at the core's voltage and the fast and slow SPEFs
# swapped, and the views must not be written without sign-off's SPEFs
VIEWS_BAD := build/views_work/bad
check-views-bad: views
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	cp -s $(abspath $(VIEWS_DIR))/* $(VIEWS_BAD)/
	rm $(VIEWS_BAD)/wabash_corr.lef $(VIEWS_BAD)/wabash_corr_fast.lib $(VIEWS_BAD)/wabash_corr_slow.lib \
	  $(VIEWS_BAD)/wabash_corr_typ.lib $(VIEWS_BAD)/wabash_corr_shift.sdc
	cp $(FUNC_SDC) $(VIEWS_BAD)/wabash_corr_shift.sdc
	sed -E 's/^( *voltage_map *\( *"?IOVDD"? *, *)[-0-9.eE+]+/\11.2/' $(VIEWS_DIR)/wabash_corr_typ.lib \
	  > $(VIEWS_BAD)/wabash_corr_typ.lib
	sed '/^  PIN irq$$/,/^  END irq$$/d' $(VIEWS_DIR)/wabash_corr.lef > $(VIEWS_BAD)/wabash_corr.lef
	cp $(VIEWS_DIR)/wabash_corr_fast.lib $(VIEWS_BAD)/wabash_corr_slow.lib
	cp $(VIEWS_DIR)/wabash_corr_slow.lib $(VIEWS_BAD)/wabash_corr_fast.lib
	ln -sf $(abspath $(VIEWS_DIR))/wabash_corr_fast.spef $(VIEWS_BAD)/wabash_corr_slow.spef
	ln -sf $(abspath $(VIEWS_DIR))/wabash_corr_slow.spef $(VIEWS_BAD)/wabash_corr_fast.spef
	! python3 scripts/check_views.py --def $(PNR_DIR)/6_final.def --kit-lef $(PLATFORM_LEF) \
	  --views $(VIEWS_BAD) --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --pad-liberty $(VIEWS_PAD_LIBS) \
	  > $(VIEWS_BAD)/check.log 2>&1
	grep -q "^FAIL Liberty typ supplies at the typ pad library's voltages: .*differ: IOVDD 1.2 V, pad library 3.3 V" \
	  $(VIEWS_BAD)/check.log
	grep -q "^FAIL LEF pins: 29 in the LEF, 30 in the DEF; missing 1: irq$$" $(VIEWS_BAD)/check.log
	grep -q "^FAIL delays, slews and minimum periods ordered fast < typ < slow: 0 of" $(VIEWS_BAD)/check.log
	grep -q "^FAIL SPEF total capacitance ordered fast < typ < slow:" $(VIEWS_BAD)/check.log
	grep -q "^FAIL SPEF capacitance of every net ordered fast <= typ <= slow:" $(VIEWS_BAD)/check.log
	grep -q "^FAIL hand-off SDC $(VIEWS_BAD)/wabash_corr_shift.sdc equals $(SHIFT_SDC)$$" $(VIEWS_BAD)/check.log
	mkdir -p $(VIEWS_BAD)/no_spef
	! $(MAKE) --no-print-directory -o $(PNR_DIR)/6_final.odb views VIEWS_DIR=$(VIEWS_BAD)/no_spef \
	  VIEWS_SPEF_DIR=$(VIEWS_BAD)/no_spef > $(VIEWS_BAD)/no_spef.log 2>&1
	grep -q "views: no slow SPEF $(VIEWS_BAD)/no_spef/slow_1p08V_125C.spef" $(VIEWS_BAD)/no_spef.log
	@echo "check-views-bad: the check failed on the missing pin, the swapped models, the core voltage on IOVDD," \
	  "the swapped SPEFs and the functional SDC in place of the shift SDC," \
	  "and the views stopped without sign-off's SPEFs, as they must"
