# Unit smoke benches of the channel partition, run with Verilator from the
# repository root: make -f tests/unit/channel/channel.mk
UNIT_DIR := tests/unit/channel
UNIT_BUILD := build/channel_rtl/unit
VERILATOR ?= verilator
RTL_FILES := $(shell cat $(UNIT_DIR)/files.f)
SIM_FLAGS := --binary --timing --timescale 1ps/1ps -Wno-fatal -j 4 --assert

CHANNEL_RUNS := \
  default:+seed=1 \
  fast:+seed=2+t_rc=4+t_ta=1+t_wl=2+latency=8+ref_interval=40+ready=40 \
  slow:+seed=3+t_rc=31+t_ta=15+t_wl=20+latency=16+lane_offset=1+requests=800 \
  errors:+seed=4+errors=30+lane_offset=1 \
  reset:+seed=5+mid_reset+latency=16 \
  slip:+seed=6+lane_slip+ref_interval=0 \
  lost:+seed=10+lane_loss+ref_interval=0 \
  lost_middle:+seed=11+lane_loss+lost_beat=1+lane_offset=1 \
  lost_gap:+seed=14+gap_loss+ref_interval=0 \
  stream:+seed=7+stream+lane_offset=1+requests=600+ready=34 \
  order:+seed=8+ref_interval=0+t_rc=20 \
  clamp:+seed=9+t_wl=27+t_rc=31+t_ta=9+requests=600 \
  credit_reset:+seed=12+credit_reset+latency=16+requests=300 \
  lane_reset:+seed=13+lane_reset+requests=300

.PHONY: unit lint ecc channel gray_step

unit: lint ecc channel gray_step

lint:
	$(VERILATOR) --lint-only -Wall $(UNIT_DIR)/lint.vlt $(RTL_FILES) $(UNIT_DIR)/icg_model.sv $(UNIT_DIR)/inverter_model.sv --top-module channel

ecc: $(UNIT_BUILD)/ecc/Vecc_tb
	$(UNIT_BUILD)/ecc/Vecc_tb +seed=1 | tee $(UNIT_BUILD)/ecc.log | grep -v '^-'
	grep -q '^PASS' $(UNIT_BUILD)/ecc.log

channel: $(UNIT_BUILD)/channel/Vchannel_tb
	@rm -f $(UNIT_BUILD)/channel.summary
	@for run in $(CHANNEL_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr '+' ' ' | sed 's/ \([a-z_]*\)/ +\1/g'); \
	  $(UNIT_BUILD)/channel/Vchannel_tb $$args > $(UNIT_BUILD)/channel_$$name.log 2>&1; \
	  if grep -q '^PASS' $(UNIT_BUILD)/channel_$$name.log; then result=passed; else result=failed; fi; \
	  echo "$$name $$result: $$(grep 'channel_tb:' $(UNIT_BUILD)/channel_$$name.log | tr '\n' ' ')" | tee -a $(UNIT_BUILD)/channel.summary; \
	done
	@echo "$$(grep -c ' passed:' $(UNIT_BUILD)/channel.summary) passed, $$(grep -c ' failed:' $(UNIT_BUILD)/channel.summary) failed"
	@! grep -q ' failed:' $(UNIT_BUILD)/channel.summary

$(UNIT_BUILD)/ecc/Vecc_tb: $(RTL_FILES) $(UNIT_DIR)/ecc_tb.sv
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(SIM_FLAGS) --top-module ecc_tb -Mdir $(UNIT_BUILD)/ecc rtl/channel/ecc_code_pkg.sv rtl/channel/ecc_enc.sv rtl/channel/ecc_dec.sv $(UNIT_DIR)/ecc_tb.sv

$(UNIT_BUILD)/channel/Vchannel_tb: $(RTL_FILES) $(UNIT_DIR)/channel_tb.sv $(UNIT_DIR)/icg_model.sv $(UNIT_DIR)/inverter_model.sv
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(SIM_FLAGS) --top-module channel_tb -Mdir $(UNIT_BUILD)/channel $(RTL_FILES) $(UNIT_DIR)/icg_model.sv $(UNIT_DIR)/inverter_model.sv $(UNIT_DIR)/channel_tb.sv

# the pointer step assertion passes on the lane code and fails on a code
# whose wrap changes three bits
GRAY_FILES := rtl/celestite_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/channel/rd_lane.sv $(UNIT_DIR)/gray_step_tb.sv

gray_step:
	@mkdir -p $(UNIT_BUILD)
	$(VERILATOR) $(SIM_FLAGS) --top-module gray_step_tb -Mdir $(UNIT_BUILD)/gray rtl/channel/lane_code_pkg.sv $(GRAY_FILES) > $(UNIT_BUILD)/gray_build.log
	$(UNIT_BUILD)/gray/Vgray_step_tb > $(UNIT_BUILD)/gray.log 2>&1
	! grep -q 'more than one bit' $(UNIT_BUILD)/gray.log
	$(VERILATOR) $(SIM_FLAGS) --top-module gray_step_tb -Mdir $(UNIT_BUILD)/gray_bad tests/cases/lane_code/three_bit_wrap_pkg.sv $(GRAY_FILES) > $(UNIT_BUILD)/gray_bad_build.log
	$(UNIT_BUILD)/gray_bad/Vgray_step_tb > $(UNIT_BUILD)/gray_bad.log 2>&1 || true
	grep -q 'more than one bit' $(UNIT_BUILD)/gray_bad.log
