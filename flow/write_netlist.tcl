read_db $::env(ODB_FILE)

# ports left out, as the scan outputs for a comparison in functional mode
set block [ord::get_db_block]
foreach pattern $::env(NETLIST_DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
