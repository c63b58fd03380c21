# ------------------------------------------------------------------------------
# free.sdc   Top-level constraints, scan and test ports free
# ------------------------------------------------------------------------------

set sdc_mode    free
set sdc_drivers 1

source constraints/fkns/fkns.sdc
