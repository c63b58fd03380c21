# ------------------------------------------------------------------------------
# shift.sdc   Top-level constraints, scan shift mode
# ------------------------------------------------------------------------------

set sdc_mode    shift
set sdc_drivers 1

source constraints/fkns/fkns.sdc
