# ============================================================================
# tools.mk
# Make fragments of the installed tools
# ============================================================================

include tools/gatesyn.mk
include tools/laypnr.mk
-include tools/poppy.mk
-include tools/eqcheck.mk
-include tools/eqcheck_mutants.mk
-include tools/scan.mk
-include tools/bist_gate.mk
-include tools/reset_x.mk

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck signoff verilator yosys sby openroad tclsh python3

check-tools:
	@for command in $(TOOL_COMMANDS); do \
	    command -v $$command >/dev/null || { echo "missing tool: $$command" >&2; exit 1; }; \
	done
	@echo "tools: $(TOOL_COMMANDS) found"
