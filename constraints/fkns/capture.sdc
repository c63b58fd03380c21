# ------------------------------------------------------------------------------
# capture.sdc   Top-level constraints, scan capture mode
# ------------------------------------------------------------------------------

set sdc_mode    capture
set sdc_drivers 1

source constraints/fkns/fkns.sdc
