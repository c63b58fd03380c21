# ------------------------------------------------------------------------------
# free.sdc   Partition constraints, scan and test ports free
# ------------------------------------------------------------------------------

set sdc_mode    free
set sdc_drivers 1

source constraints/fkns_part/fkns_part.sdc
