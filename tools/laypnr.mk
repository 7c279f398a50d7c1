# ============================================================================
# laypnr.mk
# Layout command lines
# ============================================================================

LAYPNR ?= laypnr
LAYOUT  = FLOW_HOME=$(FLOW_HOME) FLOW_TOOL_SETTINGS=tools/laypnr_settings.tcl taskset -c $(CPUS) $(LAYPNR) -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

$(PART_DIR)/floorplan.odb: $(PART_NETLIST) $(PART_SDC_FUNC) flow/floorplan_part.tcl flow/grid_part.tcl flow/scan_insert.tcl \
                           flow/platform.tcl flow/settings/ctr_part.tcl
	mkdir -p $(@D)
	FLOW_NETLIST=$(PART_NETLIST) FLOW_SDC=$(PART_SDC_FUNC) FLOW_OUT=$(@D) \
	    $(LAYOUT) flow/floorplan_part.tcl > $(@D)/floorplan.log 2>&1 \
	    || { tail -20 $(@D)/floorplan.log; exit 1; }
	grep -h "^Floorplan:" $(@D)/floorplan.log

$(PART_DIR)/place.odb: $(PART_DIR)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl
	FLOW_DESIGN=ctr_part FLOW_SDC=$(PART_SDC_FUNC) FLOW_OUT=$(@D) \
	    $(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 \
	    || { tail -20 $(@D)/place.log; exit 1; }
	grep -h "^wns\|^tns\|^worst slack\|^Design area\|^Placement:" $(@D)/place.log

$(PART_DIR)/place.def $(PART_DIR)/place.v: $(PART_DIR)/place.odb

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP_DIR)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC_FUNC) flow/floorplan_top.tcl flow/grid_top.tcl flow/pipeline_top.tcl \
                          flow/platform.tcl flow/settings/ctr_top.tcl $(PART_VIEW_LEF)
	mkdir -p $(@D)
	FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_SDC_FUNC) FLOW_OUT=$(@D) \
	    FLOW_EXTRA_LEFS=$(PART_VIEW_LEF) FLOW_EXTRA_LIBS=$(PART_VIEW_SLOW) \
	    $(LAYOUT) flow/floorplan_top.tcl > $(@D)/floorplan.log 2>&1 \
	    || { tail -20 $(@D)/floorplan.log; exit 1; }
	grep -h "^Floorplan:" $(@D)/floorplan.log

