# Result lines of the project's own checks

# One line per item, "STATUS CHECK ITEM: DETAIL", where CHECK is the
# calling script's check_name. PASS, FAIL or INFO; each FAIL is counted.
set failures 0
proc result {status item detail} {
  global failures check_name
  puts "$status $check_name $item: $detail"
  if {$status eq "FAIL"} {
    incr failures
  }
}

# A check that cannot read its inputs fails at once
proc give_up {detail} {
  result FAIL inputs $detail
  exit 1
}
