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
BIST_GATE_INCLUDES     := $(wildcard rtl/models/*.svh)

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

$(BIST_GATE_DIR)/files.f: $(BIST_GATE_DIR)/ctr_part.v $(BIST_GATE_DIR)/ctr_top.v $(BIST_GATE_SOURCES) $(BIST_GATE_INCLUDES)
	test -n "$(BIST_GATE_CELLS)"
	printf '%s\n' $(BIST_GATE_CELLS) $(abspath $(BIST_GATE_SOURCES) $(BIST_GATE_DIR)/ctr_part.v $(BIST_GATE_DIR)/ctr_top.v) > $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only if the simulator ends without error and its last line is
# the testbench's pass line. A run with planted faults must see failures in
# exactly the planted macros, each at the first failing address that the
# fault gives under March C-.
bist_gate_run = taskset -c $(CPUS) $(POPPY) sim -f $(BIST_GATE_DIR)/files.f --top bist_gate --timescale 1ns/1ps \
	    -nospecify --threads $(THREADS) $(2) > $(BIST_GATE_DIR)/$(1).log 2>&1; \
	status=$$?; grep -h '^bist_gate: \(bist_req\|stuck\|transition\|coupling\|decoder\|start\|[0-9]* macros\|ERROR\)\|^BIST GATE' \
	    $(BIST_GATE_DIR)/$(1).log | tail -n 12; \
	test $$status -eq 0 && tail -n 1 $(BIST_GATE_DIR)/$(1).log | grep -q '^BIST GATE PASS'

BIST_GATE_STUCK_ARGS := '+stuck_macro=$(BENCH_STUCK)' '+stuck_low_macro=$(BENCH_STUCK_LOW)' +stuck_bit=5

# ----------------------------------------------------------------------------
# Cell faults
# ----------------------------------------------------------------------------

# Each run plants one fault class in six macros of six partitions, two of
# each macro type, so that a partition and a macro type can only be
# confused by a wrong result.
BIST_GATE_NO_RISE  ?= u_part0.g_counter[1].u_lane.g_macro[0],u_part3.u_meter.u_profile,u_part6.g_counter[2].u_lane.u_relocate
BIST_GATE_NO_FALL  ?= u_part2.u_meter.g_bucket[1],u_part5.u_meter.u_relocate,u_part7.u_meter.u_profile
BIST_GATE_COUPLING ?= u_part1.g_counter[0].u_lane.g_macro[2],u_part4.u_meter.g_bucket[0],u_part7.u_meter.u_profile,u_part2.g_counter[3].u_lane.u_relocate,u_part5.u_meter.u_relocate,u_part6.u_meter.u_profile
BIST_GATE_ALIAS    ?= u_part0.u_meter.g_bucket[1],u_part3.g_counter[2].u_lane.u_relocate,u_part6.u_meter.u_profile
BIST_GATE_OPEN     ?= u_part2.g_counter[0].u_lane.g_macro[3],u_part4.u_meter.u_relocate,u_part7.u_meter.u_profile

BIST_GATE_TRANSITION_ARGS ?= '+no_rise_macro=$(BIST_GATE_NO_RISE)' '+no_fall_macro=$(BIST_GATE_NO_FALL)' \
                             +transition_word=37 +transition_bit=12
BIST_GATE_COUPLING_ARGS   ?= '+coupling_macro=$(BIST_GATE_COUPLING)' +aggressor_word=20 +victim_word=45 +coupling_bit=7
BIST_GATE_DECODER_ARGS    ?= '+alias_macro=$(BIST_GATE_ALIAS)' '+open_macro=$(BIST_GATE_OPEN)' +decoder_word=12 +alias_word=50

# ----------------------------------------------------------------------------
# Random start
# ----------------------------------------------------------------------------

# Every flip-flop and latch of both netlists starts from a drawn value. The
# two-state mode (--two-state=random:1 --two-state-module ctr_top) passed
# too, but took 63 minutes against 10 s, so the runs draw the cell tables'
# start instead.
BIST_GATE_SEEDS ?= 1 2

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: bist-gate bist-gate-stuck bist-gate-transition bist-gate-coupling bist-gate-decoder bist-gate-random

bist-gate: $(BIST_GATE_DIR)/files.f
	$(call bist_gate_run,plain,)

bist-gate-stuck: $(BIST_GATE_DIR)/files.f
	$(call bist_gate_run,stuck,$(BIST_GATE_STUCK_ARGS))

bist-gate-transition: $(BIST_GATE_DIR)/files.f
	$(call bist_gate_run,transition,$(BIST_GATE_TRANSITION_ARGS))

bist-gate-coupling: $(BIST_GATE_DIR)/files.f
	$(call bist_gate_run,coupling,$(BIST_GATE_COUPLING_ARGS))

bist-gate-decoder: $(BIST_GATE_DIR)/files.f
	$(call bist_gate_run,decoder,$(BIST_GATE_DECODER_ARGS))

bist-gate-random: $(BIST_GATE_DIR)/files.f
	failed=0; \
	for seed in $(BIST_GATE_SEEDS); do \
	    { $(call bist_gate_run,random_$$seed,-initreg random:$$seed); } || failed=1; \
	done; \
	exit $$failed
