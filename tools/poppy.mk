# ============================================================================
# poppy.mk
# Testbench runs in the Poppy simulator
# ============================================================================

ifndef BENCH_FILES
include $(BENCH_ROOT)/tb/bench.mk
endif

POPPY          ?= poppy
POPPY_BUILD    ?= $(BENCH_ROOT)/build/tb/poppy
POPPY_FILELIST := $(POPPY_BUILD)/files.f

# The resets run starts from random register and memory contents
POPPY_ARGS_resets := -initreg random:6

.PHONY: poppy-bench poppy-filelist $(addprefix poppy-,$(BENCH_RUNS) $(BENCH_LONG_RUNS))

poppy-filelist: $(POPPY_FILELIST)

$(POPPY_FILELIST): $(BENCH_FILES)
	mkdir -p $(POPPY_BUILD)
	printf '%s\n' $(abspath $(BENCH_FILES)) > $@

$(addprefix poppy-,$(BENCH_RUNS) $(BENCH_LONG_RUNS)): poppy-%: $(POPPY_FILELIST)
	$(POPPY) sim -f $(POPPY_FILELIST) --top $(BENCH_TOP) --timescale 1ns/1ps $(POPPY_ARGS_$*) \
	  $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) > $(POPPY_BUILD)/$*.log 2>&1; \
	  status=$$?; tail -n 4 $(POPPY_BUILD)/$*.log; \
	  test $$status -eq 0 && ! grep -q 'BENCH FAIL' $(POPPY_BUILD)/$*.log && \
	  grep -E '^BENCH (PASS|FAIL)' $(POPPY_BUILD)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'

poppy-bench: $(addprefix poppy-,$(BENCH_RUNS))
