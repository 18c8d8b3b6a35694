read_db $::env(EQUIVALENCE_ODB)

# fill, tap and decap cells carry no signal
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQUIVALENCE_NETLIST)
