# ------------------------------------------------------------------------------
# func.sdc   Top-level constraints, functional mode
# ------------------------------------------------------------------------------

set sdc_mode    func
set sdc_drivers 1

source constraints/fkns/fkns.sdc
