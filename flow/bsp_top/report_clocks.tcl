# Core clock insertion of the routed top, both functional modes, from the extracted layout

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)

# One extraction serves every scene, since the kit has one set of RC rules. It is read after the modes,
# so that the scenes of narrow and shift get it too.
source [file join [file dirname [info script]] modes.tcl]
read_spef $::env(SPEF)

source [file join [file dirname [info script]] clock_report.tcl]
report_core_clock "final"
