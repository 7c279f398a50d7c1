# ============================================================================
# laypnr_settings.tcl
# Router settings of the top's repair stages
# ============================================================================

# Repair would otherwise buffer block inputs and wires over the partitions
# against crosstalk, which no limit asks for, and fill the channels.
set_signoff_parts -noise_cures 0
