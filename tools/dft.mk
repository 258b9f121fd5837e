# Scan shift of a gate-level netlist and the four-state run of the RTL top, both in poppy.
# Included by the Makefile. DFT_NETLIST names the netlist (the routed one works as well), and
# DFT_SCAN_LOG the placement log whose chain lengths it is held to.

DFT_DIR ?= build/dft
DFT_NETLIST ?= build/pnr/3_place.v
DFT_SCAN_LOG ?= build/pnr/logs/3_place.log
DFT_THREADS ?= 3
DFT_TOP ?= wabash_corr
DFT_TB ?= tb
DFT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Models that give the cells' pins to the chain trace, and the full set for simulation
DFT_CELL_MODELS := \
  $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(DFT_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
DFT_MODELS := $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(DFT_CELL_MODELS) \
  $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

DFT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Gate level without the models' specify blocks: every cell is a zero-delay gate.
DFT_SIM := poppy sim --threads $(DFT_THREADS)
DFT_GATE_SIM := $(DFT_SIM) -nospecify

# $(call dft_scan_run,NETLIST,FOLDER): trace the chains, simulate, and leave run.log and the
# simulator's exit status in FOLDER for the caller to judge
define dft_scan_run
	@test -f $(1) || { echo "scan shift: FAIL: no netlist $(1)"; exit 1; }
	@test -f $(DFT_SCAN_LOG) || { echo "scan shift: FAIL: no placement log $(DFT_SCAN_LOG)"; exit 1; }
	@mkdir -p $(2)
	@python3 -B tb/scan_chains.py --netlist $(1) --top $(DFT_TOP) --log $(DFT_SCAN_LOG) --models $(DFT_CELL_MODELS) \
	  --out $(2) > $(2)/trace.log 2>&1; status=$$?; cat $(2)/trace.log; exit $$status
	@printf '%s\n' -DFUNCTIONAL -I$(2) $(DFT_MODELS) $(1) $(DFT_TB)/scan_shift_tb.sv > $(2)/files.f
	@rm -f $(2)/run.log $(2)/status
	@start=$$(date +%s); \
	$(DFT_GATE_SIM) -f $(2)/files.f --top scan_shift_tb > $(2)/run.log 2>&1; \
	echo $$? > $(2)/status; \
	grep -E '^(chain|SCAN SHIFT|ERROR)' $(2)/run.log; \
	grep -m 5 '^MISMATCH' $(2)/run.log; \
	echo "simulation: $$(( $$(date +%s) - start )) s, exit status $$(cat $(2)/status)"
endef

.PHONY: scan-shift scan-shift-bad xprop xprop-bad

DFT_SHIFT_DIR = $(DFT_DIR)/shift/$(basename $(notdir $(DFT_NETLIST)))

scan-shift: tb/scan_chains.py $(DFT_TB)/scan_shift_tb.sv
	$(call dft_scan_run,$(DFT_NETLIST),$(DFT_SHIFT_DIR))
	@[ "$$(cat $(DFT_SHIFT_DIR)/status)" = 0 ] && grep -qx 'SCAN SHIFT PASS' $(DFT_SHIFT_DIR)/run.log \
	  || { echo "scan-shift: FAIL on $(DFT_NETLIST), log $(DFT_SHIFT_DIR)/run.log"; exit 1; }
	@echo "scan-shift: PASS on $(DFT_NETLIST)"

# Broken copies of the netlist. Each must fail in simulation, on the chain and check its fault hits:
# two swapped scan inputs shorten chain 2 by three flops, a rising-edge flop ahead of the
# falling-edge ones loses its capture in chain 1, and flops held in shift miss their tie values.
DFT_FAULTS := swapped-scan-data falling-edge-behind no-capture
DFT_FAULT_swapped-scan-data := ^chain 2: mismatches load [1-9]
DFT_FAULT_falling-edge-behind := ^chain 1: mismatches load [0-9]+, capture [1-9]
DFT_FAULT_no-capture := ^chain [0-3]: mismatches load 0, capture [1-9]

.NOTPARALLEL: scan-shift-bad
scan-shift-bad: $(addprefix scan-shift-bad-,$(DFT_FAULTS))
	@echo "scan-shift-bad: PASS, the simulation failed on each broken netlist ($(DFT_FAULTS))"

scan-shift-bad-%: tb/scan_chains.py tb/scan_break.py tb/scan_shift_tb.sv
	@test -n '$(DFT_FAULT_$*)' || { echo "scan-shift-bad: FAIL: no fault named $*"; exit 1; }
	@test -f $(DFT_NETLIST) || { echo "scan-shift-bad: FAIL: no netlist $(DFT_NETLIST)"; exit 1; }
	@mkdir -p $(DFT_DIR)/bad/$*
	@python3 -B tb/scan_break.py --netlist $(DFT_NETLIST) --models $(DFT_CELL_MODELS) --fault $* \
	  --output $(DFT_DIR)/bad/$*/netlist.v
	$(call dft_scan_run,$(DFT_DIR)/bad/$*/netlist.v,$(DFT_DIR)/bad/$*)
	@[ "$$(cat $(DFT_DIR)/bad/$*/status)" != 0 ] && grep -q 'SCAN SHIFT FAIL' $(DFT_DIR)/bad/$*/run.log \
	  && grep -qE '$(DFT_FAULT_$*)' $(DFT_DIR)/bad/$*/run.log \
	  || { echo "scan-shift-bad: FAIL: the simulation did not fail as it must on $*"; exit 1; }
	@echo "scan-shift-bad: the simulation failed on $*, as it must"

# $(call dft_xprop_run,SPI_SLAVE_SOURCE,FOLDER)
define dft_xprop_run
	@mkdir -p $(2)
	@printf '%s\n' -DFUNCTIONAL $(DFT_MODELS) $(patsubst rtl/spi_slave.sv,$(1),$(DFT_RTL)) $(DFT_TB)/xprop_tb.sv \
	  > $(2)/files.f
	@rm -f $(2)/run.log $(2)/status
	@start=$$(date +%s); \
	$(DFT_SIM) -f $(2)/files.f --top xprop_tb > $(2)/run.log 2>&1; \
	echo $$? > $(2)/status; \
	grep -m 3 '^UNKNOWN' $(2)/run.log; \
	grep -E '^(xprop|XPROP|ERROR)' $(2)/run.log; \
	echo "simulation: $$(( $$(date +%s) - start )) s, exit status $$(cat $(2)/status)"
endef

xprop: design.json $(DFT_TB)/xprop_tb.sv
	$(call dft_xprop_run,rtl/spi_slave.sv,$(DFT_DIR)/xprop)
	@[ "$$(cat $(DFT_DIR)/xprop/status)" = 0 ] && grep -qx 'XPROP PASS' $(DFT_DIR)/xprop/run.log \
	  || { echo "xprop: FAIL, log $(DFT_DIR)/xprop/run.log"; exit 1; }
	@echo "xprop: PASS"

# The same run on a copy of the RTL whose SPI output enables lose their reset must see spi_io
# unknown while spi_cs_n is high.
xprop-bad: design.json tb/xprop_tb.sv
	@mkdir -p $(DFT_DIR)/xprop_bad
	sed -e '/always_ff @(posedge spi_clk_n or negedge transaction_rst_n)/{s/ or negedge transaction_rst_n//;n;s/if (!transaction_rst_n)/if (1'"'"'b0)/}' \
	  rtl/spi_slave.sv > $(DFT_DIR)/xprop_bad/spi_slave.sv
	@! cmp -s rtl/spi_slave.sv $(DFT_DIR)/xprop_bad/spi_slave.sv \
	  || { echo "xprop-bad: FAIL: the reset of spi_io_oe was not found in rtl/spi_slave.sv"; exit 1; }
	$(call dft_xprop_run,$(DFT_DIR)/xprop_bad/spi_slave.sv,$(DFT_DIR)/xprop_bad)
	@[ "$$(cat $(DFT_DIR)/xprop_bad/status)" != 0 ] && grep -q 'XPROP FAIL' $(DFT_DIR)/xprop_bad/run.log \
	  && grep -q '^UNKNOWN .*spi_io not floating' $(DFT_DIR)/xprop_bad/run.log \
	  || { echo "xprop-bad: FAIL: the run did not fail as it must"; exit 1; }
	@echo "xprop-bad: the run failed on the RTL without the spi_io_oe reset, as it must"
