# ============================================================================
# reset_x.mk
# Four-state reset check in the Poppy simulator
# ============================================================================

BUILD         ?= build
RESET_X_RTL   ?= rtl
RESET_X_BUILD ?= $(BUILD)/reset_x
RESET_X_CPUS  ?= 8-11
RESET_X_FILES  = $(RESET_X_RTL)/ctr_pkg.sv \
                 $(filter-out $(RESET_X_RTL)/ctr_pkg.sv,$(sort $(wildcard $(RESET_X_RTL)/*.sv))) \
                 $(sort $(wildcard $(RESET_X_RTL)/models/*.sv)) \
                 scripts/reset_x_check.sv

.PHONY: reset-x-check

# Poppy starts every register and memory at X unless told otherwise
reset-x-check:
	mkdir -p $(RESET_X_BUILD)
	printf '%s\n' $(abspath $(RESET_X_FILES)) > $(RESET_X_BUILD)/files.f
	taskset -c $(RESET_X_CPUS) poppy sim -f $(RESET_X_BUILD)/files.f --top reset_x_check --threads 4 \
	    > $(RESET_X_BUILD)/reset_x.log 2>&1; \
	  status=$$?; tail -n 3 $(RESET_X_BUILD)/reset_x.log; \
	  test $$status -eq 0 && tail -n 1 $(RESET_X_BUILD)/reset_x.log | grep -qx 'RESET-X PASS'
