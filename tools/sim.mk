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

# The SRAM wrappers' assertion must fail on a copy whose context-port memory inputs take the core
# reset asynchronously, in place of the test-mode clear: the reset_sweep run then changes them away
# from a rising edge of clk.
TB_BAD_DIR := $(TB_DIR)/bad
.PHONY: sram-inputs-bad
sram-inputs-bad:
	rm -rf $(TB_BAD_DIR) && mkdir -p $(TB_BAD_DIR)
	sed '/^  \/\/ Memory inputs/,/^  end$$/ s/test_rst_n/rst_n/g' rtl/context_port.sv > $(TB_BAD_DIR)/context_port.sv
	! cmp -s rtl/context_port.sv $(TB_BAD_DIR)/context_port.sv
	printf '%s\n' -DFUNCTIONAL $(TB_MODELS) $(patsubst rtl/context_port.sv,$(TB_BAD_DIR)/context_port.sv,$(TB_RTL)) \
	  $(TB_BENCH) > $(TB_BAD_DIR)/files.f
	! poppy sim -f $(TB_BAD_DIR)/files.f --top $(TB_TOP) --threads $(TB_THREADS) +test=reset_sweep \
	  +period_ns=$(TB_PERIOD) > $(TB_BAD_DIR)/reset_sweep.log 2>&1
	grep -q "u_ctx.inputs_held" $(TB_BAD_DIR)/reset_sweep.log
	@echo "sram-inputs-bad: the assertion failed on the context port with an asynchronous clear, as it must"
