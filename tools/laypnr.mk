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
# Partition views for the top
# ----------------------------------------------------------------------------

# One corner per session, from constraints without the port drivers, since
# a view written with several corners loaded or with the clock port's
# driver in every arc hides hold at the top.
$(PART_DIR)/views/ctr_part.lef: $(PART_DIR)/place.odb flow/views_part.tcl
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
