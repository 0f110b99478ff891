# Protocol models and reference model

BUILD ?= $(abspath $(CURDIR)/../build/model)
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=gnu11 -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
ENGINE_BOUND ?= 20

PROTOCOL_FAULTS := QUEUED_WRITE_BYPASS
ENGINE_FAULTS := STAGING_READ_IN_READ_CYCLE TIMEOUT_RECHECK START_AT_FIRST_ENABLE_ONLY

.PHONY: all protocol engine reference faults clean

all: protocol engine reference

$(BUILD):
	mkdir -p $@

# Generate and compile a verifier
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck $(if $(filter rob_engine,$*),--bound $(ENGINE_BOUND)) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

protocol: $(BUILD)/rob_protocol
	@echo "checking the slice protocol model"
	timeout $(TIME_LIMIT) $< > $(BUILD)/rob_protocol.log 2>&1 || { tail -n 40 $(BUILD)/rob_protocol.log; exit 1; }
	@grep 'rules fired in' $(BUILD)/rob_protocol.log | tail -n 1

engine: $(BUILD)/rob_engine
	@echo "checking the engine loop model to $(ENGINE_BOUND) steps"
	timeout $(TIME_LIMIT) $< > $(BUILD)/rob_engine.log 2>&1 || { tail -n 40 $(BUILD)/rob_engine.log; exit 1; }
	@grep 'rules fired in' $(BUILD)/rob_engine.log | tail -n 1

reference:
	python3 rob_model.py --self-test

# Each fault variant turns one rule off and must fail
faults: | $(BUILD)
	@set -e; for rule in $(PROTOCOL_FAULTS); do \
	  echo "expecting a counterexample without $$rule in the protocol model"; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" rob_protocol.m > $(BUILD)/fault_$$rule.m; \
	  $(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $(BUILD)/fault_$$rule.c $(BUILD)/fault_$$rule.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/fault_$$rule $(BUILD)/fault_$$rule.c -lpthread; \
	  if timeout $(TIME_LIMIT) $(BUILD)/fault_$$rule > $(BUILD)/fault_$$rule.log 2>&1; then \
	    echo "no counterexample without $$rule"; exit 1; fi; \
	  grep -A2 'error trace for' $(BUILD)/fault_$$rule.log | tail -n 1; \
	done
	@set -e; for rule in $(ENGINE_FAULTS); do \
	  echo "expecting a counterexample without $$rule in the engine model"; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" rob_engine.m > $(BUILD)/fault_$$rule.m; \
	  $(RUMUR) --threads $(THREADS) --deadlock-detection stuck --bound $(ENGINE_BOUND) --output $(BUILD)/fault_$$rule.c $(BUILD)/fault_$$rule.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/fault_$$rule $(BUILD)/fault_$$rule.c -lpthread; \
	  if timeout $(TIME_LIMIT) $(BUILD)/fault_$$rule > $(BUILD)/fault_$$rule.log 2>&1; then \
	    echo "no counterexample without $$rule"; exit 1; fi; \
	  grep -A2 'error trace for' $(BUILD)/fault_$$rule.log | tail -n 1; \
	done

clean:
	rm -rf $(BUILD)
