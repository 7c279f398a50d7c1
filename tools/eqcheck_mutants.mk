# ============================================================================
# eqcheck_mutants.mk
# Equivalence proofs of surviving mutants
# ============================================================================

# A surviving mutant that no port can show is proved equal to the design:
# both are synthesized around the logic that reads the mutated expression
# and compared from reset with registers free.

MUTANT_DIR    = $(EQ_ROOT)/mutants
MUTANT_BUDGET ?= 900

MUTANT_SYNTH_LIBS := $(foreach lib,$(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz \
                         %RVT_SS_nldm_220123.lib %/fakeregfile_128x64.lib %/fakeregfile_64x64.lib \
                         %/fakeram7_64x21.lib,$(EQ_LIBS)),--lib $(lib))

# Synthesis of one side (1 top, 2 netlist, 3 sources)
define mutant_synth
	mkdir -p $(dir $(2))
	taskset -c $(CPUS) $(GATESYN) --top $(1) $(MUTANT_SYNTH_LIBS) --threads $(THREADS) --same-polarity \
	    -o $(2) $(abspath $(3)) > $(basename $(2)).log 2>&1 \
	    || { tail -20 $(basename $(2)).log; exit 1; }
endef

# Job and run (1 top, 2 run folder)
define mutant_prove
	rm -f $(2)/report.json $(2)/eqcheck.log $(2)/run.log
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(EQ_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@BUDGET@|$(MUTANT_BUDGET)|" tools/eqcheck_mutant.yaml > $(2)/job.yaml
	$(call eq_run,$(1) mutant,$(2))
endef

# ----------------------------------------------------------------------------
# Mutant 19: path_empty of column C1 without source 1's buffer
# ----------------------------------------------------------------------------

# The proof covers column C1, its repeater and the final merge, where the
# flag ends; the top reads nothing else that the mutant changes. The text
# can be replaced on the command line to see the proof fail, for example
# with the whole flag held at 1:
#   make eqcheck-mutant19 MUTANT19_OLD='~(|head_valid) & ~out_valid & (&(in_empty & ~in_valid))' \
#        MUTANT19_NEW="1'b1"
MUTANT19_LINE := 107
MUTANT19_OLD  ?= ~(|head_valid)
MUTANT19_NEW  ?= ~head_valid[0]
MUTANT19_TOP  := ctr_spill_c1_path
MUTANT19_RUN   = $(MUTANT_DIR)/m19
MUTANT19_RTL  := rtl/ctr_pkg.sv rtl/ctr_spill_buffer.sv rtl/ctr_round_robin.sv rtl/ctr_spill_link.sv \
                 rtl/ctr_spill_final.sv

.PHONY: eqcheck-mutants eqcheck-mutant19 eqcheck-mutant96 eqcheck-mutant90 eqcheck-mutant99 mutant-equivalence

eqcheck-mutants: eqcheck-mutant19

# Name used by the Makefile
mutant-equivalence: eqcheck-mutants

eqcheck-mutant19: tools/eqcheck_mutant.yaml scripts/plant_mutant.tcl scripts/$(MUTANT19_TOP).sv \
                  rtl/ctr_spill_column.sv $(MUTANT19_RTL)
	rm -rf $(MUTANT19_RUN)/inputs
	tclsh scripts/plant_mutant.tcl rtl/ctr_spill_column.sv $(MUTANT19_LINE) "$(MUTANT19_OLD)" \
	    "$(MUTANT19_NEW)" $(MUTANT19_RUN)/source/ctr_spill_column.sv
	$(call mutant_synth,$(MUTANT19_TOP),$(MUTANT19_RUN)/inputs/design.v, \
	    $(MUTANT19_RTL) rtl/ctr_spill_column.sv scripts/$(MUTANT19_TOP).sv)
	$(call mutant_synth,$(MUTANT19_TOP),$(MUTANT19_RUN)/inputs/mutant.v, \
	    $(MUTANT19_RTL) $(MUTANT19_RUN)/source/ctr_spill_column.sv scripts/$(MUTANT19_TOP).sv)
	$(call mutant_prove,$(MUTANT19_TOP),$(MUTANT19_RUN))

# ----------------------------------------------------------------------------
# Mutant 96: host_aborted of u_part1 without the maintenance enable
# ----------------------------------------------------------------------------

# The partition alone lets bist_mode pulse for a few cycles, which shows the
# mutant, so it is compared inside the top's memory test sequencing: the
# scheduler and the column registers as in the top, with the other
# partitions' done levels and the spill path free. The search ends without
# an answer (exit 2) after about 760 s, so this target stays out of
# eqcheck-mutants, and the mutant is settled by the property proof of the
# Makefile's formal-host-abort target.
MUTANT96_LINE := 455
MUTANT96_OLD  ?= !maint_enable;
MUTANT96_NEW  ?= 1'b1;
MUTANT96_TOP  := ctr_part_bist_env
MUTANT96_RUN   = $(MUTANT_DIR)/m96
MUTANT96_RTL  := $(filter-out rtl/ctr_part_registers.sv,$(PART_RTL)) rtl/ctr_bist_scheduler.sv rtl/ctr_sync.sv

eqcheck-mutant96: tools/eqcheck_mutant.yaml scripts/plant_mutant.tcl scripts/$(MUTANT96_TOP).sv \
                  rtl/ctr_part_registers.sv $(MUTANT96_RTL)
	rm -rf $(MUTANT96_RUN)/inputs
	tclsh scripts/plant_mutant.tcl rtl/ctr_part_registers.sv $(MUTANT96_LINE) "$(MUTANT96_OLD)" \
	    "$(MUTANT96_NEW)" $(MUTANT96_RUN)/source/ctr_part_registers.sv
	$(call mutant_synth,$(MUTANT96_TOP),$(MUTANT96_RUN)/inputs/design.v, \
	    $(MUTANT96_RTL) rtl/ctr_part_registers.sv scripts/$(MUTANT96_TOP).sv)
	$(call mutant_synth,$(MUTANT96_TOP),$(MUTANT96_RUN)/inputs/mutant.v, \
	    $(MUTANT96_RTL) $(MUTANT96_RUN)/source/ctr_part_registers.sv scripts/$(MUTANT96_TOP).sv)
	$(call mutant_prove,$(MUTANT96_TOP),$(MUTANT96_RUN))

# ----------------------------------------------------------------------------
# Mutant 90 of the partition: quiesce exit of the BIST sequence
# ----------------------------------------------------------------------------

# The mutant differs from the design only once bist_mode has fallen in the
# quiesce state, and only the top's order of bist_mode and bist_start hides
# it, so it is compared inside the same sequencing as mutant 96. The search
# ends without an answer (exit 2) after about 810 s, so this target stays
# out of eqcheck-mutants, and the mutant is settled by the property proof
# of the Makefile's formal-sequence-start target.
MUTANT90_LINE := 562
MUTANT90_OLD  ?= !bist_mode_q && !bist_start_q
MUTANT90_NEW  ?= 1'b0
MUTANT90_TOP  := ctr_part_bist_env
MUTANT90_RUN   = $(MUTANT_DIR)/m90
MUTANT90_RTL  := $(filter-out rtl/ctr_part.sv,$(PART_RTL)) rtl/ctr_bist_scheduler.sv rtl/ctr_sync.sv

eqcheck-mutant90: tools/eqcheck_mutant.yaml scripts/plant_mutant.tcl scripts/$(MUTANT90_TOP).sv \
                  rtl/ctr_part.sv $(MUTANT90_RTL)
	rm -rf $(MUTANT90_RUN)/inputs
	tclsh scripts/plant_mutant.tcl rtl/ctr_part.sv $(MUTANT90_LINE) "$(MUTANT90_OLD)" \
	    "$(MUTANT90_NEW)" $(MUTANT90_RUN)/source/ctr_part.sv
	$(call mutant_synth,$(MUTANT90_TOP),$(MUTANT90_RUN)/inputs/design.v, \
	    $(MUTANT90_RTL) rtl/ctr_part.sv scripts/$(MUTANT90_TOP).sv)
	$(call mutant_synth,$(MUTANT90_TOP),$(MUTANT90_RUN)/inputs/mutant.v, \
	    $(MUTANT90_RTL) $(MUTANT90_RUN)/source/ctr_part.sv scripts/$(MUTANT90_TOP).sv)
	$(call mutant_prove,$(MUTANT90_TOP),$(MUTANT90_RUN))

# ----------------------------------------------------------------------------
# Mutant 99 of the partition: meter lane busy without stage C
# ----------------------------------------------------------------------------

# The mutant lets the quiet flag rise for one cycle while a lone refill is
# in stage C, which answers a withdrawn host access early, so it shows at
# the ring port. The partition is compared whole with its pins free, the
# checker finds a difference (exit 1), and this target stays out of
# eqcheck-mutants.
MUTANT99_LINE := 791
MUTANT99_OLD  ?= (c_op != OP_NONE)
MUTANT99_NEW  ?= 1'b0
MUTANT99_RUN   = $(MUTANT_DIR)/m99
MUTANT99_RTL  := $(filter-out rtl/ctr_meter_lane.sv,$(PART_RTL))

eqcheck-mutant99: tools/eqcheck_mutant.yaml scripts/plant_mutant.tcl rtl/ctr_meter_lane.sv $(MUTANT99_RTL)
	rm -rf $(MUTANT99_RUN)/inputs
	tclsh scripts/plant_mutant.tcl rtl/ctr_meter_lane.sv $(MUTANT99_LINE) "$(MUTANT99_OLD)" \
	    "$(MUTANT99_NEW)" $(MUTANT99_RUN)/source/ctr_meter_lane.sv
	$(call mutant_synth,ctr_part,$(MUTANT99_RUN)/inputs/design.v,$(MUTANT99_RTL) rtl/ctr_meter_lane.sv)
	$(call mutant_synth,ctr_part,$(MUTANT99_RUN)/inputs/mutant.v, \
	    $(MUTANT99_RTL) $(MUTANT99_RUN)/source/ctr_meter_lane.sv)
	$(call mutant_prove,ctr_part,$(MUTANT99_RUN))
