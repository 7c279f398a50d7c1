# ============================================================================
# eqcheck.mk
# Equivalence of each level's netlist with its RTL
# ============================================================================

EQCHECK        ?= eqcheck
GATESYN        ?= gatesyn
EQCHECK_BUDGET ?= 900

# Netlists under check, the synthesized ones unless a placed or routed
# netlist is named on the command line (PART_EQ_NETLIST=build/ctr_part/place.v)
PART_EQ_NETLIST ?= $(PART_NETLIST)
TOP_EQ_NETLIST  ?= $(TOP_NETLIST)
PART_EQ_STAGES  ?= $(PART_DIR)/synth/stages

# Scan outputs carry the chains once they are stitched, which the RTL does
# not hold, so they leave the reference and the netlist copy.
EQ_SCAN_OUTPUTS := scan_out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

EQ_LIBS := $(foreach vt,R L SL, \
    $(EQ_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
    $(EQ_LIB_DIR)/fakeregfile_128x64.lib \
    $(EQ_LIB_DIR)/fakeregfile_64x64.lib \
    $(EQ_LIB_DIR)/fakeram7_64x21.lib

comma := ,
space := $(subst x,,x x)
EQ_LIB_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))

# ----------------------------------------------------------------------------
# Run folders
# ----------------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so each level runs in the resolved build path with its inputs in
# a folder below.
EQ_ROOT = $(shell mkdir -p $(BUILD)/eqcheck && cd $(BUILD)/eqcheck && pwd -P)

# Each level runs in a folder of its own, which a check of another netlist
# can move elsewhere (PART_EQ_DIR, TOP_EQ_DIR).
PART_EQ_DIR ?= $(EQ_ROOT)/ctr_part

# A top netlist later than synthesis (place.v, route.v) is checked in two
# steps, each in a folder below TOP_EQ_DIR.
TOP_EQ_LATER := $(filter-out $(abspath $(TOP_NETLIST)),$(abspath $(TOP_EQ_NETLIST)))
ifeq ($(TOP_EQ_LATER),)
TOP_EQ_DIR  ?= $(EQ_ROOT)/ctr_top
else
TOP_EQ_DIR  ?= $(EQ_ROOT)/ctr_top_$(basename $(notdir $(TOP_EQ_NETLIST)))
endif

# Reference, netlist copy, hints and job for one level
# (1 top, 2 run folder, 3 RTL files, 4 netlist, 5 stages, 6 reference options)
define eq_prepare
	rm -rf $(2)/inputs $(2)/report.json $(2)/eqcheck.log $(2)/run.log
	mkdir -p $(2)/inputs
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) $(6) \
	    $(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) --threads $(THREADS) \
	    --findings $(2)/inputs/findings.txt -o $(2)/inputs/ref.v \
	    $(abspath $(3)) > $(2)/ref.log 2>&1 \
	    || { tail -20 $(2)/ref.log; exit 1; }
	tclsh tools/remove_ports.tcl $(4) $(2)/inputs/$(1).v $(1) $(EQ_SCAN_OUTPUTS)
	$(if $(5),cp -r $(5) $(2)/inputs/stages)
	$(call eq_job,tools/eqcheck_$(subst ctr_,,$(1)).yaml,$(2))
endef

# Netlist copies and job of one netlist against another, both without the
# scan outputs (1 top, 2 run folder, 3 golden netlist, 4 netlist, 5 boxes)
define eq_prepare_netlist
	rm -rf $(2)/inputs $(2)/report.json $(2)/eqcheck.log $(2)/run.log
	mkdir -p $(2)/inputs
	tclsh tools/remove_ports.tcl $(3) $(2)/inputs/golden.v $(1) $(EQ_SCAN_OUTPUTS)
	tclsh tools/remove_ports.tcl $(4) $(2)/inputs/$(1).v $(1) $(EQ_SCAN_OUTPUTS)
	cp $(5) $(2)/inputs/ref.v.boxes
	$(call eq_job,tools/eqcheck_$(subst ctr_,,$(1))_netlist.yaml,$(2))
endef

# Job file from its template (1 template, 2 run folder)
eq_job = sed -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" \
	    $(1) > $(2)/job.yaml

# Only exit 0 is a proof; 1 is a difference, 2 no answer, 3 to 5 a refusal.
define eq_run
	cd $(2) && taskset -c $(CPUS) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h "Verdict\|Found difference" $(2)/run.log | cut -c 1-400; \
	echo "eqcheck $(1): exit $$status, $(2)/run.log"; \
	test $$status -eq 0
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: eqcheck eqcheck-part eqcheck-top

eqcheck: eqcheck-part eqcheck-top

eqcheck-part: $(PART_EQ_NETLIST) tools/eqcheck_part.yaml tools/remove_ports.tcl
	$(call eq_prepare,ctr_part,$(PART_EQ_DIR),$(PART_RTL),$(PART_EQ_NETLIST),$(PART_EQ_STAGES),)
	$(call eq_run,ctr_part,$(PART_EQ_DIR))

# The top netlist instantiates the partition as a library cell, so the
# reference boxes it too and both sides compare it at its pins. The top's
# synthesis stages name the partition without defining it, which the
# checker cannot read, so this job runs without hints.
#
# Against the RTL the search finds no relation for a top with scan flops.
# It pairs them by name with the RTL registers, finds that they may hold the
# complement, and runs out of time (the placed partition passes only with
# its synthesis stages as hints). A later netlist is therefore compared
# register by register with the synthesized one, which is proven against
# the RTL first.
ifeq ($(TOP_EQ_LATER),)
eqcheck-top: $(TOP_EQ_NETLIST) tools/eqcheck_top.yaml tools/remove_ports.tcl
	$(call eq_prepare,ctr_top,$(TOP_EQ_DIR),$(TOP_RTL),$(TOP_EQ_NETLIST),,--blackbox ctr_part)
	$(call eq_run,ctr_top,$(TOP_EQ_DIR))
else
eqcheck-top: $(TOP_NETLIST) $(TOP_EQ_NETLIST) tools/eqcheck_top.yaml tools/eqcheck_top_netlist.yaml \
             tools/remove_ports.tcl
	$(call eq_prepare,ctr_top,$(TOP_EQ_DIR)/synthesis,$(TOP_RTL),$(TOP_NETLIST),,--blackbox ctr_part)
	$(call eq_run,ctr_top synthesis,$(TOP_EQ_DIR)/synthesis)
	$(call eq_prepare_netlist,ctr_top,$(TOP_EQ_DIR)/netlist,$(TOP_NETLIST),$(TOP_EQ_NETLIST),$(TOP_EQ_DIR)/synthesis/inputs/ref.v.boxes)
	$(call eq_run,ctr_top $(notdir $(TOP_EQ_NETLIST)),$(TOP_EQ_DIR)/netlist)
endif

# ----------------------------------------------------------------------------
# Names used by the Makefile
# ----------------------------------------------------------------------------

.PHONY: equivalence-part equivalence-top

equivalence-part: eqcheck-part
equivalence-top: eqcheck-top
