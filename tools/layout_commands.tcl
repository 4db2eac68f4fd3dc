# ROUTED REPAIR
# The router's own repair on extracted wires: it repairs, routes the changes,
# extracts again and takes back rounds that made things worse.
proc repair_extracted {args} {
  repair_routed_timing {*}$args
}

# WIRING AND ROUTABILITY
proc count_wiring_faults {} {
  return [check_wiring]
}

proc report_routability {file} {
  check_routability -report_file $file
}
