# The hand-off layout at one corner, with sign-off's parasitics of that corner

source [file join [file dirname [info script]] settings.tcl]

set corner [setting_from_env HANDOFF_CORNER slow]
set spef [setting_from_env HANDOFF_SPEF ""]
set handoff [setting_from_env HANDOFF_DIR $root/build/handoff]
if {![file exists $spef]} {
  error "no SPEF for the $corner corner: '$spef'"
}
file mkdir $handoff

set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $macro_cells {
  lappend typ_libs $kit/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib
}
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "unknown corner '$corner'"
}
set libs [dict get $corner_libs $corner]

# Only this corner's libraries are loaded. With several corners in one
# session the fast views take the slow clock arrivals.
foreach lib $libs {
  read_liberty $lib
}
read_db $results/9_eco.odb
set ::clock_tree_built 1

# The port budgets of the constraints follow the clock arrivals, so the
# parasitics are read before the constraints, and again after them for
# the loads that they set.
read_spef $spef
