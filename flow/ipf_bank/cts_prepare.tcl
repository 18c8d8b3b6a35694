# clock gates at the drive of the tree's buffers, in SLVT like them
# the wrapper instantiates the smallest gate, which is slow into the buffers behind it, and the tree
# balances every other branch to the gated ones
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 956 "$gates clock gates resized to [$gate_master getName]"

source [file join [file dirname [info script]] .. common cts_prepare.tcl]
