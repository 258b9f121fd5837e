# Testbench builds and runs, included by the Makefile. Verilator runs the bench as sign-off does;
# Poppy runs the same runs in four states. Runs and files come from design.json.

TB_DIR ?= build/tb
TB_THREADS ?= 3
TB_PERIOD := 9.433
TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

TB_MODELS := \
  $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(TB_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

TB_DESIGN = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
TB_RTL := $(shell $(TB_DESIGN) '" ".join(d["files"])')
TB_BENCH := $(shell $(TB_DESIGN) '" ".join(d["bench"]["files"])')
TB_TOP := $(shell $(TB_DESIGN) 'd["bench"]["top"]')
# one word per run: the plusargs joined by commas, as sign-off names the runs
TB_RUNS := $(shell $(TB_DESIGN) '" ".join(run.strip("+").replace(" +", ",") for run in d["bench"]["plusargs"])')
TB_BINARY := $(TB_DIR)/obj/$(TB_TOP)

# The kit's input pad model has an inout pad on a top input, which Verilator reports as ASSIGNIN.
TB_VERILATOR_FLAGS := --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-ASSIGNIN -Wno-ZERODLY -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD

.PHONY: tb-model tb-cases tb-build tb-run tb-poppy tb-signoff

tb-model:
	python3 model/test_model.py

tb-cases: tb-model
	python3 model/make_cases.py

$(TB_BINARY): $(TB_RTL) $(TB_BENCH)
	mkdir -p $(TB_DIR)
	verilator $(TB_VERILATOR_FLAGS) --top-module $(TB_TOP) -Mdir $(TB_DIR)/obj -o $(TB_TOP) \
	  -j $(TB_THREADS) $(TB_MODELS) $(TB_RTL) $(TB_BENCH) > $(TB_DIR)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(TB_DIR)/build.log; exit 1; }

tb-build: $(TB_BINARY)

# Every run, with its wall time; the exit status is 1 when any run fails
tb-run: $(TB_BINARY)
	@status=0; for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD) > $(TB_DIR)/run.$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/run.$$run.log | tail -1); \
	  printf '%-24s %6.2f s  %s\n' $$run $$seconds "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Four-state runs of the same bench and RTL
tb-poppy:
	mkdir -p $(TB_DIR)/poppy
	printf '%s\n' -DFUNCTIONAL $(TB_MODELS) $(TB_RTL) $(TB_BENCH) > $(TB_DIR)/poppy/files.f
	@status=0; for run in $(TB_RUNS); do \
	  log=$(TB_DIR)/poppy/run.$$run.log; \
	  poppy sim -f $(TB_DIR)/poppy/files.f --top $(TB_TOP) --threads $(TB_THREADS) \
	    $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD) > $$log 2>&1 || status=1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf '%-24s %s\n' $$run "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

tb-signoff:
	signoff run signoff/wabash_corr.toml --only design,bench --out $(TB_DIR)/so

# The SRAM wrappers' assertion must fail on a copy whose core reset is asserted as soon as rst_n
# falls again, and whose context-port memory inputs take it as a clear in place of the test-mode
# clear: the reset_sweep run then changes them away from a rising edge of clk.
TB_BAD_DIR := $(TB_DIR)/bad
.PHONY: sram-inputs-bad
sram-inputs-bad:
	rm -rf $(TB_BAD_DIR) && mkdir -p $(TB_BAD_DIR)
	sed '/^  \/\/ Memory inputs/,/^  end$$/ s/test_rst_n/rst_n/g' rtl/context_port.sv > $(TB_BAD_DIR)/context_port.sv
	! cmp -s rtl/context_port.sv $(TB_BAD_DIR)/context_port.sv
	sed '/u_core_reset_sync (/,/);/ { s/(test_rst_n)/(rst_n)/; s/\.async_in (rst_n)/.async_in (1'"'"'b1)/; }' \
	  rtl/reset_ctrl.sv > $(TB_BAD_DIR)/reset_ctrl.sv
	[ "$$(diff rtl/reset_ctrl.sv $(TB_BAD_DIR)/reset_ctrl.sv | grep -c '^>')" = 2 ]
	printf '%s\n' -DFUNCTIONAL $(TB_MODELS) $(patsubst rtl/context_port.sv,$(TB_BAD_DIR)/context_port.sv,\
	  $(patsubst rtl/reset_ctrl.sv,$(TB_BAD_DIR)/reset_ctrl.sv,$(TB_RTL))) $(TB_BENCH) > $(TB_BAD_DIR)/files.f
	! poppy sim -f $(TB_BAD_DIR)/files.f --top $(TB_TOP) --threads $(TB_THREADS) +test=reset_sweep \
	  +period_ns=$(TB_PERIOD) > $(TB_BAD_DIR)/reset_sweep.log 2>&1
	grep -q "u_ctx.inputs_held" $(TB_BAD_DIR)/reset_sweep.log
	@echo "sram-inputs-bad: the assertion failed on the context port with an asynchronous clear, as it must"

