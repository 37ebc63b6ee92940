# Names of clones made by the tree builder's gate cloning. It names a clone
# by prefixing the original's full name with its '/' left unescaped, as in
# clone_1_u_mac_array/lane_slice\[3\].weight_gate/gate, so that the name
# reads as a path through a module instance that does not exist. The SPEF
# writers then write it as a path, and read_spef finds neither the clone nor
# its net (STA-1648/1650 in route-04's global route). Every other object made
# in the top module escapes its '/' (clkbuf_3_7__f_u_halo\/u_port\/capture_clk).
# This gives such objects the same escaping. A name whose first path element
# is a module instance of the top is a real path and is left alone.

# Escapes each '/' in a name that has no backslash before it
proc escape_path_separators {name} {
  regsub -all {(^|[^\\])/} $name {\1\\/} name
  # A second pass catches a '/' that followed one just escaped
  regsub -all {(^|[^\\])/} $name {\1\\/} name
  return $name
}

# The name's first element up to an unescaped '/', or "" when there is none
proc first_path_element {name} {
  if {[regexp {^((?:[^/\\]|\\.)*)/} $name -> head]} { return $head }
  return ""
}

proc escape_clone_names {} {
  set block [ord::get_db_block]
  set top [$block getTopModule]
  set instances {}
  foreach modinst [$top getChildren] { dict set instances [$modinst getName] 1 }
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set head [first_path_element $name]
    if {$head ne "" && [$inst getModule] eq $top && ![dict exists $instances $head]} {
      set new [escape_path_separators $name]
      puts "escape_clone_names: instance $name -> $new"
      $inst rename $new
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set head [first_path_element $name]
    if {$head ne "" && ![dict exists $instances $head]} {
      set new [escape_path_separators $name]
      puts "escape_clone_names: net $name -> $new"
      $net rename $new
      incr renamed
    }
  }
  puts "escape_clone_names: $renamed names escaped"
  return $renamed
}
