# Parasitics of a routed database
# This runs in a session of its own, because extraction drops the router's patches from the database in memory.

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
file delete -force $::env(EXTRACT_SPEF) [file rootname $::env(EXTRACT_SPEF)]_slow.spef \
  [file rootname $::env(EXTRACT_SPEF)]_fast.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  error "no parasitics were extracted from $::env(EXTRACT_DB)"
}

# Copies for the slow and fast corners, with the capacitance scaled as the sign-off scales it for its max-RC and
# min-RC corners (1.12 and 0.88, the C_UNIT of its SPEF files). Only the header's unit changes.
set stream [open $::env(EXTRACT_SPEF)]
set text [read $stream]
close $stream
foreach {corner scale} {slow 1.12 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
  if {$count != 1} {
    error "the SPEF of $::env(EXTRACT_DB) has no capacitance unit of 1 PF to scale"
  }
  set stream [open [file rootname $::env(EXTRACT_SPEF)]_$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
}
unset text scaled