# rst_n swept across the clk edge that registers an SRAM access, on a routed netlist with delays
# extracted from its final database at the slow and the fast corner. A level's make files pass
# their own layout folder, top and work folder.
RESET_SWEEP_PNR ?= $(PNR_DIR)
RESET_SWEEP_DB ?= $(RESET_SWEEP_PNR)/6_final.odb
RESET_SWEEP_NETLIST ?= $(RESET_SWEEP_PNR)/6_final.v
RESET_SWEEP_TOP ?= wabash_corr
RESET_SWEEP_DIR ?= build/reset_sweep
# From 2 ns after the edge to 22 ns ahead of it: the clk domain samples rst_n through two flops,
# so the access gives way to the reset about two periods ahead of its edge
RESET_SWEEP_FROM_PS ?= -2000
RESET_SWEEP_TO_PS ?= 22000
# The pass end is a burst of writes in consecutive cycles, so one period puts the reset at every
# phase between two of them
RESET_SWEEP_PASS_FROM_PS ?= 0
RESET_SWEEP_PASS_TO_PS ?= 9450
RESET_SWEEP_JOBS ?= 8
RESET_SWEEP_TIMEOUT ?= 600

# One thread a run, with every timing violation made X. The SDF copy that the runs read leaves out
# the checks of synchronizer first stages and of scan data inputs (scripts/reset_sweep.py).
# Each SDF holds one corner, whose early and late values differ only by slew: the slow corner
# takes max and the fast corner min.
reset_sweep_sim = poppy sim -f $(RESET_SWEEP_DIR)/files.f --top reset_sweep_tb +define+DUT_TOP=$(RESET_SWEEP_TOP) \
  --threads 1 --build-threads 1 -tchk_xgen -sdf $(2):reset_sweep_tb.dut=$(RESET_SWEEP_DIR)/$(1).sim.sdf

# $(call reset_sweep,SCENARIOS,NAME,FROM_PS,TO_PS): runs in $(RESET_SWEEP_DIR)/NAME, table in NAME.txt
# beside it
define reset_sweep
	@for file in $(RESET_SWEEP_DB) $(RESET_SWEEP_NETLIST); do \
	  test -f $$file || { echo "reset-sweep: no $$file"; exit 1; }; \
	done
	rm -rf $(RESET_SWEEP_DIR)/$(2)
	@mkdir -p $(RESET_SWEEP_DIR)/$(2)
	cp $(RESET_SWEEP_NETLIST) $(RESET_SWEEP_DIR)/netlist.v
	cp tb/reset_sweep_tb.sv $(RESET_SWEEP_DIR)/reset_sweep_tb.sv
	printf '%s\n' $(TB_MODELS) $(RESET_SWEEP_DIR)/netlist.v $(RESET_SWEEP_DIR)/reset_sweep_tb.sv > $(RESET_SWEEP_DIR)/files.f
	@for corner in slow fast; do \
	  rm -f $(RESET_SWEEP_DIR)/$$corner.sdf $(RESET_SWEEP_DIR)/$$corner.sim.sdf; \
	  SDF_CORNER=$$corner SDF_DB=$(RESET_SWEEP_DB) SDF_FILE=$(RESET_SWEEP_DIR)/$$corner.sdf SDC_FILE=$(FUNC_SDC) \
	    $(PNR) flow/sdf.tcl > $(RESET_SWEEP_DIR)/sdf_$$corner.log 2>&1; \
	  grep -q "^SDF: $$corner corner written" $(RESET_SWEEP_DIR)/sdf_$$corner.log && test -s $(RESET_SWEEP_DIR)/$$corner.sdf \
	    || { tail -20 $(RESET_SWEEP_DIR)/sdf_$$corner.log; echo "reset-sweep: no $$corner SDF"; exit 1; }; \
	  python3 -B scripts/reset_sweep.py sdf --input $(RESET_SWEEP_DIR)/$$corner.sdf \
	    --output $(RESET_SWEEP_DIR)/$$corner.sim.sdf --netlist $(RESET_SWEEP_DIR)/netlist.v || exit 1; \
	done
	python3 -B scripts/reset_sweep.py run --simulator "slow=$(call reset_sweep_sim,slow,max)" \
	  --simulator "fast=$(call reset_sweep_sim,fast,min)" --scenarios $(1) \
	  --from-ps $(3) --to-ps $(4) --step-ps 50 --jobs $(RESET_SWEEP_JOBS) \
	  --timeout $(RESET_SWEEP_TIMEOUT) --work $(RESET_SWEEP_DIR)/$(2) --report $(RESET_SWEEP_DIR)/$(2).txt
endef

.PHONY: reset-sweep reset-sweep-pass-end

# A front-end word into u_sb0 and a host write of a context word into u_ctx
reset-sweep:
	$(call reset_sweep,fe_word host_context,sweep,$(RESET_SWEEP_FROM_PS),$(RESET_SWEEP_TO_PS))

# Lane context stores with history and accumulator writes at the end of the first pass, after a
# block of samples. A run takes about a minute, so the sweep takes about 95 minutes with 8 jobs.
reset-sweep-pass-end:
	$(call reset_sweep,pass_history pass_accumulator,sweep_pass_end,$(RESET_SWEEP_PASS_FROM_PS),$(RESET_SWEEP_PASS_TO_PS))
