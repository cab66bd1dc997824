# Router check hooks

# Count the faults of the wiring
# The router checks every net's metal for opens, dead ends, rings and
# joints. OpenROAD has no such check, so there this hook counts nothing and
# the router's DRC check stands alone.
proc wiring_faults {} {
  return [check_wiring]
}
