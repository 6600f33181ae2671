# Slow and fast corners in one session, for the repairs after the tree. The grade SDC of the session's CORNER
# applies at both, so the slow corner's derates also time the fast one, which only adds hold margin there.
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach list [list $::env(GRADE_DIR)/libs_$corner.txt $::env(GRADE_DIR)/macro_libs.txt] {
    set handle [open $list]
    foreach lib [split [string trim [read $handle]]] {
      read_liberty -corner $corner $lib
    }
    close $handle
  }
}
