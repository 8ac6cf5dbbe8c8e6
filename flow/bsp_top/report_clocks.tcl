# Core clock insertion of the routed top, both functional modes, from the extracted layout

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)

source [file join [file dirname [info script]] modes.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}

source [file join [file dirname [info script]] clock_report.tcl]
report_core_clock "final"