$(TOP_DIR)/place.odb: $(TOP_DIR)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl
	FLOW_DESIGN=ctr_top FLOW_SDC=$(TOP_SDC_FUNC) FLOW_OUT=$(@D) \
	    FLOW_EXTRA_LEFS=$(PART_VIEW_LEF) FLOW_EXTRA_LIBS=$(PART_VIEW_SLOW) \
	    $(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 \
	    || { tail -20 $(@D)/place.log; exit 1; }
	grep -h "^wns\|^tns\|^worst slack\|^Design area\|^Placement:" $(@D)/place.log

$(TOP_DIR)/place.def $(TOP_DIR)/place.v: $(TOP_DIR)/place.odb

# ----------------------------------------------------------------------------
# Partition clock tree, routing and finish
# ----------------------------------------------------------------------------

PART_SDC_MODES := constraints/ctr_part_bist.sdc constraints/ctr_part_shift.sdc
PART_BACKEND   := flow/scenes.tcl flow/reroute.tcl flow/parasitics.tcl flow/rcx.tcl flow/settings/ctr_part.tcl \
                  flow/settings/ctr_part_backend.tcl
PART_STAGE_ENV  = FLOW_DESIGN=ctr_part FLOW_SDC=$(PART_SDC_FUNC) FLOW_SDC_MODES="$(PART_SDC_MODES)" FLOW_OUT=$(PART_DIR)

# Skew and insertion delay, one corner per session
define part_clock_report
	for corner in SS TT FF; do \
	    FLOW_CORNER=$$corner FLOW_STAGE=$(1) FLOW_SDC=$(PART_SDC_FUNC) FLOW_OUT=$(PART_DIR) \
	        $(LAYOUT) scripts/clock_report.tcl > $(PART_DIR)/$(1)_clock_$$corner.log 2>&1 \
	        || { tail -20 $(PART_DIR)/$(1)_clock_$$corner.log; exit 1; }; \
	done
endef

$(PART_DIR)/cts.odb: $(PART_DIR)/place.odb flow/cts.tcl $(PART_BACKEND) $(PART_SDC_FUNC) $(PART_SDC_MODES) \
                     scripts/clock_report.tcl
	$(PART_STAGE_ENV) $(LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	grep -h "^Clock:\|^worst slack" $(@D)/cts.log
	$(call part_clock_report,cts)

$(PART_DIR)/route.odb: $(PART_DIR)/cts.odb flow/route.tcl $(PART_BACKEND)
	$(PART_STAGE_ENV) $(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep -h "^Route:\|^worst slack" $(@D)/route.log
	$(call part_clock_report,groute)
	$(call part_clock_report,route)

$(PART_DIR)/eco.odb: $(PART_DIR)/route.odb flow/eco.tcl $(PART_BACKEND)
	$(PART_STAGE_ENV) $(LAYOUT) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	grep -h "^ECO:\|^worst slack" $(@D)/eco.log

$(PART_DIR)/final.odb: $(PART_DIR)/eco.odb flow/finish.tcl flow/stream_gds.py $(PART_BACKEND) \
                       scripts/clock_report.tcl flow/parasitics.tcl flow/rcx.tcl
	$(PART_STAGE_ENV) $(LAYOUT) flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	grep -h "^Finish:\|^stream:" $(@D)/finish.log
	$(call part_clock_report,final)
	FLOW_OUT=$(@D) FLOW_STAGE=final $(LAYOUT) scripts/vt_share.tcl

$(PART_DIR)/final.def $(PART_DIR)/final.v $(PART_DIR)/final.gds: $(PART_DIR)/final.odb

# ----------------------------------------------------------------------------
# Floorplan and scan check of the placed levels
# ----------------------------------------------------------------------------

check-floorplan: $(PART_DIR)/final.def $(TOP_DIR)/place.def
	$(LAYOUT) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Collar select settling over its guard interval
# ----------------------------------------------------------------------------

collar-timing: $(PART_DIR)/final.odb
	status=0; \
	for corner in SS FF; do \
	    FLOW_CORNER=$$corner COLLAR_LAYOUT=$(PART_DIR)/final.odb COLLAR_OUT=$(PART_DIR)/collar \
	        $(LAYOUT) scripts/collar_timing.tcl > $(PART_DIR)/collar_$$corner.log 2>&1 || status=1; \
	    grep "^collar:" $(PART_DIR)/collar_$$corner.log || { tail -20 $(PART_DIR)/collar_$$corner.log; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock skew and insertion delay of both routed levels, one corner a session
# ----------------------------------------------------------------------------

clock-report: $(PART_DIR)/final.odb $(BUILD)/ctr_top_be/final.odb
	$(call part_clock_report,final)
	$(call top_clock_report,final)
	grep -H "insertion_mean_ps\|register_skew_ps\|partition_offset" \
	    $(PART_DIR)/final_clock_*.txt $(TOP_BE_DIR)/final_clock_*.txt

# ----------------------------------------------------------------------------
# SLVT share of both routed levels
# ----------------------------------------------------------------------------

vt-share: $(PART_DIR)/final.odb $(BUILD)/ctr_top_be/final.odb scripts/vt_share.tcl
	FLOW_OUT=$(PART_DIR) FLOW_STAGE=final $(LAYOUT) scripts/vt_share.tcl
	FLOW_OUT=$(BUILD)/ctr_top_be FLOW_STAGE=final $(LAYOUT) scripts/vt_share.tcl

# ----------------------------------------------------------------------------
# Flat timing of the top with every partition
# ----------------------------------------------------------------------------

# The top's final layout is used once it exists; FLAT_TOP_STAGE=place times
# the placed top with estimated wires and ideal top clocks instead.
FLAT_TOP_STAGE ?= final

FLAT_TOP_DIR   = $(if $(filter final,$(FLAT_TOP_STAGE)),$(BUILD)/ctr_top_be,$(TOP_DIR))

flat-timing: $(PART_DIR)/final.odb $(PART_DIR)/final.v $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb scripts/flat_timing.tcl \
             flow/parasitics.tcl flow/rcx.tcl
	FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PART_DIR=$(PART_DIR) FLAT_OUT=$(BUILD)/flat \
	    $(LAYOUT) scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Measured budgets of the partition pins and the top's ports
# ----------------------------------------------------------------------------

# Reads the parasitics that flat timing wrote for the routed levels and
# rewrites the specification's generated table, setup at SS and hold at FF.
# BUDGET_RUN names the run whose layout is measured, as R24. budget-check
# measures the same and fails where the top takes more than a partition's
# budget; BUDGET_PART_SDC_DIR reads the partition's constraints from
# another folder to try new budgets.
BUDGET_RUN          ?=
BUDGET_DOC          ?= doc/budget_table.inc
BUDGET_PART_SDC_DIR ?= constraints
BUDGET_CHECK        ?= 0
BUDGET_INPUTS        = $(PART_DIR)/final.odb $(PART_DIR)/final.v $(BUILD)/ctr_top_be/final.odb scripts/budget_table.tcl
BUDGET_ENV           = BUDGET_RUN=$(BUDGET_RUN) BUDGET_PART_SDC_DIR=$(BUDGET_PART_SDC_DIR) BUDGET_OUT=$(BUILD)/budget \
                       FLAT_OUT=$(BUILD)/flat FLAT_TOP_DIR=$(BUILD)/ctr_top_be FLAT_PART_DIR=$(PART_DIR)

.PHONY: budget-table budget-check

budget-table: $(BUDGET_INPUTS)
	$(BUDGET_ENV) BUDGET_DOC=$(BUDGET_DOC) BUDGET_CHECK=$(BUDGET_CHECK) $(LAYOUT) scripts/budget_table.tcl

budget-check: $(BUDGET_INPUTS)
	$(BUDGET_ENV) BUDGET_DOC= BUDGET_CHECK=1 $(LAYOUT) scripts/budget_table.tcl

# ----------------------------------------------------------------------------
# Top clock tree, routing and finish
# ----------------------------------------------------------------------------

# The top's back end works in a folder of its own, with copies of the
# partition views, clock reports and GDS that it was built against.
TOP_BE_DIR    := $(BUILD)/ctr_top_be
TOP_VIEWS     := $(TOP_BE_DIR)/views
TOP_SDC_MODES := constraints/ctr_top_bist.sdc constraints/ctr_top_shift.sdc
TOP_BACKEND   := flow/top_stage.tcl flow/scenes.tcl flow/reroute.tcl flow/clock_balance_top.tcl flow/clock_trunk_top.tcl \
                 flow/parasitics.tcl flow/rcx.tcl flow/settings/ctr_top.tcl flow/settings/ctr_top_backend.tcl \
                 flow/partition_budgets.tcl constraints/ctr_part_func.sdc constraints/ctr_part_bist.sdc \
                 constraints/ctr_part_shift.sdc
TOP_STAGE_ENV  = FLOW_DESIGN=ctr_top FLOW_SDC=$(TOP_SDC_FUNC) FLOW_SDC_MODES="$(TOP_SDC_MODES)" \
                 FLOW_OUT=$(TOP_BE_DIR) FLOW_VIEWS=$(TOP_VIEWS) FLOW_PART_GDS=$(TOP_VIEWS)/ctr_part.gds

define top_clock_report
	for corner in SS TT FF; do \
	    FLOW_CORNER=$$corner FLOW_STAGE=$(1) FLOW_SDC=$(TOP_SDC_FUNC) FLOW_OUT=$(TOP_BE_DIR) FLOW_VIEWS=$(TOP_VIEWS) \
	        FLOW_EXTRA_LIBS=$(TOP_VIEWS)/ctr_part_$$corner.lib \
	        $(LAYOUT) scripts/clock_report_top.tcl > $(TOP_BE_DIR)/$(1)_clock_$$corner.log 2>&1 \
	        || { tail -20 $(TOP_BE_DIR)/$(1)_clock_$$corner.log; exit 1; }; \
	done
endef

$(TOP_BE_DIR)/place.odb: $(TOP_DIR)/place.odb $(PART_VIEW_LEF) $(PART_DIR)/final.odb
	mkdir -p $(TOP_VIEWS)
	cp $(PART_DIR)/views/ctr_part.lef $(PART_DIR)/views/ctr_part_*.lib $(PART_DIR)/final_clock_*.txt $(TOP_VIEWS)/
	cp $(PART_DIR)/final.gds $(TOP_VIEWS)/ctr_part.gds
	cp $(TOP_DIR)/place.odb $@

$(TOP_BE_DIR)/cts.odb: $(TOP_BE_DIR)/place.odb flow/cts_top.tcl $(TOP_BACKEND) $(TOP_SDC_FUNC) $(TOP_SDC_MODES) \
                       scripts/clock_report_top.tcl
	$(TOP_STAGE_ENV) $(LAYOUT) flow/cts_top.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	grep -h "^Clock:\|^worst slack" $(@D)/cts.log
	$(call top_clock_report,cts)

$(TOP_BE_DIR)/route.odb: $(TOP_BE_DIR)/cts.odb flow/route_top.tcl $(TOP_BACKEND)
	$(TOP_STAGE_ENV) $(LAYOUT) flow/route_top.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep -h "^Route:\|^worst slack" $(@D)/route.log
	$(call top_clock_report,groute)
	$(call top_clock_report,route)

$(TOP_BE_DIR)/eco.odb: $(TOP_BE_DIR)/route.odb flow/eco_top.tcl $(TOP_BACKEND)
	$(TOP_STAGE_ENV) $(LAYOUT) flow/eco_top.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	grep -h "^ECO:\|^worst slack" $(@D)/eco.log
	$(call top_clock_report,eco)

$(TOP_BE_DIR)/final.odb: $(TOP_BE_DIR)/eco.odb flow/finish_top.tcl flow/stream_gds.py $(TOP_BACKEND)
	$(TOP_STAGE_ENV) $(LAYOUT) flow/finish_top.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	grep -h "^Finish:\|^stream:" $(@D)/finish.log
	$(call top_clock_report,final)
	FLOW_OUT=$(@D) FLOW_STAGE=final $(LAYOUT) scripts/vt_share.tcl

$(TOP_BE_DIR)/final.def $(TOP_BE_DIR)/final.v $(TOP_BE_DIR)/final.gds: $(TOP_BE_DIR)/final.odb

cts-top: $(TOP_BE_DIR)/cts.odb
route-top: $(TOP_BE_DIR)/route.odb
eco-top: $(TOP_BE_DIR)/eco.odb
finish-top: $(TOP_BE_DIR)/final.gds

# The heat map is drawn from a global route of the DEF with the run's layer
# settings, since the stored guides leave it empty.
congestion-picture: $(TOP_BE_DIR)/route.odb
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) FLOW_DESIGN=ctr_top FLOW_DEF=$(TOP_BE_DIR)/groute.def \
	    FLOW_EXTRA_LEFS="$(TOP_VIEWS)/ctr_part.lef" FLOW_RESOLUTION=1.0 FLOW_IMAGE=doc/pictures/ctr_top_congestion.png \
	    taskset -c $(CPUS) openroad -no_init -exit flow/congestion_picture.tcl > $(TOP_BE_DIR)/congestion_picture.log 2>&1

# ----------------------------------------------------------------------------
# Cell classes and hold buffers of both routed levels
# ----------------------------------------------------------------------------

# Each level is timed as its routed repair times it, with the parasitics
# that its finish stage extracted. The counts never fail the report; an
# input that it cannot read, a cell of no class or a sum that does not add
# up does.
CELL_REPORT_DIR ?= $(BUILD)/cell_report

cell-report: $(PART_DIR)/final.odb $(TOP_BE_DIR)/final.odb scripts/cell_report.tcl flow/top_stage.tcl flow/scenes.tcl
	mkdir -p $(CELL_REPORT_DIR)
	$(PART_STAGE_ENV) FLOW_SPEF=$(PART_DIR)/final_clock_SS_rcx.spef CELL_REPORT_DIR=$(CELL_REPORT_DIR) \
	    $(LAYOUT) scripts/cell_report.tcl > $(CELL_REPORT_DIR)/ctr_part.log 2>&1 \
	    || { tail -20 $(CELL_REPORT_DIR)/ctr_part.log; exit 1; }
	cat $(CELL_REPORT_DIR)/ctr_part_cell_report.txt
	$(TOP_STAGE_ENV) FLOW_SPEF=$(TOP_BE_DIR)/final_rcx.spef CELL_REPORT_DIR=$(CELL_REPORT_DIR) \
	    $(LAYOUT) scripts/cell_report.tcl > $(CELL_REPORT_DIR)/ctr_top.log 2>&1 \
	    || { tail -20 $(CELL_REPORT_DIR)/ctr_top.log; exit 1; }
	cat $(CELL_REPORT_DIR)/ctr_top_cell_report.txt

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------

# Each Liberty comes from a session of its own corner and from constraints
# without port drivers. The top's is timed with the partition's views of
# the same corner in place of each partition.
VIEW_LOGS      := $(VIEWS_DIR)/logs
PART_HANDOFF   := $(VIEWS_DIR)/ctr_part
TOP_HANDOFF    := $(VIEWS_DIR)/ctr_top
VIEWS_TIMING   := flow/views_timing.tcl flow/platform.tcl flow/parasitics.tcl flow/rcx.tcl
VIEWS_LAYOUT   := flow/views_layout.tcl flow/platform.tcl flow/parasitics.tcl flow/rcx.tcl

$(PART_HANDOFF)/ctr_part_%.lib: $(PART_DIR)/final.odb $(VIEWS_TIMING) flow/settings/ctr_part_backend.tcl $(PART_SDC_FUNC)
	mkdir -p $(@D) $(VIEW_LOGS)
	FLOW_CORNER=$* FLOW_DESIGN=ctr_part FLOW_DB=$(PART_DIR)/final.odb FLOW_SDC=$(PART_SDC_FUNC) FLOW_VIEW_DIR=$(@D) \
	    $(LAYOUT) flow/views_timing.tcl > $(VIEW_LOGS)/ctr_part_$*.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/ctr_part_$*.log; exit 1; }

$(TOP_HANDOFF)/ctr_top_%.lib: $(TOP_BE_DIR)/final.odb $(PART_HANDOFF)/ctr_part_%.lib $(PART_HANDOFF)/ctr_part.lef \
                              $(VIEWS_TIMING) flow/settings/ctr_top_backend.tcl $(TOP_SDC_FUNC)
	mkdir -p $(@D) $(VIEW_LOGS)
	FLOW_CORNER=$* FLOW_DESIGN=ctr_top FLOW_DB=$(TOP_BE_DIR)/final.odb FLOW_SDC=$(TOP_SDC_FUNC) FLOW_VIEW_DIR=$(@D) \
	    FLOW_EXTRA_LIBS=$(PART_HANDOFF)/ctr_part_$*.lib FLOW_EXTRA_LEFS=$(PART_HANDOFF)/ctr_part.lef \
	    $(LAYOUT) flow/views_timing.tcl > $(VIEW_LOGS)/ctr_top_$*.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/ctr_top_$*.log; exit 1; }

$(addprefix $(PART_HANDOFF)/ctr_part,.lef .v _lvs.v .spef) &: $(PART_DIR)/final.odb $(VIEWS_LAYOUT) \
                                                              flow/settings/ctr_part.tcl flow/settings/ctr_part_backend.tcl
	mkdir -p $(PART_HANDOFF) $(VIEW_LOGS)
	FLOW_DESIGN=ctr_part FLOW_DB=$(PART_DIR)/final.odb FLOW_VIEW_DIR=$(PART_HANDOFF) \
	    $(LAYOUT) flow/views_layout.tcl > $(VIEW_LOGS)/ctr_part_layout.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/ctr_part_layout.log; exit 1; }

