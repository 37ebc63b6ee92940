# Scan swap: every DFFHQN becomes the SDFH of the same drive and Vt, with
# SE on scan_en. SI is connected when the chains are stitched after
# global placement.

source flow/scripts/load.tcl
read_db $flow_dir/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # A new instance keeps the name, place and connections
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setLocation {*}$location
  $scan_inst setOrient $orient
  $scan_inst setPlacementStatus $status
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Nothing but the SRAMs may hold state outside the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "[$inst getName] ([$master getName]) is a register that cannot join a chain"
  }
}

global_connect
save_stage $flow_dir/4_scan.odb
