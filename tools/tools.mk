# ============================================================================
# tools.mk
# Make fragments of the installed tools
# ============================================================================

include tools/gatesyn.mk
include tools/laypnr.mk
-include tools/poppy.mk
-include tools/eqcheck.mk
-include tools/scan.mk
