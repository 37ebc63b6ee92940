# Hand-off views of the routed block, one view and corner a session

source flow/scripts/load.tcl

foreach name {VIEW VIEWS_ODB VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views.tcl needs $name in the environment"
  }
}
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

proc corner_of_run {} {
  if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF}} {
    error "views.tcl needs CORNER set to SS or FF for this view"
  }
  return $::env(CORNER)
}

proc mode_of_run {} {
  if {![info exists ::env(MODE)] || $::env(MODE) ni {func shift}} {
    error "views.tcl needs MODE set to func or shift for this view"
  }
  return $::env(MODE)
}

switch $view {
  lef {
    set raw $views_dir/heron_gru.lef.raw
    write_abstract_lef -bloat_occupied_layers $raw

    # The bloated M9 obstruction would cover the supply pins, which are the
    # only M9 shapes of the block (signals end at M7), so it is dropped to
    # leave the pins open to the grid above.
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $top_supply_layer} continue
          if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]] == 0} {
            error "[$net getName] has a $top_supply_layer shape but is no supply pin"
          }
        }
      }
    }
    set in [open $raw]
    set lines [split [read $in] \n]
    close $in
    set kept {}
    set in_obs 0
    set skip 0
    set dropped 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
      if {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set skip 0
      }
      if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer eq $top_supply_layer}]
        incr dropped $skip
      }
      if {!$skip} { lappend kept $line }
    }
    if {$dropped != 1} { error "expected one $top_supply_layer obstruction in $raw, found $dropped" }
    set out [open $views_dir/heron_gru.lef w]
    puts -nonewline $out [join $kept \n]
    close $out
    file delete $raw
  }

  netlist - netlist_pwr {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
          lappend physical [$master getName]
        }
      }
    }
    if {$view eq "netlist"} {
      write_verilog -remove_cells $physical $views_dir/heron_gru.v
    } else {
      write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/heron_gru_pwr.v
    }
  }

  spef {
    # The kit has one extraction rule set (model index 0), so the SS and FF
    # SPEF files differ only in their date line. Both are written so that
    # every timing corner has its own file name.
    set corner [corner_of_run]

    # A signal net without a wire would go into the views as an ideal net,
    # so any such net stops the run
    set open_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
    }
    if {[llength $open_nets]} {
      error "[llength $open_nets] signal nets have no routed wire, for example [lindex $open_nets 0]"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/heron_gru_$corner.spef

    # The date line is the only part that changes from one build to the
    # next, and it would change the manifest's hash with it
    exec sed -i {1,10s/^\*DATE .*/*DATE "none"/} $views_dir/heron_gru_$corner.spef
  }

  lib {
    set corner [corner_of_run]
    read_libs $corner
    read_spef $views_dir/heron_gru_$corner.spef

    # write_timing_model adds the delay of the clock port's driving cell to
    # every arc of the model, so the model is made from a copy of the
    # functional constraints without set_driving_cell. The line covers the
    # data inputs too, whose arcs then start at the pin as well, because the
    # integrator's own drivers are timed into the pin capacitance.
    set sdc $views_dir/heron_gru_func_model.sdc
    set in [open constraints/heron_gru_func.sdc]
    set text [read $in]
    close $in
    set found [regsub -all -line {^set_driving_cell .*\n} $text {} text]
    if {$found != 1} { error "expected one set_driving_cell line in constraints/heron_gru_func.sdc, found $found" }

    # write_timing_model sets the port loads aside, but the arrivals that it
    # starts each output table from keep the load of the SPEF read after
    # set_load, and the table adds the load once more. The model is made
    # without the outside load.
    set found [regsub -all -line {^set_load .*\n} $text {} text]
    if {$found != 1} { error "expected one set_load line in constraints/heron_gru_func.sdc, found $found" }
    set out [open $sdc.$corner w]
    puts $out "# generated by flow/scripts/views.tcl from constraints/heron_gru_func.sdc without set_driving_cell and set_load"
    puts -nonewline $out $text
    close $out
    file rename -force $sdc.$corner $sdc

    # The port loads of the constraints are timed right only with the SPEF
    # read after them
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $views_dir/heron_gru_$corner.spef

    # write_timing_model takes the clock-to-output paths from the arrivals
    # that the timer already holds, and those date from the reference-pin
    # search inside the constraints, before the SPEF was read again. Without
    # a fresh search every output came out 9 to 89 ps early (route-01).
    report_worst_slack -max
    report_worst_slack -min
    set lib $views_dir/heron_gru_$corner.lib
    write_timing_model -library_name heron_gru_$corner -cell_name heron_gru $lib.raw
    report_worst_slack -max
    report_worst_slack -min

    # write_timing_model sets the constraints' derates aside as well, so
    # its arcs leave out 5 % of the clock and data delays, up to 45 ps at
    # SS (run views-02). Every setup, hold and clock-to-output arc is taken
    # again from the timer with the derates back in place.
    set derated {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
      foreach {side kind} {max setup min hold} {
        foreach edge {rise fall} {
          foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
            set start [lindex [get_property $end points] 0]
            set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [get_property $start arrival]}]
            set clock [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            set value [expr {$kind eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
            if {[dict exists $derated $name $kind $edge]} {
              set value [expr {max($value, [dict get $derated $name $kind $edge])}]
            }
            dict set derated $name $kind $edge $value
          }
        }
      }
    }
    foreach port [all_outputs] {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
          set path [$paths next]
          set arrival [sta::time_sta_ui [$path arrival]]
          set key [list [get_full_name $port] clock_to_output $edge]
          if {![dict exists $derated {*}$key] || $arrival > [dict get $derated {*}$key]} {
            dict set derated {*}$key $arrival
          }
        }
        $paths finish
      }
    }

    # Constraints take the derated value, and each output table moves by
    # the derate of its path, read at the pin's own load
    set in [open $lib.raw]
    set lines [split [read $in] \n]
    close $in
    set kinds {setup_rising setup hold_rising hold rising_edge clock_to_output}
    set kept {}
    set pin ""
    set kind ""
    set edge ""
    set index {}
    set replaced 0
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set kind "" }
      regexp {^\s*capacitance : ([0-9.]+);} $line -> load
      if {[regexp {timing_type : (\S+);} $line -> type]} {
        set kind [expr {[dict exists $kinds $type] ? [dict get $kinds $type] : ""}]
      }
      if {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint|transition)\(} $line -> first second]} {
        set edge [expr {$second eq "constraint" ? $first : $first eq "cell" ? $second : ""}]
        set index {}
      }
      regexp {index_1\("([^"]+)"\)} $line -> index
      if {$kind ne "" && $edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
        if {![dict exists $derated $pin $kind $edge]} { error "no derated $kind $edge path at $pin" }
        set target [dict get $derated $pin $kind $edge]
        set values [split [string map {" " ""} $values] ,]
        if {$kind eq "clock_to_output"} {
          set axis [split [string map {" " ""} $index] ,]
          for {set i 1} {$i < [llength $axis] - 1 && [lindex $axis $i] < $load} {incr i} {}
          lassign [lrange $axis $i-1 $i] x0 x1
          lassign [lrange $values $i-1 $i] y0 y1
          set shift [expr {$target - ($y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0))}]
          set values [lmap value $values { format %.5f [expr {$value + $shift}] }]
        } else {
          if {[llength $values] != 1} { error "$pin $kind $edge: expected a scalar constraint, found $values" }
          set values [list [format %.5f $target]]
        }
        set line "$head[join $values ,]$tail"
        set edge ""
        incr replaced
      }
      lappend kept $line
    }
    set out [open $lib w]
    puts -nonewline $out [join $kept \n]
    close $out
    file delete $lib.raw
    if {!$replaced} { error "no table of $lib.raw was derated" }
    puts "derated arcs: $replaced tables"
  }

  sdc {
    # Each mode's constraints as the timer holds them, with the reference
    # register of the port budgets written out by name, so that they can be
    # read without the helper that picks it. The pick is the one at SS.
    set mode [mode_of_run]
    read_libs SS
    read_spef $views_dir/heron_gru_SS.spef
    set ::clock_tree_built 1
    read_sdc constraints/heron_gru_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/heron_gru_$mode.sdc
  }

  default {
    error "unknown VIEW $view, expected lef, netlist, netlist_pwr, lib, spef or sdc"
  }
}
