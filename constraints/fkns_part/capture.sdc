# ------------------------------------------------------------------------------
# capture.sdc   Partition constraints, scan capture mode
# ------------------------------------------------------------------------------

set sdc_mode    capture
set sdc_drivers 1

source constraints/fkns_part/fkns_part.sdc
