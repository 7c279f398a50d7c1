# ============================================================================
# gatesyn.mk
# Synthesis command lines
# ============================================================================

GATESYN      ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SDC_DIR := /opt/signoff

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# The design file also holds the bench's settings, so the file list is
# written again only when its content changes; synthesis then follows the
# RTL files and not every edit of the design file.
$(PART_DIR)/synth/files.f: designs/ctr_part.json
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(PART_RTL)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_NETLIST): $(PART_DIR)/synth/files.f $(PART_RTL) $(PART_SDC_FUNC) $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	taskset -c $(CPUS) $(GATESYN) $(SYNTH_SCRIPT) ctr_part $(@D) $(PART_SDC_FUNC) $< \
	    > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The partition stays a black box: the top is built around its timing view
# once that exists, and around its ports before.
$(TOP_DIR)/synth/files.f: designs/ctr_top.json
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(TOP_RTL)) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_NETLIST): $(TOP_DIR)/synth/files.f $(TOP_RTL) $(TOP_SDC_FUNC) $(SYNTH_SCRIPT) $(PART_VIEW_SLOW)
	mkdir -p $(@D)
	taskset -c $(CPUS) $(GATESYN) $(SYNTH_SCRIPT) ctr_top $(@D) $(TOP_SDC_FUNC) $< \
	    BLACKBOX=ctr_part $(if $(wildcard $(PART_VIEW_SLOW)),MACRO_LIBS=$(PART_VIEW_SLOW)) \
	    > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log
