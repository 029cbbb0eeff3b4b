# unit benches of the top's request, response and register units
# run from the project root: make -f tests/unit/top/Makefile [lint|run|BENCH]

BUILD ?= build/top_rtl/unit
SEED ?= 1
THREADS ?= 4

UNITS = rtl/top/req_spine.sv rtl/top/rsp_merge.sv rtl/top/rob.sv rtl/top/tm_egress.sv rtl/top/apb_regs.sv
COMMON = rtl/celestite_pkg.sv rtl/common/sram_128x64.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
         rtl/common/clock_gate.sv models/sram/fakeregfile_128x64.sv tests/unit/top/icg_model.sv
SIMPLE_BENCHES = tm_egress_tb req_spine_tb rsp_merge_tb apb_regs_tb
BENCHES = $(SIMPLE_BENCHES) rob_tb
ROB_CASES = mixes release_reservation one_channel all_channels parked empties uncorrectable both_banks release_order reset

# the whole top, with the kit's clock gate model from the platform
CHANNEL_PACKAGES = $(wildcard rtl/channel/*_pkg.sv)
TOP_FILES = rtl/celestite_pkg.sv $(CHANNEL_PACKAGES) $(wildcard rtl/common/*.sv) \
            $(filter-out $(CHANNEL_PACKAGES),$(wildcard rtl/channel/*.sv)) \
            $(wildcard rtl/top/*.sv) $(wildcard models/sram/*.sv)
CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(BUILD)/invbuf_lvt.v

# the simulator can split a long initial block's function between a fork's set-up and its branches,
# which then does not compile, so model functions are kept whole
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps --assert -j $(THREADS) -Wno-fatal -Wno-UNUSEDPARAM --output-split-cfuncs 0

.PHONY: all lint run three_cycle_spacing $(BENCHES) $(addprefix rob_tb.,$(ROB_CASES))

all: lint run

# the platform models only its RVT cells, so the LVT inverters get a run-time copy under their own names
$(BUILD)/invbuf_lvt.v: $(CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
	@mkdir -p $(BUILD)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

lint: $(BUILD)/invbuf_lvt.v
	@mkdir -p $(BUILD)
	@for unit in req_spine rsp_merge rob tm_egress apb_regs; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$unit tests/unit/top/lint.vlt $(COMMON) rtl/top/$$unit.sv || exit 1; \
	done
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --top-module celestite tests/unit/top/lint.vlt $(TOP_FILES) $(addprefix -v ,$(CELL_MODELS)) \
	  2>&1 | grep -v -e asap7sc7p5t_ -e invbuf_lvt | tee $(BUILD)/lint_top.log
	@! grep -E '^%(Warning|Error)' $(BUILD)/lint_top.log | grep -E 'rtl/top/(celestite|req_spine|rsp_merge|rob|tm_egress|apb_regs)\.sv|Error-'
	@echo "lint: no warning in the top's request, response and register units"

run: $(BENCHES)

$(SIMPLE_BENCHES):
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module $@ -Mdir $(BUILD)/$@ -o $@ \
	  $(COMMON) $(UNITS) tests/unit/top/$@.sv
	$(BUILD)/$@/$@ +seed=$(SEED)

$(BUILD)/rob_tb/rob_tb: $(COMMON) $(UNITS) tests/unit/top/rob_tb.sv tests/unit/top/Makefile
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module rob_tb -Mdir $(BUILD)/rob_tb -o rob_tb \
	  $(COMMON) $(UNITS) tests/unit/top/rob_tb.sv > $(BUILD)/rob_tb.build.log 2>&1 || { tail -n 30 $(BUILD)/rob_tb.build.log; exit 1; }

rob_tb: $(addprefix rob_tb.,$(ROB_CASES))

# every case runs on its own and passes only on its PASS line; the error limit lets a case go on past
# a unit's assertion, which still fails it, so that the bench's own checks are reported as well
$(addprefix rob_tb.,$(ROB_CASES)): rob_tb.%: $(BUILD)/rob_tb/rob_tb
	@$(BUILD)/rob_tb/rob_tb +seed=$(SEED) +case=$* +verilator+error+limit+1000000 > $(BUILD)/rob_tb.$*.log 2>&1; \
	  grep -E "^(ERROR|PASS|FAIL)|^rob_tb:|%Error" $(BUILD)/rob_tb.$*.log | head -n 40; \
	  grep -q "^PASS $*" $(BUILD)/rob_tb.$*.log && ! grep -q "%Error" $(BUILD)/rob_tb.$*.log

# responses three cycles apart, which a partition never sends, must stop the
# merge at its assertion, so that the bound of two refused cycles is seen to
# be checked
three_cycle_spacing: rsp_merge_tb
	@for run in saturated drift; do \
	  $(BUILD)/rsp_merge_tb/rsp_merge_tb +seed=$(SEED) +$$run > $(BUILD)/rsp_merge_tb.$$run.log 2>&1; \
	  grep -q "rsp_ready low for three cycles" $(BUILD)/rsp_merge_tb.$$run.log || \
	    { echo "rsp_merge_tb +$$run: FAIL, the merge's assertion did not stop the run"; exit 1; }; \
	  echo "rsp_merge_tb +$$run: stopped by the merge's assertion"; \
	done
