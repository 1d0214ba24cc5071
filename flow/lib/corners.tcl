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

# Extracted wires at both corners. extract_parasitics alone leaves the
# timing engine without wire parasitics, so the SPEF is written and read
# back, once for each corner.
proc read_extracted_parasitics {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
