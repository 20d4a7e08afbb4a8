# Nets without wires after an incremental edit

# Signal nets of two or more pins that carry no wire
proc eco_wireless_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Incremental global route takes only the nets whose pins it saw change, and two nets that
# repair_design had split off once stayed without a wire. Each instance pin of such a net
# is connected again inside the incremental session, so that the router takes the net.
proc eco_mark_for_route {nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