$(addprefix $(TOP_HANDOFF)/ctr_top,.lef .v _lvs.v .spef) &: $(TOP_BE_DIR)/final.odb $(VIEWS_LAYOUT) \
                                                            flow/settings/ctr_top.tcl flow/settings/ctr_top_backend.tcl
	mkdir -p $(TOP_HANDOFF) $(VIEW_LOGS)
	FLOW_DESIGN=ctr_top FLOW_DB=$(TOP_BE_DIR)/final.odb FLOW_VIEW_DIR=$(TOP_HANDOFF) FLOW_EXTRA_LEFS=$(TOP_VIEWS)/ctr_part.lef \
	    $(LAYOUT) flow/views_layout.tcl > $(VIEW_LOGS)/ctr_top_layout.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/ctr_top_layout.log; exit 1; }

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# The top is built against copies of the partition's hand-off abstract and
# timing views. One grouped rule makes them all, so that a netlist or
# layout of the top that reads the slow Liberty is rebuilt in the same run.
PART_VIEW_COPIES := $(addprefix $(PART_DIR)/views/ctr_part,.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

$(PART_VIEW_COPIES) &: $(PART_HANDOFF)/ctr_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART_HANDOFF)/ctr_part_$(corner).lib)
	mkdir -p $(PART_DIR)/views
	cp $^ $(PART_DIR)/views/
