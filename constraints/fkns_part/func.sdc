# ------------------------------------------------------------------------------
# func.sdc   Partition constraints, functional mode
# ------------------------------------------------------------------------------

set sdc_mode    func
set sdc_drivers 1

source constraints/fkns_part/fkns_part.sdc
