# ============================================================================
# scan_insert.tcl   Swap plain flops for their scan twins
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same threshold flavour. Both have only QN,
# so the data path keeps its polarity and only the chain inverts. The reset
# synchronizer flops (DFFASRHQNx1) have no twin and stay off the chains.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_insert: no scan_en net in $level"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_insert: no scan twin for $master_name"
  }

  # Keep the nets, then rebuild the instance under its own name, so that
  # registers still pair by name with the RTL
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {$swapped == 0} {
  error "scan_insert: no flop was swapped in $level"
}
puts "scan_insert: $swapped flops swapped for scan flops"
