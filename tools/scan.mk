# ============================================================================
# scan.mk
# Scan flush simulation command lines
# ============================================================================

POPPY ?= poppy

# ----------------------------------------------------------------------------
# Netlists after stitching and their chain orders
# ----------------------------------------------------------------------------

PART_SCAN_NETLIST ?= $(PART_DIR)/final.v
PART_SCAN_CHAINS  ?= $(PART_DIR)/scan_chains.txt
TOP_SCAN_NETLIST  ?= $(BUILD)/ctr_top_be/final.v
TOP_SCAN_CHAINS   ?= $(TOP_DIR)/scan_chains.txt
SCAN_FLUSH_DIR    ?= $(BUILD)/scan_flush

# Partition p's chains enter the top at scan_in[14 + 12 p]
PART_SCAN_OFFSETS := 14 26 38 50 62 74 86 98

# ----------------------------------------------------------------------------
# Flush runs
# ----------------------------------------------------------------------------

# The run passes only if the simulator ends without error and its last line
# is the testbench's pass line.
scan_flush_run = taskset -c $(CPUS) $(POPPY) sim -f $(1)/files.f --top scan_flush --timescale 1ns/1ps \
	    -nospecify --threads $(THREADS) +lengths=$(1)/lengths.hex > $(1)/flush.log 2>&1; \
	status=$$?; grep -h '^scan_flush: \|^SCAN FLUSH' $(1)/flush.log | grep -v ' 0 errors$$' | tail -n 12; \
	test $$status -eq 0 && tail -n 1 $(1)/flush.log | grep -q '^SCAN FLUSH PASS'

.PHONY: scan-flush scan-flush-part scan-flush-top

scan-flush: scan-flush-part scan-flush-top

scan-flush-part: $(PART_SCAN_NETLIST) $(PART_SCAN_CHAINS)
	tclsh scripts/scan_flush.tcl $(SCAN_FLUSH_DIR)/ctr_part ctr_part clk $(PART_SCAN_NETLIST) $(PART_SCAN_CHAINS)
	$(call scan_flush_run,$(SCAN_FLUSH_DIR)/ctr_part)

scan-flush-top: $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAINS) $(PART_SCAN_NETLIST) $(PART_SCAN_CHAINS)
	tclsh scripts/scan_flush.tcl $(SCAN_FLUSH_DIR)/ctr_top ctr_top scan_clk $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAINS) \
	    $(addprefix $(PART_SCAN_CHAINS)@,$(PART_SCAN_OFFSETS)) +$(PART_SCAN_NETLIST)
	$(call scan_flush_run,$(SCAN_FLUSH_DIR)/ctr_top)
