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

# ----------------------------------------------------------------------------
# Agreement with Verilator
# ----------------------------------------------------------------------------
# Both simulators must draw the same stimulus, so every run's FIGURE lines
# and closing count of cycles, transfers and beats must match line for line
POPPY_AGREE_LINES := grep -E '^(FIGURE |test .* core cycles)'

.PHONY: poppy-agree

poppy-agree: bench poppy-bench
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(POPPY_AGREE_LINES) $(BENCH_BUILD)/$$run.log > $(POPPY_BUILD)/$$run.verilator.lines; \
	  $(POPPY_AGREE_LINES) $(POPPY_BUILD)/$$run.log > $(POPPY_BUILD)/$$run.poppy.lines; \
	  if test -s $(POPPY_BUILD)/$$run.poppy.lines && \
	     cmp -s $(POPPY_BUILD)/$$run.verilator.lines $(POPPY_BUILD)/$$run.poppy.lines; then \
	    echo "same       $$run: $$(tail -n 1 $(POPPY_BUILD)/$$run.poppy.lines)"; \
	  else \
	    echo "different  $$run"; \
	    diff $(POPPY_BUILD)/$$run.verilator.lines $(POPPY_BUILD)/$$run.poppy.lines; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
