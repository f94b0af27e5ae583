# Runs one layout stage, ended by the checks that suit it

if {$::env(PNR_CHECKS) ne ""} {
  check_run $::env(PNR_CHECKS)
}
source $::env(PNR_STAGE)
