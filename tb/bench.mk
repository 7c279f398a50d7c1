# ============================================================================
# bench.mk
# Testbench build and runs in Verilator
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
BENCH_ROOT     ?= .
BENCH_BUILD    ?= $(BENCH_ROOT)/build/tb/verilator
BENCH_TOP      := ctr_tb
BENCH_PERIOD   ?= 0.69
BENCH_JOBS     ?= 8

BENCH_PACKAGE  := $(BENCH_ROOT)/rtl/ctr_pkg.sv
BENCH_RTL      := $(BENCH_PACKAGE) $(filter-out $(BENCH_PACKAGE),$(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv)))
BENCH_MACROS   := $(sort $(wildcard $(BENCH_ROOT)/rtl/models/*.sv))
BENCH_INCLUDES := $(wildcard $(BENCH_ROOT)/rtl/models/*.svh)
BENCH_MODEL    := $(BENCH_ROOT)/model/ctr_model_pkg.sv
BENCH_SOURCES  := $(BENCH_ROOT)/tb/ctr_tb.sv
BENCH_FILES    := $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_MODEL) $(BENCH_SOURCES)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The planted fault matches every macro under a [2] in its path: all of
# counter lane 2 with its region table, and macro 2 of every other lane, in
# every partition (macros 2, 6, 8 to 11, 14 and 21)
BENCH_STUCK    := [2]

# A second fault reads as 0 in macro 3 of every counter lane (macros 3, 7,
# 11 and 15), and wins where both texts match
BENCH_STUCK_LOW := g_macro[3]

BENCH_RUNS     := workload hazards relocation spill ecc resets apb_reset bist bist_stuck profile

BENCH_ARGS_workload   := +test=workload +seed=1
BENCH_ARGS_hazards    := +test=hazards +seed=2
BENCH_ARGS_relocation := +test=relocation +seed=3
BENCH_ARGS_spill      := +test=spill +seed=4
BENCH_ARGS_ecc        := +test=ecc +seed=5
BENCH_ARGS_resets     := +test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6
BENCH_ARGS_apb_reset  := +test=apb_reset +seed=7
BENCH_ARGS_bist       := +test=bist +seed=8
BENCH_ARGS_bist_stuck := +test=bist +seed=9 '+stuck_macro=$(BENCH_STUCK)' '+stuck_low_macro=$(BENCH_STUCK_LOW)' +stuck_bit=5
BENCH_ARGS_profile    := +test=profile +seed=10

# The spill duty run is too long for the bench set and runs in make
# signoff instead
BENCH_LONG_RUNS := duty

BENCH_ARGS_duty       := +test=duty +seed=11

# The host posts 128 read-and-clears a window to the lane under test, so
# the hot counter waits behind about 170 of them and 505 due counters. A
# stall of 117,800 cycles per window leaves two ready periods of 13,272
# cycles before its wrap, which at 1/40 pass only 663 of the lane's
# records, so this run must fail on its exact count. The count stays exact
# up to 117,700, and the run passes at 110,593. The specification's bound
# keeps that margin, since it rounds its window down to a power of two and
# reserves 389 of the 512 records that a window passes.
BENCH_ARGS_duty_over  := +test=duty +seed=11 +duty_stall=117800

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: bench bench-build duty-bound duty-over $(addprefix bench-,$(BENCH_RUNS) $(BENCH_LONG_RUNS))

bench-build: $(BENCH_BUILD)/$(BENCH_TOP)

$(BENCH_BUILD)/$(BENCH_TOP): $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(BENCH_ROOT) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD) -o $(BENCH_TOP) -j $(BENCH_JOBS) \
	  $(BENCH_FILES)

# Every run must end with the line BENCH PASS
$(addprefix bench-,$(BENCH_RUNS) $(BENCH_LONG_RUNS)): bench-%: bench-build
	$(BENCH_BUILD)/$(BENCH_TOP) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$*.log 2>&1; \
	  status=$$?; tail -n 4 $(BENCH_BUILD)/$*.log; \
	  test $$status -eq 0 && grep -v '^- ' $(BENCH_BUILD)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'

bench: $(addprefix bench-,$(BENCH_RUNS))

duty-bound: bench-duty

# Passes only when the run fails on a host copy
duty-over: bench-build
	$(BENCH_BUILD)/$(BENCH_TOP) $(BENCH_ARGS_duty_over) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/duty_over.log 2>&1; \
	  tail -n 4 $(BENCH_BUILD)/duty_over.log; \
	  grep -q '^ERROR model: .*: host copy ' $(BENCH_BUILD)/duty_over.log && \
	  grep -v '^- ' $(BENCH_BUILD)/duty_over.log | tail -n 1 | grep -qx 'BENCH FAIL duty'
