read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# one corner a session: several loaded at once mix their delays in the views
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
