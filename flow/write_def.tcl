read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)

# NETLIST WITHOUT PHYSICAL-ONLY CELLS
# Taps, fillers and decaps have no timing view, so the netlist for equivalence leaves them out.
if {[info exists ::env(NETLIST_FILE)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[lsearch {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} [$master getType]] >= 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST_FILE)
}
