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
        views-part power-views early early-part early-top lock clean \
        scan cts route finish gds signoff signoff-levels signoff-own release check-floorplan check-stage \
        check-tools check-power-sources ci collar-timing pictures pictures-placed pictures-routed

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
# delay, the SLVT share of both routed levels, the scan flush, the
# four-state reset check and flat timing across the levels. The color
# latency figure is the bench's, which the command's goals check judges.
# Every check runs, and any failure fails the target.
OWN_CHECKS := check-floorplan check-stage clock-report vt-share scan-flush reset-x-check flat-timing

signoff: signoff-levels signoff-own

signoff-levels: $(PART_DIR)/final.gds $(BUILD)/ctr_top_be/final.gds $(POWER_VIEWS)
	status=0; \
	signoff run signoff/ctr_part.toml -j $(THREADS) || status=1; \
	signoff run signoff/ctr_top.toml -j $(THREADS) || status=1; \
	exit $$status

signoff-own:
	@status=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	    echo "==== own check: $$check"; \
	    $(MAKE) --no-print-directory $$check || { status=1; failures="$$failures $$check"; }; \
	done; \
	if [ -n "$$failures" ]; then echo "own checks failed:$$failures"; fi; \
	exit $$status

release: $(PART_DIR)/final.gds $(BUILD)/ctr_top_be/final.gds $(POWER_VIEWS)
	signoff run signoff/ctr_part.toml --release -j $(THREADS)
	signoff run signoff/ctr_top.toml --release -j $(THREADS)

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
FORMAL_DIR := $(BUILD)/formal

.PHONY: mutant-proofs formal-host-abort

mutant-proofs: mutant-equivalence formal-host-abort

formal-host-abort: scripts/host_abort.sby scripts/ctr_part_bist_env.sv scripts/ctr_part_registers_check.sv \
                   scripts/macro_boxes.sv $(PART_RTL) rtl/ctr_bist_scheduler.sv rtl/ctr_sync.sv
	mkdir -p $(FORMAL_DIR)
	cd scripts && taskset -c $(CPUS) sby -f -d $(abspath $(FORMAL_DIR))/host_abort host_abort.sby environment \
	    > $(abspath $(FORMAL_DIR))/host_abort.log 2>&1; \
	  status=$$?; tail -n 2 $(abspath $(FORMAL_DIR))/host_abort.log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS' $(abspath $(FORMAL_DIR))/host_abort.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, whatever the one before it gave, and the last line counts
# them. The function checks include mutants, since the bench passes.
CI_OUT       := $(BUILD)/ci
CI_FUNCTION  ?= lock,design,bench,mutants
CI_STEPS     := tools function-part function-top flow stage early-part early-top \
                floorplan scan collar reset equivalence mutant-proofs

ci-tools:
	$(MAKE) check-tools

ci-function-part:
	signoff run signoff/ctr_part.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/function_part

ci-function-top:
	signoff run signoff/ctr_top.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/function_top

ci-flow:
	$(MAKE) place-part views-part place-top finish-top

ci-stage:
	$(MAKE) check-stage

ci-early-part: $(POWER_VIEWS)
	signoff run signoff/ctr_part.toml --early $(PART_DIR)/place.def --out $(CI_OUT)/early_part

ci-early-top: $(POWER_VIEWS)
	signoff run signoff/ctr_top.toml --early $(TOP_DIR)/place.def --out $(CI_OUT)/early_top

ci-floorplan:
	$(MAKE) check-floorplan check-power-sources

ci-scan:
	$(MAKE) scan-flush

ci-collar:
	$(MAKE) collar-timing

ci-reset:
	$(MAKE) reset-x-check

ci-mutant-proofs:
	$(MAKE) mutant-proofs

ci-equivalence:
	$(MAKE) equivalence-part equivalence-top PART_EQ_NETLIST=$(PART_DIR)/final.v TOP_EQ_NETLIST=$(BUILD)/ctr_top_be/final.v

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "==== ci: $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	if [ -n "$$failures" ]; then echo "ci: failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(PART_DIR) $(TOP_DIR) $(BUILD)/power

include tools/tools.mk
