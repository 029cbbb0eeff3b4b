BUILD := $(abspath ../build/models)
SOURCE := $(abspath murphi)

RUMUR_FLAGS := --threads 4 --deadlock-detection stuttering

# one thread gives the shortest counterexample, the same in every run
FAULT_FLAGS := --threads 1 --deadlock-detection stuttering
CC_FLAGS := -std=c11 -O2 -mcx16
TIME_LIMIT := 300

# message model, also at one channel of six slots for the read-tag case
ONE_CHANNEL := -e 's/^  CHANNELS: 2;/  CHANNELS: 1;/' -e 's/^  SLOTS: 3;/  SLOTS: 6;/' \
               -e 's/^  POINTERS: 5;/  POINTERS: 6;/' -e 's/^  MAX_CELLS: 3;/  MAX_CELLS: 4;/'

MESSAGE_FAULTS := READ_WAITS_FOR_HOLD PARK_RECORDS_TAIL TRUNCATION_EMPTIES_PARKED TRUNCATE_ON_ERROR \
                  TAG_BUSY_UNTIL_RELEASE READY_AT_RETURN
ONE_CHANNEL_FAULTS := RESERVE_LAST_SLOT
PIPELINE_FAULTS := FORWARD_LINK_WRITE BYPASS_E2 ARBITRATE_BY_MACRO IN_ORDER_ADMISSION \
                   READ_WAITS_FOR_HOLD E2_WRITE_TAKES_RETURN RETURN_SEES_PARKING \
                   PARK_RECORDS_TAIL SLOT_AT_ACCEPTANCE PASSED_DEQUEUE_TAKES_TAIL \
                   PASSING_TRUNCATED_FORCES_EMPTY

.PHONY: all faults rate clean

all: $(BUILD)/messages.pass $(BUILD)/messages_one_channel.pass $(BUILD)/queue_pipeline.pass

$(BUILD):
	mkdir -p $@

$(BUILD)/messages.m: $(SOURCE)/messages.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_one_channel.m: $(SOURCE)/messages.m | $(BUILD)
	sed $(ONE_CHANNEL) $< > $@

$(BUILD)/queue_pipeline.m: $(SOURCE)/queue_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	gcc $(CC_FLAGS) -o $@ $< -lpthread

# a run passes only with no error, no unreached cover and no time-out
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | tail -1 | sed 's/^\s*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: TIME-OUT after $(TIME_LIMIT) s"; exit 1; \
	fi; \
	grep -E 'cover "' $(BUILD)/$*.log | sed "s/^\s*/$*: /"; \
	echo "$*: $$states, $$seconds s wall"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A2 'error trace for' $(BUILD)/$*.log | sed -n 3p | sed "s/^\s*/$*: FAIL /"; \
	  grep -q 'not hit' $(BUILD)/$*.log && echo "$*: FAIL a cover was not reached"; \
	  exit 1; \
	fi; \
	echo "$*: PASS" | tee $@

# each switch turned off must give a counterexample, not a time-out or an unreached cover
faults: | $(BUILD)
	@failed=0; \
	for fault in $(MESSAGE_FAULTS:%=messages:%) $(ONE_CHANNEL_FAULTS:%=messages_one_channel:%) \
	             $(PIPELINE_FAULTS:%=queue_pipeline:%); do \
	  model=$${fault%%:*}; switch=$${fault##*:}; name=$$model-$$switch; \
	  case $$model in \
	    messages_one_channel) sed $(ONE_CHANNEL) $(SOURCE)/messages.m ;; \
	    *) cat $(SOURCE)/$$model.m ;; \
	  esac | sed "s/^  $$switch: true;/  $$switch: false;/" > $(BUILD)/$$name.m; \
	  rumur $(FAULT_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m > /dev/null \
	    && gcc $(CC_FLAGS) -o $(BUILD)/$$name.bin $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name.bin > $(BUILD)/$$name.log 2>&1; \
	  found=$$(grep -A2 'error trace for' $(BUILD)/$$name.log | sed -n 3p | sed 's/^\s*//; s/^.*: //'); \
	  steps=$$(( $$(grep -c 'fired\.$$' $(BUILD)/$$name.log) - 1 )); \
	  if [ -n "$$found" ]; then \
	    echo "$$name: counterexample in $$steps steps: $$found"; \
	  else \
	    echo "$$name: MISSED, the switch was not seen to fail"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# transaction-level rate model
rate: | $(BUILD)
	verilator --binary -j 4 --Mdir $(BUILD)/rate -o rate_model rate_model.sv > $(BUILD)/rate_build.log
	$(BUILD)/rate/rate_model | grep '^RATE' | tee $(BUILD)/rate.log

clean:
	rm -rf $(BUILD)
