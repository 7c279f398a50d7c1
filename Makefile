# ============================================================================
# Makefile
# Partition and top builds, stage by stage
# ============================================================================

BUILD         ?= build
BENCH_ROOT    := .
CPUS          ?= 0-7
THREADS       ?= 8

PART_DIR := $(BUILD)/ctr_part
TOP_DIR  := $(BUILD)/ctr_top

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

PART_RTL := $(call design_files,ctr_part)
TOP_RTL  := $(call design_files,ctr_top)

PART_SDC_FUNC := constraints/ctr_part_func.sdc
TOP_SDC_FUNC  := constraints/ctr_top_func.sdc

PART_NETLIST := $(PART_DIR)/synth/ctr_part.v
TOP_NETLIST  := $(TOP_DIR)/synth/ctr_top.v

PART_VIEW_LEF  := $(PART_DIR)/views/ctr_part.lef
PART_VIEW_SLOW := $(PART_DIR)/views/ctr_part_SS.lib

POWER_VIEWS := $(BUILD)/power/fakeregfile_128x64.lib

.PHONY: all synth-part synth-top floorplan-part place-part floorplan-top place-top \
        views-part views power-views early early-part early-top lock clean \
        scan cts route finish gds signoff signoff-levels signoff-own release check-floorplan check-stage \
        cell-report check-tools check-power-sources ci collar-timing pictures pictures-placed pictures-routed

all: place-part

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth-part: $(PART_NETLIST)
synth-top: $(TOP_NETLIST)

floorplan-part: $(PART_DIR)/floorplan.odb
place-part: $(PART_DIR)/place.odb
views-part: $(PART_VIEW_LEF)

floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb

# ----------------------------------------------------------------------------
# Macro power views
# ----------------------------------------------------------------------------

power-views: $(POWER_VIEWS)

$(POWER_VIEWS): flow/macro_power_views.tcl
	tclsh flow/macro_power_views.tcl $(BUILD)/power

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

lock:
	signoff lock

early: early-part early-top

early-part: $(PART_DIR)/place.def $(POWER_VIEWS)
	signoff run signoff/ctr_part.toml --early $<

# The top is judged on its placed layout once it has one, and on its
# synthesized netlist before.
early-top: $(POWER_VIEWS)
	if [ -f $(TOP_DIR)/place.def ]; then \
	    signoff run signoff/ctr_top.toml --early $(TOP_DIR)/place.def; \
	else \
	    $(MAKE) synth-top && signoff run signoff/ctr_top.toml --early $(TOP_NETLIST); \
	fi

# ----------------------------------------------------------------------------
# Scan flush and stages not written yet
# ----------------------------------------------------------------------------

scan: scan-flush

cts: $(PART_DIR)/cts.odb
route: $(PART_DIR)/route.odb
finish gds: $(PART_DIR)/final.gds

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

# The sign-off command judges each level whole, the partition first, since
# the top's levels check reads the partition's run. The project's own
# checks then measure what the command leaves out: utilization, channels
# and chains of the floorplan, the stage figures, clock skew and insertion
# delay, the SLVT share of both routed levels, their cells by class and
# hold buffers by endpoint and scene, the scan flush, the collar select's
# paths on the routed partition, the four-state reset check, flat timing
# across the levels and the partition pin budgets measured on it, the bench
# run at the spill duty bound, which is too long for the bench set, and the
# memory test of all 192 macros on both routed netlists, clean from an
# unknown and from two random start states, and with planted stuck bits,
# transition, coupling and address decoder faults.
# The color latency figure is the bench's, which the command's goals check
# judges. Every check runs, and any failure fails the target.
OWN_CHECKS := check-floorplan check-stage clock-report vt-share cell-report scan-flush collar-timing \
              reset-x-check flat-timing budget-check duty-bound bist-gate bist-gate-stuck bist-gate-transition \
              bist-gate-coupling bist-gate-decoder bist-gate-random

signoff: signoff-levels signoff-own

# SIGNOFF_FLAGS=--record adds both runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-levels: $(PART_DIR)/final.gds $(BUILD)/ctr_top_be/final.gds $(POWER_VIEWS)
	status=0; \
	signoff run signoff/ctr_part.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ctr_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff-own:
	@status=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	    echo "==== own check: $$check"; \
	    $(MAKE) --no-print-directory $$check || { status=1; failures="$$failures $$check"; }; \
	done; \
	if [ -n "$$failures" ]; then echo "own checks failed:$$failures"; fi; \
	exit $$status

