# ------------------------------------------------------------------------------
# shift.sdc   Partition constraints, scan shift mode
# ------------------------------------------------------------------------------

set sdc_mode    shift
set sdc_drivers 1

source constraints/fkns_part/fkns_part.sdc
