# Layer parasitics hook of the top's stages. It sets the platform's layer resistance and
# capacitance, and then reads the slices' early views (flow/scripts/budget_view.tcl) with
# read_liberty -min at each corner, so that the top's hold analysis and repair hold each slice
# output to its least budget. Setup still reads the budget views. The hand-off views, the final
# timing report and sign-off read neither.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty SLICE_EARLY_TIMING]} {
  foreach corner $::env(CORNERS) {
    set view $::env(SLICE_EARLY_TIMING)/sjf_slice_$corner.lib
    if {![file exists $view]} {
      utl::error FLW 925 "early views: no view $view"
    }
    read_liberty -corner $corner -min $view
  }
  utl::info FLW 926 "early views: the slices' hold analysis reads $::env(SLICE_EARLY_TIMING) at $::env(CORNERS)"
}
