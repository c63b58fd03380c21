# ------------------------------------------------------------------------------
# views.sdc   Partition constraints for writing its timing views
# ------------------------------------------------------------------------------

# Scan and test ports are left free so that the views carry the shift arcs too,
# and no driving cell is set, because a view would count its delay into every
# arc.
set sdc_mode    free
set sdc_drivers 0

source constraints/fkns_part/fkns_part.sdc
