# ============================================================================
# rcx.tcl
# Parasitics of a routed DEF by OpenROAD's extractor
# ============================================================================

# Env: FLOW_HOME, FLOW_EXTRA_LEFS for the views of hardened blocks, RCX_DEF
# and RCX_SPEF. The platform's via resistances go into the technology
# first, as its RC settings give them, and its extraction rules serve every
# corner.

source [file dirname [info script]]/platform.tcl
read_def $::env(RCX_DEF)

source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
