# Trial S1 probe (runs/buffer_chains.rst): on a clock-tree stage database (build/flow/cts.odb), time setup and
# hold at both corners, remove the hold repair's strings of five or more rebuffer* cells with
# flow/buffer_chains.tcl, and time again. Run from a checkout: openroad -exit -no_init -threads 4 THIS_FILE

source flow/corners.tcl
read_db build/flow/cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set block [ord::get_db_block]
source flow/buffer_chains.tcl

proc figures {tag} {
  foreach scene {slow fast} {
    puts [format "%s %s setup %.3f TNS %.2f hold %.3f TNS %.2f" $tag $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}
figures BEFORE
remove_repair_chains $block rebuffer 5
estimate_parasitics -placement
figures AFTER
report_checks -path_delay min -scene fast -group_path_count 5 -format end
report_checks -path_delay max -scene slow -group_path_count 5 -format end
