# Kit views and design loading for the flow's own stages

source flow/settings.tcl

proc read_kit {corner} {
  global platform_dir vt_flavours sram_master
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_master.lef
  read_libs $corner
}

proc read_libs {corner} {
  global platform_dir vt_flavours sram_master
  suppress_message STA 1212
  set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  foreach vt $vt_flavours {
    set vt_name ${vt}VT
    foreach {group date} $dates {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
  }
  read_liberty $platform_dir/lib/NLDM/$sram_master.lib
}

proc load_stage {odb} {
  global dont_use platform_dir
  read_db $odb
  read_libs SS
  read_sdc constraints/heron_gru_func.sdc
  set_dont_use $dont_use
  source $platform_dir/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the power
  # grid analysis. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {odb} {
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

# The one SRAM of a role, by master and instance path
proc find_sram {role} {
  global sram_master sram_paths
  set path [dict get $sram_paths $role]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "$path." $name] == 0 || [string first "/$path." $name] >= 0 \
        || [string first "$path/" $name] == 0 || [string first "/$path/" $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $sram_master under $path (SRAM [string toupper $role]), found [llength $found]"
  }
  return [lindex $found 0]
}
