# ============================================================================
# bist_gate.mk
# BIST run of both routed levels in the Poppy simulator
# ============================================================================

POPPY ?= poppy

BIST_GATE_PART_NETLIST ?= $(PART_DIR)/final.v
BIST_GATE_TOP_NETLIST  ?= $(BUILD)/ctr_top_be/final.v
BIST_GATE_DIR          ?= $(BUILD)/bist_gate
BIST_GATE_CELLS        := $(filter-out %/dff.v,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)))
BIST_GATE_SOURCES      := $(sort $(wildcard rtl/models/*.sv)) model/ctr_model_pkg.sv scripts/bist_gate.sv

# ----------------------------------------------------------------------------
# Netlists and file list
# ----------------------------------------------------------------------------

# The kit models only the RVT flavor of each cell, and the flavors share one
# function, so the copies name every cell by its RVT flavor.
$(BIST_GATE_DIR)/ctr_part.v: $(BIST_GATE_PART_NETLIST)
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)([[:space:]])/_ASAP7_75t_R\2/g' $< > $@

$(BIST_GATE_DIR)/ctr_top.v: $(BIST_GATE_TOP_NETLIST)
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)([[:space:]])/_ASAP7_75t_R\2/g' $< > $@

$(BIST_GATE_DIR)/files.f: $(BIST_GATE_DIR)/ctr_part.v $(BIST_GATE_DIR)/ctr_top.v $(BIST_GATE_SOURCES)
	test -n "$(BIST_GATE_CELLS)"
	printf '%s\n' $(BIST_GATE_CELLS) $(abspath $(BIST_GATE_SOURCES) $(BIST_GATE_DIR)/ctr_part.v $(BIST_GATE_DIR)/ctr_top.v) > $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only if the simulator ends without error and its last line is
# the testbench's pass line. The stuck run plants the bench's faults, whose
# macros must be reported and no others.
bist_gate_run = taskset -c $(CPUS) $(POPPY) sim -f $(BIST_GATE_DIR)/files.f --top bist_gate --timescale 1ns/1ps \
	    -nospecify --threads $(THREADS) $(2) > $(BIST_GATE_DIR)/$(1).log 2>&1; \
	status=$$?; grep -h '^bist_gate: \(bist_req\|stuck\|[0-9]* macros\|ERROR\)\|^BIST GATE' $(BIST_GATE_DIR)/$(1).log | tail -n 12; \
	test $$status -eq 0 && tail -n 1 $(BIST_GATE_DIR)/$(1).log | grep -q '^BIST GATE PASS'

BIST_GATE_STUCK_ARGS := '+stuck_macro=$(BENCH_STUCK)' '+stuck_low_macro=$(BENCH_STUCK_LOW)' +stuck_bit=5

.PHONY: bist-gate bist-gate-stuck

bist-gate: $(BIST_GATE_DIR)/files.f
	$(call bist_gate_run,plain,)

bist-gate-stuck: $(BIST_GATE_DIR)/files.f
	$(call bist_gate_run,stuck,$(BIST_GATE_STUCK_ARGS))
