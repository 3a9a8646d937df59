# Parasitics of a routed database
# This runs in a session of its own, because extraction drops the router's patches from the database in memory.

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
file delete -force $::env(EXTRACT_SPEF)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  error "no parasitics were extracted from $::env(EXTRACT_DB)"
}
