# Procedures shared by the three sessions of the timing ECO:
# flow/scripts/eco.tcl (repair), eco_route.tcl (detailed route) and
# eco_report.tcl (extraction and timing after the route)

# Loads a database with the slow, typical and fast corners
proc load_eco_corners {odb} {
  global corners
  set corners {SS TT FF}
  set ::clock_tree_built 1
  load_stage_corners $odb $corners
  set_propagated_clock [all_clocks]
}

# Parasitics. The SDC is read again once they are in, because its port
# budgets take their reference register from the clock arrivals at the time
# it is read, and read before the SPEF it left hold at FF 12.7 ps
# optimistic on the input ports. The SPEF is then read once more for the
# SDC's loads.
proc read_parasitics {spef} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
proc read_extracted {spef} {
  read_parasitics $spef
  read_sdc constraints/heron_gru_func.sdc
  set_propagated_clock [all_clocks]
  read_parasitics $spef
}
# Extraction orders the session's wires again, so a session that extracts
# saves no database (flow/scripts/eco_extract.tcl)
proc extract {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_extracted $spef
}
# Slack per corner, in ps. Shift mode differs from the functional one in
# scan_en, the clock period and the scan ports' -max budgets. Its hold
# checks are taken with scan_en free rather than at 1, because an ICG whose
# SE is held at 1 passes no edge in OpenSTA and would leave the gated
# registers untimed, so the last column covers the hold checks of both modes.
proc slack_rows {stage} {
  global corners
  unset_case_analysis [get_ports scan_en]
  foreach corner $corners {
    dict set shift_hold $corner [worst_slack -corner $corner -min]
  }
  set_case_analysis 0 [get_ports scan_en]
  set rows {}
  foreach corner $corners {
    lappend rows [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min] \
      [dict get $shift_hold $corner]]
  }
  puts [join $rows \n]
  return $rows
}

# The nets of a pin, added to a dict of nets by name
# The dict is changed in place: passed by value, it was copied on every
# call, and the repair session spent over 40 minutes on those copies
proc net_on {var iterm} {
  upvar 1 $var nets
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
}
proc destroy_wires {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
