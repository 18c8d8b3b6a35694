# scan flop swap, DFFHQN to its SDFH twin
# odb has no swap between masters with unlike pins, so each flop is built anew under its own name
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "no scan_en port"
}
set enable [$enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} $name -> suffix]} {
    continue
  }
  set twin [$db findMaster SDFH$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin SDFH$suffix for [$inst getName]"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

# any flop left without a twin would break a chain
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    utl::error FLW 912 "[$inst getName] ($name) has no scan twin"
  }
}
utl::info FLW 913 "swapped $swapped flops for scan flops"