# Both levels run even when the partition's bars fail, so that one release
# run lists every blocker
release: $(PART_DIR)/final.gds $(BUILD)/ctr_top_be/final.gds $(POWER_VIEWS)
	status=0; \
	signoff run signoff/ctr_part.toml --release -j $(THREADS) || status=1; \
	signoff run signoff/ctr_top.toml --release -j $(THREADS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------

# The constraints are handed over as copies of the files that sign-off
# reads, since their port budgets are worked out from the layout that
# they are read with.
VIEWS_DIR    := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift bist

level_views = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v _lvs.v .spef \
                  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
                  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

views: $(call level_views,ctr_part) $(call level_views,ctr_top)

$(VIEWS_DIR)/ctr_part/ctr_part.gds: $(PART_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ctr_top/ctr_top.gds: $(BUILD)/ctr_top_be/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ctr_part/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ctr_top/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

MACRO_LEFS := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x21, \
                  $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
PICTURE     = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) taskset -c $(CPUS) openroad -no_init -exit flow/picture.tcl

pictures: pictures-placed pictures-routed

pictures-placed: $(PART_DIR)/place.def $(TOP_DIR)/place.def
	FLOW_DEF=$(PART_DIR)/place.def FLOW_EXTRA_LEFS="$(MACRO_LEFS)" FLOW_RESOLUTION=0.3 \
	    FLOW_IMAGE=doc/pictures/ctr_part_place.png $(PICTURE) > $(PART_DIR)/picture.log 2>&1
	FLOW_DEF=$(TOP_DIR)/place.def FLOW_EXTRA_LEFS="$(PART_VIEW_LEF)" FLOW_RESOLUTION=0.5 \
	    FLOW_IMAGE=doc/pictures/ctr_top_place.png $(PICTURE) > $(TOP_DIR)/picture.log 2>&1

pictures-routed: $(PART_DIR)/final.def $(BUILD)/ctr_top_be/final.def
	FLOW_DEF=$(PART_DIR)/final.def FLOW_EXTRA_LEFS="$(MACRO_LEFS)" FLOW_RESOLUTION=0.15 \
	    FLOW_IMAGE=doc/pictures/ctr_part_final.png $(PICTURE) > $(PART_DIR)/picture_final.log 2>&1
	FLOW_DEF=$(BUILD)/ctr_top_be/final.def FLOW_EXTRA_LEFS="$(BUILD)/ctr_top_be/views/ctr_part.lef" \
	    FLOW_RESOLUTION=0.5 FLOW_IMAGE=doc/pictures/ctr_top_final.png $(PICTURE) > $(BUILD)/ctr_top_be/picture_final.log 2>&1

# ----------------------------------------------------------------------------
# Stage figures against zero slack and listed misses
# ----------------------------------------------------------------------------

# Each routed level is judged after its ECO stage, which exists to mend
# what detailed routing leaves; placement before the clock tree is judged
# on setup alone.

check-stage: $(PART_DIR)/final.odb $(TOP_DIR)/place.odb $(BUILD)/ctr_top_be/final.odb
	tclsh scripts/check_stage.tcl ctr_part $(PART_DIR)/place_figures.txt \
	    ctr_part $(PART_DIR)/final_figures.txt ctr_top $(TOP_DIR)/place_figures.txt \
	    ctr_top $(BUILD)/ctr_top_be/final_figures.txt

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# The sign-off configuration includes a committed copy of the feed points
# that the top's floorplan writes, so that it reads without a layout.
check-power-sources: $(TOP_DIR)/floorplan.odb
	@cmp -s $(TOP_DIR)/power_sources.toml signoff/ctr_top.power.toml \
	    || { echo "FAIL  signoff/ctr_top.power.toml differs from $(TOP_DIR)/power_sources.toml" >&2; exit 1; }
	@echo "PASS  signoff/ctr_top.power.toml equals the floorplan's feed points"

# ----------------------------------------------------------------------------
# Proofs of surviving mutants
# ----------------------------------------------------------------------------

# Two of the top's surviving mutants change nothing at its ports. Mutant 19
# is proved equal to the design (mutant-equivalence). Mutant 96 changes the
# partition registers only where a lane or region operation still waits
# while the quiet flag and the maintenance enable are both high, which the
# property proof below shows never happens inside the top's memory test
# sequencing.
#
# Mutant 90 of the partition keeps its BIST sequence in the quiesce state
# where the design returns to the functional one, after bist_mode falls.
# The two states differ only if bist_start arrives in the functional one,
# which the second property proof shows never happens, for the partitions
# of every column.
FORMAL_DIR := $(BUILD)/formal

.PHONY: mutant-proofs formal-host-abort formal-sequence-start

mutant-proofs: mutant-equivalence formal-host-abort formal-sequence-start

formal-host-abort: scripts/host_abort.sby scripts/ctr_part_bist_env.sv scripts/ctr_part_registers_check.sv \
                   scripts/macro_boxes.sv $(PART_RTL) rtl/ctr_bist_scheduler.sv rtl/ctr_sync.sv
	mkdir -p $(FORMAL_DIR)
	cd scripts && taskset -c $(CPUS) sby -f -d $(abspath $(FORMAL_DIR))/host_abort host_abort.sby environment \
	    > $(abspath $(FORMAL_DIR))/host_abort.log 2>&1; \
	  status=$$?; tail -n 2 $(abspath $(FORMAL_DIR))/host_abort.log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS' $(abspath $(FORMAL_DIR))/host_abort.log

# SEQUENCE_START_TASKS=partition runs the proof on the partition alone,
# where it must fail
SEQUENCE_START_TASKS ?= column0 column1 column2 column3 column4

formal-sequence-start: scripts/sequence_start.sby scripts/ctr_part_bist_env.sv scripts/ctr_part_sequence_check.sv \
                       scripts/ctr_part_registers_check.sv scripts/macro_boxes.sv $(PART_RTL) \
                       rtl/ctr_bist_scheduler.sv rtl/ctr_sync.sv
	mkdir -p $(FORMAL_DIR)
	cd scripts && taskset -c $(CPUS) sby -f -j 1 --prefix $(abspath $(FORMAL_DIR))/sequence_start sequence_start.sby \
	    $(SEQUENCE_START_TASKS) > $(abspath $(FORMAL_DIR))/sequence_start.log 2>&1; \
	  status=$$?; grep 'DONE (' $(abspath $(FORMAL_DIR))/sequence_start.log; \
	  test $$status -eq 0 && test $$(grep -c 'DONE (PASS' $(abspath $(FORMAL_DIR))/sequence_start.log) -eq $(words $(SEQUENCE_START_TASKS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Steps run side by side wherever nothing links them. The function checks
# and the four-state reset check read only the sources; the steps that read
# the layout wait for the flow. Every step runs whatever another gave, on
# CPUs of its own, with one log under build/ci, and the last line counts
# passed and failed steps. The function checks include mutants, since the
# bench passes, and coverage, since the RTL is frozen.
CI_OUT        := $(BUILD)/ci
CI_FUNCTION   ?= lock,design,bench,mutants,coverage
CI_STEPS      := tools function-part function-top flow stage early-part early-top \
                 floorplan scan collar reset equivalence mutant-proofs
CI_AFTER_FLOW := stage early-part early-top floorplan scan collar equivalence
CI_RUNS       := $(addprefix ci-run-,$(CI_STEPS))
CI_TAIL       := 40

# CPUs and threads (or jobs) of each step, for 15 cores. The flow keeps
# the eight threads that its recorded runs used, and the steps after it
# share its CPUs once it ends.
#                        CPUs    threads
CI_SLOT.flow          := 0-7     8
CI_SLOT.function-top  := 8-11    4
CI_SLOT.function-part := 12-14   3
CI_SLOT.tools         := 14      1
CI_SLOT.reset         := 14      1
CI_SLOT.mutant-proofs := 14      1
CI_SLOT.early-top     := 4-7     4
CI_SLOT.early-part    := 2-3     2
CI_SLOT.floorplan     := 2-3     2
CI_SLOT.collar        := 2-3     2
CI_SLOT.equivalence   := 0-1     2
CI_SLOT.scan          := 0-1     2
CI_SLOT.stage         := 0-1     1

# Runs one step; a check of the schedule alone may name a short script here
CI_STEP_MAKE = $(MAKE) -j1 --output-sync=none --no-print-directory

# The steps after the flow read what it built and never build layout
# themselves: after a failed flow each would otherwise start the same
# stages again, side by side in one folder.
CI_FLOW_FILES = $(PART_NETLIST) $(TOP_NETLIST) $(POWER_VIEWS) $(PART_VIEW_LEF) $(PART_VIEW_SLOW) \
                $(addprefix $(PART_DIR)/,floorplan.odb place.odb place.def place.v final.odb final.def final.v final.gds) \
                $(addprefix $(TOP_DIR)/,floorplan.odb place.odb place.def place.v) \
                $(addprefix $(BUILD)/ctr_top_be/,final.odb final.def final.v final.gds)
CI_HOLD       = $(addprefix -o ,$(CI_FLOW_FILES))

.PHONY: $(CI_RUNS) $(addprefix ci-,$(CI_STEPS))

# Steps

ci-tools:
	$(MAKE) check-tools

ci-function-part:
	taskset -c $(CPUS) signoff run signoff/ctr_part.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/function_part

ci-function-top:
	taskset -c $(CPUS) signoff run signoff/ctr_top.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/function_top

ci-flow:
	$(MAKE) place-part views-part place-top finish-top power-views

ci-stage:
	$(MAKE) $(CI_HOLD) check-stage cell-report

ci-early-part:
	taskset -c $(CPUS) signoff run signoff/ctr_part.toml --early $(PART_DIR)/place.def -j $(THREADS) --out $(CI_OUT)/early_part

ci-early-top:
	taskset -c $(CPUS) signoff run signoff/ctr_top.toml --early $(TOP_DIR)/place.def -j $(THREADS) --out $(CI_OUT)/early_top

ci-floorplan:
	$(MAKE) $(CI_HOLD) check-floorplan check-power-sources

ci-scan:
	$(MAKE) $(CI_HOLD) scan-flush

ci-collar:
	$(MAKE) $(CI_HOLD) collar-timing

ci-reset:
	$(MAKE) reset-x-check

ci-mutant-proofs:
	$(MAKE) mutant-proofs

ci-equivalence:
	$(MAKE) $(CI_HOLD) equivalence-part equivalence-top \
	    PART_EQ_NETLIST=$(PART_DIR)/final.v TOP_EQ_NETLIST=$(BUILD)/ctr_top_be/final.v

# Schedule

$(addprefix ci-run-,$(CI_AFTER_FLOW)): ci-run-flow

# Each step leaves its exit status with its start and end in build/ci/status,
# and prints one line, or the end of its log if it failed.
$(CI_RUNS): ci-run-%:
	@mkdir -p $(CI_OUT)/status; start=$$(date +%s); \
	cpus=$(word 1,$(CI_SLOT.$*)); threads=$(word 2,$(CI_SLOT.$*)); \
	taskset -c $$cpus $(CI_STEP_MAKE) CPUS=$$cpus THREADS=$$threads RESET_X_CPUS=$$cpus ci-$* \
	    > $(CI_OUT)/$*.log 2>&1; \
	status=$$?; end=$$(date +%s); seconds=$$((end - start)); \
	echo "$$status $$start $$end" > $(CI_OUT)/status/$*; \
	if [ $$status -eq 0 ]; then \
	    printf '==== ci: %s passed in %d:%02d on CPUs %s\n' $* $$((seconds / 60)) $$((seconds % 60)) $$cpus; \
	else \
	    printf '==== ci: %s FAILED (exit %d) in %d:%02d on CPUs %s; the end of %s:\n' \
	        $* $$status $$((seconds / 60)) $$((seconds % 60)) $$cpus $(CI_OUT)/$*.log; \
	    tail -n $(CI_TAIL) $(CI_OUT)/$*.log; \
	fi

ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT)/status; date +%s > $(CI_OUT)/status/start
	@$(MAKE) --no-print-directory -k -j --output-sync=target $(CI_RUNS) || echo "ci: the schedule stopped early"
	@origin=$$(cat $(CI_OUT)/status/start); passed=0; failed=0; failures=""; \
	minutes() { printf '%d:%02d' $$(($$1 / 60)) $$(($$1 % 60)); }; \
	echo "==== ci: steps, with start and duration (minutes:seconds)"; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_OUT)/status/$$step ]; then \
	        read status start end < $(CI_OUT)/status/$$step; \
	    else \
	        status=none; start=$$origin; end=$$origin; \
	    fi; \
	    if [ "$$status" = 0 ]; then \
	        result=passed; passed=$$((passed + 1)); \
	    else \
	        result=FAILED; failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	    printf '  %-14s %-7s %6s %6s\n' $$step $$result \
	        $$(minutes $$((start - origin))) $$(minutes $$((end - start))); \
	done; \
	printf '  %-14s %-7s %6s %6s\n' total "" "" $$(minutes $$(($$(date +%s) - origin))); \
	if [ -n "$$failures" ]; then echo "ci: failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(PART_DIR) $(TOP_DIR) $(BUILD)/power $(VIEWS_DIR)

include tools/tools.mk
