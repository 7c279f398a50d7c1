# ============================================================================
# laypnr.mk
# Layout command lines
# ============================================================================

LAYPNR ?= laypnr
LAYOUT  = FLOW_HOME=$(FLOW_HOME) taskset -c $(CPUS) $(LAYPNR) -threads $(THREADS) -exit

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
PART_BACKEND   := flow/scenes.tcl flow/settings/ctr_part.tcl flow/settings/ctr_part_backend.tcl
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

$(PART_DIR)/final.odb: $(PART_DIR)/eco.odb flow/finish.tcl flow/stream_gds.py $(PART_BACKEND)
	$(PART_STAGE_ENV) $(LAYOUT) flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }
	grep -h "^Finish:\|^stream:" $(@D)/finish.log
	$(call part_clock_report,final)
	FLOW_OUT=$(@D) FLOW_STAGE=final $(LAYOUT) scripts/vt_share.tcl

$(PART_DIR)/final.def $(PART_DIR)/final.v $(PART_DIR)/final.gds: $(PART_DIR)/final.odb

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# One corner per session, from constraints without the port drivers, since
# a view written with several corners loaded or with the clock port's
# driver in every arc hides hold at the top.
$(PART_DIR)/views/ctr_part.lef: $(PART_DIR)/final.odb flow/views_part.tcl
	mkdir -p $(@D)
	for corner in SS TT FF; do \
	    FLOW_CORNER=$$corner FLOW_DESIGN=ctr_part FLOW_SDC=$(PART_SDC_FUNC) FLOW_OUT=$(PART_DIR) \
	        $(LAYOUT) flow/views_part.tcl > $(@D)/views_$$corner.log 2>&1 \
	        || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done

$(PART_VIEW_SLOW): $(PART_DIR)/views/ctr_part.lef

# ----------------------------------------------------------------------------
# Floorplan and scan check of the placed levels
# ----------------------------------------------------------------------------

check-floorplan: $(PART_DIR)/place.def $(TOP_DIR)/place.def
	$(LAYOUT) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Collar select settling over its guard interval
# ----------------------------------------------------------------------------

collar-timing: $(PART_DIR)/place.odb
	$(LAYOUT) scripts/collar_timing.tcl

# ----------------------------------------------------------------------------
# Flat timing of the top with every partition
# ----------------------------------------------------------------------------

# The top's final layout is used once it exists; FLAT_TOP_STAGE=place times
# the placed top with estimated wires and ideal top clocks instead.
FLAT_TOP_STAGE ?= final

flat-timing: $(PART_DIR)/final.odb $(PART_DIR)/final.v scripts/flat_timing.tcl
	FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_OUT=$(BUILD)/flat $(LAYOUT) scripts/flat_timing.tcl
