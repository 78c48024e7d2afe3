# HELD WIRES
# The router writes every net back as ROUTED, so held wires are marked FIXED again
# before each run.
proc route_held {nets report} {
  dict for {name net} $nets {
    fix_wire $net
  }
  detailed_route -output_drc $report -verbose 1
}

# The antenna repair reroutes what it changes through the incremental global
# router, and on the closure top that took away the wire of a held gated leaf net
# (clknet_4_1__leaf_clk_gated_48), which was then never routed again. Held nets
# are special while the repair runs, so that the router passes them by.
proc repair_antennas_held {nets args} {
  dict for {name net} $nets {
    $net setSpecial
  }
  set repaired [repair_antennas {*}$args]
  dict for {name net} $nets {
    $net clearSpecial
  }
  return $repaired
}
