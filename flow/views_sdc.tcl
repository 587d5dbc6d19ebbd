# one mode's SDC for the hand-off, with the port budgets resolved on the routed tree at both corners
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
unset -nocomplain ::env(HDEC_TEST_FREE)
source $::env(HDEC_PROJECT)/constraints/$::env(HDEC_MODE).sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/views/hdec_$::env(HDEC_MODE).sdc
