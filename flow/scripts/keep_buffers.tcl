# Timing repair keeps the buffers that repair_design placed. Its buffer removal, the first move
# of a setup repair, took the buffers that repair_design had put beside the slices' chain inputs:
# in a trial of the top with budget views, u_slice_ne/scan_in[1] was driven from 3 um away after
# placement, 90 um after the tree stage and 190 um after global routing, at 354 ps of slew
# against the view's 30 ps, and no repair_design ran after the removals. Release-3's flat
# timing missed setup on the same pins for the same slew.
if {[info exists ::env(REPAIR_KEEP_BUFFERS)] && $::env(REPAIR_KEEP_BUFFERS)} {
  set ::env(SKIP_BUFFER_REMOVAL) 1
  utl::info FLW 993 "timing repair: buffer removal skipped"
}
