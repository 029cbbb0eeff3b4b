# unit benches of the queue engine
# run from the project root: make -f tests/unit/queue_engine/Makefile [lint|run|TEST]

BUILD ?= build/queue_rtl/unit
SEED ?= 1
THREADS ?= 4

RTL = rtl/celestite_pkg.sv rtl/common/sram_128x64.sv rtl/common/sram_64x64.sv rtl/common/clock_gate.sv \
      models/sram/fakeregfile_128x64.sv models/sram/fakeregfile_64x64.sv \
      rtl/top/tm_ingress.sv rtl/top/alloc.sv rtl/top/init.sv rtl/top/queue_table.sv \
      rtl/top/link_cache.sv rtl/top/dequeue.sv rtl/top/queue_engine.sv

# the kit's clock gate, from the partition's unit bench
CELL_MODELS = tests/unit/channel/icg_model.sv

TESTS = init back_to_back enq_then_deq same_cycle misses truncation forced_empty forced_landing buffer_full oldest_only \
        cache_order random

# every register starts from a random value, so that what the reset leaves undefined shows
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps --assert -j $(THREADS) -Wno-fatal -Wno-UNUSEDPARAM --x-initial unique

.PHONY: all lint run build $(TESTS)

all: lint run

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module queue_engine tests/unit/queue_engine/lint.vlt $(RTL) -v $(CELL_MODELS)

build: $(BUILD)/queue_engine_tb/queue_engine_tb

$(BUILD)/queue_engine_tb/queue_engine_tb: $(RTL) $(CELL_MODELS) tests/unit/queue_engine/queue_engine_tb.sv tests/unit/queue_engine/Makefile
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module queue_engine_tb -Mdir $(BUILD)/queue_engine_tb -o queue_engine_tb \
	  $(RTL) $(CELL_MODELS) tests/unit/queue_engine/queue_engine_tb.sv > $(BUILD)/build.log 2>&1 || { tail -n 30 $(BUILD)/build.log; exit 1; }

run: $(TESTS)

# a test passes only on its PASS line, so an assertion or a time-out fails it
$(TESTS): build
	@$(BUILD)/queue_engine_tb/queue_engine_tb +verilator+rand+reset+2 +verilator+seed+$(SEED) +test=$@ +seed=$(SEED) \
	  > $(BUILD)/$@.log 2>&1; \
	  grep -E "^(ERROR|FIGURE|PASS|FAIL)|Assertion|%Error" $(BUILD)/$@.log | head -n 30; \
	  grep -q "^PASS $@" $(BUILD)/$@.log && ! grep -qE "%Error|Assertion failed" $(BUILD)/$@.log
