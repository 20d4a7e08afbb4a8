# Scan flops: every DFFHQN becomes the SDFH of the same drive and threshold

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "no scan enable port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# odb swaps masters only between cells with the same pins, so each flop is created anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan twin SDFHx${drive}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

# Every other register would be left out of the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} [$master getName]]} {
    utl::error FLW 912 "[$inst getName] ([$master getName]) has no scan twin"
  }
}

utl::info FLW 913 "Scan: $swapped flops swapped for SDFH, SE on $::env(SCAN_ENABLE_PORT)"
