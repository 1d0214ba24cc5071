# Kit and partition views at the slow and the fast corner

proc read_both_corners {} {
  global memory_lib blackboxes
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner {L R}] [list $memory_lib]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach partition $blackboxes {
    foreach corner {SS FF} {
      read_liberty -corner $corner build/$partition/${partition}_$corner.lib
    }
  }
}
