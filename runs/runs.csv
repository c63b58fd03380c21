run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record
first-synthesis,fkns_part,synthesis,,,,,,10686.4,first-synthesis.rst
first-synthesis,fkns,synthesis,,,,,,2639.5,first-synthesis.rst
first-placement,fkns_part,place,-0.292,-63.98,0.000,0.099,,12162.9,first-placement.rst
first-placement,fkns,place,-0.754,-313.18,0.000,0.099,,3138.7,first-placement.rst
top-route-trial,fkns,cts,-0.141,-43.60,-0.076,,,3678.3,top-route-trial.rst
partition-route-trial,fkns_part,place,-0.116,-16.21,0.000,0.099,,12303.2,partition-route-trial.rst
partition-route-trial,fkns_part,cts,0.000,0.00,0.000,,,12683.0,partition-route-trial.rst
partition-route-trial,fkns_part,route,0.000,0.00,0.000,,0,12781.7,partition-route-trial.rst
partition-route-trial,fkns_part,sign-off (extracted),0.037,,0.010,,,,partition-route-trial.rst
top-route,fkns_part,place,-0.113,-11.55,0.000,,,12221.3,top-route.rst
top-route,fkns_part,cts,0.000,0.00,0.000,,,12637.2,top-route.rst
top-route,fkns_part,route,0.000,0.00,0.000,,0,12773.5,top-route.rst
top-route,fkns,place,-0.455,-226.49,0.000,,,3281.2,top-route.rst
top-route,fkns,cts,-0.028,-1.02,0.000,,,3588.5,top-route.rst
top-route,fkns,route,-0.018,-0.73,0.000,0,0,3776.7,top-route.rst
partition-signoff-parts,fkns_part,sign-off (extracted),0.032,,0.008,,,12774,partition-signoff-parts.rst
top-route,fkns,route (final),-0.005,-0.01,0.000,0,0,3794.4,top-route.rst
top-route,fkns,sign-off (extracted),-0.012,-0.21,0.009,,,,top-route.rst
rtl-timing-rounds (round 1),fkns_part,place,-0.090,-13.18,0.000,,,12145.8,rtl-timing-rounds.rst
rtl-timing-rounds (round 1),fkns,place,-0.909,-244.02,0.000,,,3144.9,rtl-timing-rounds.rst
rtl-timing-rounds (round 2),fkns_part,place,-0.066,-7.02,0.000,,,12190.9,rtl-timing-rounds.rst
rtl-timing-rounds (round 2),fkns,place,-0.570,-100.00,0.000,,,3143.7,rtl-timing-rounds.rst
rtl-timing-rounds (round 3),fkns,place,-1.649,-1623.00,0.000,,,,rtl-timing-rounds.rst
rtl-timing-rounds (round 4),fkns_part,place,-0.113,-11.55,0.000,,,12221.3,rtl-timing-rounds.rst
rtl-timing-rounds (round 4),fkns,place,-0.485,-16.18,0.000,,,3288.2,rtl-timing-rounds.rst
rtl-timing-rounds (round 5),fkns,place,-0.214,-18.24,0.000,,,3331.1,rtl-timing-rounds.rst
placement-repair,fkns_part,place (unrepaired),-0.113,-11.55,0.000,,,12221.3,placement-repair.rst
placement-repair,fkns_part,place,0.000,0.00,0.000,,,12307.1,placement-repair.rst
placement-repair,fkns,place (unrepaired),-0.134,-12.11,0.000,,,3311.7,placement-repair.rst
placement-repair,fkns,place,0.000,0.00,0.000,,,3382.9,placement-repair.rst
signoff-first,fkns_part,sign-off (extracted),,,,,,12699.8,signoff.rst
signoff-eco,fkns_part,eco,0.000,0.00,0.000,,0,12734.5,signoff.rst
signoff-final,fkns_part,sign-off (extracted),0.043,,0.009,,0,12734.5,signoff.rst
signoff-top-timing,fkns,sign-off (extracted),0.026,,-0.005,,,3880.5,signoff.rst
view-extraction,fkns,eco,0.000,0.00,0.000,,0,3827.9,view-extraction.rst
signoff-top-pre,fkns,sign-off (extracted),0.027,,0.013,,423,3827.9,signoff.rst
top-grid,fkns,eco,0.000,0.00,0.000,,0,3809.3,top-grid.rst
flat-timing,fkns with fkns_part,flat (extracted),0.008,,0.009,,,,signoff.rst
make-signoff-clean,fkns_part and fkns,sign-off (extracted),0.009,,0.009,,0,,signoff.rst
edge32-synthesis,fkns_part,synthesis,,,,,,9427.3,edge32-synthesis.rst
edge32-placement,fkns_part,place (before repair),-0.166,-22.06,0.000,,,9624.3,edge32-closure.rst
edge32-placement,fkns_part,place,0.000,0.00,0.000,,,9678.9,edge32-closure.rst
edge32-placement,fkns,place (before repair),-0.166,-22.57,0.000,,,3292.4,edge32-closure.rst
edge32-placement,fkns,place,0.000,0.00,0.000,,,3378.8,edge32-closure.rst
edge32-first-route,fkns,eco,0.000,0.00,0.000,,135,3833.5,edge32-closure.rst
edge32-strip-fence,fkns,sign-off (extracted),-0.028,,0.013,,,3833.5,edge32-closure.rst
edge32-strip-fence,fkns,sign-off (extracted),0.022,,0.014,,,,edge32-closure.rst
edge32-grid-halo,fkns,eco,0.000,0.00,0.000,,0,3803.1,edge32-closure.rst
edge32-partition-drop,fkns_part,sign-off (extracted),0.037,,0.012,,0,10060.1,edge32-closure.rst
edge32-signoff,fkns_part,sign-off (extracted),0.037,,0.012,,0,10060.1,edge32-signoff.rst
edge32-signoff,fkns,sign-off (extracted),0.007,,0.013,,0,3763.9,edge32-signoff.rst
edge32-flat-timing,fkns with fkns_part,flat (extracted),0.013,,0.012,,,,edge32-signoff.rst
release-1.0,fkns_part and fkns,sign-off (extracted),0.007,,0.012,,0,,release-1.0.rst
release-1.1-chains-on-tree,fkns_part,eco,0.000,0.00,0.000,,0,9906.7,release-1.1-layout.rst
release-1.1-chains-on-tree,fkns,eco,0.000,0.00,0.000,,0,3611.6,release-1.1-layout.rst
release-1.1-flop-threshold,fkns_part,eco,0.000,0.00,0.000,,0,9938.6,release-1.1-layout.rst
release-1.1-port-budgets,fkns_part,eco,0.000,0.00,0.000,,0,9907.4,release-1.1-layout.rst
release-1.1-port-budgets,fkns,eco,0.000,0.00,0.000,,0,3641.8,release-1.1-layout.rst
release-1.1-separate-pin-tree,fkns,eco,0.000,0.00,0.000,,0,3753.7,release-1.1-layout.rst
release-1.1-sram-clock-raised,fkns_part,eco,0.000,0.00,0.000,,0,9909.4,release-1.1-layout.rst
release-1.1-sram-clock-raised,fkns,eco,0.000,0.00,0.000,,0,3728.5,release-1.1-layout.rst
release-1.1-sram-latency-skew,fkns_part,eco,0.000,0.00,0.000,,0,10071.4,release-1.1-layout.rst
release-1.1-sram-latency-skew,fkns,eco,0.000,0.00,0.000,,0,3705.5,release-1.1-layout.rst
release-1.1-slew-50,fkns_part,eco,0.000,0.00,0.000,,0,9885.4,release-1.1-layout.rst
release-1.1-slew-50,fkns,eco,0.000,0.00,0.000,,0,3688.7,release-1.1-layout.rst
release-1.1-signoff,fkns_part,sign-off (extracted),0.030,,0.012,,0,9885.4,release-1.1.rst
release-1.1,fkns_part,sign-off (extracted),0.030,,0.012,,0,9885.4,release-1.1.rst
release-1.1,fkns,sign-off (extracted),0.007,,0.015,,0,3688.4,release-1.1.rst
release-1.1-flat-timing,fkns with fkns_part,flat (extracted),0.007,,0.012,,,,release-1.1.rst
clock-distribution-1.2,fkns,eco,0.000,0.00,0.000,,0,3735.7,clock-distribution-1.2.rst
release-1.2-signoff,fkns_part,sign-off (extracted),0.033,,0.010,,0,9969.1,release-1.2.rst
release-1.2-signoff,fkns,sign-off (extracted),0.008,,0.014,,0,3735.7,release-1.2.rst
release-1.2-flat-timing,fkns with fkns_part,flat (extracted),0.0065,,0.0070,,,,release-1.2.rst
as-drawn-1.2,fkns with fkns_part,flat (risers as drawn),0.0065,,0.0122,,,,as-drawn-1.2.rst
partition-clock-1.3,fkns_part,sign-off (extracted),0.033,,0.0135,,0,9972.3,partition-clock-1.3.rst
top-clock-1.3,fkns,sign-off (extracted),0.038,,0.0084,,0,3557.3,top-clock-1.3.rst
top-clock-1.3-flat-timing,fkns with fkns_part,flat (extracted),0.0237,,0.0090,,,,top-clock-1.3.rst
eco-early-1.4,fkns_eco,early (synthesized netlist),,,,,,,eco-constraints-1.4.rst
eco-layout-1.4-first,fkns_eco,ECO route (router's timing),-0.2521,,,,0,3557.3,eco-layout-1.4.rst
eco-layout-1.4,fkns_eco,sign-off (extracted),-0.0687,-0.0687,0.0084,,0,3557.3,eco-layout-1.4.rst
release-1.4,fkns_part,sign-off (extracted),0.0329,,0.0135,,0,9972.3,release-1.4.rst
release-1.4,fkns,sign-off (extracted),0.0378,,0.0084,,0,3557.3,release-1.4.rst
release-1.4,fkns_eco,sign-off (extracted),-0.0687,-0.0687,0.0084,,0,3557.3,release-1.4.rst
release-1.4-flat-timing-eco,fkns_eco with fkns_part,flat (extracted),-0.1273,,0.0090,,,,release-1.4.rst
early-constraints-1.5,fkns,early (synthesized netlist),,,,,,,early-constraints-1.5.rst
reset-branches-1.5-gr,fkns,global route trial (placed),,,,,,,reset-branches-1.5.rst
reset-branches-1.5-v2,fkns,sign-off (extracted),0.0149,,0.0065,,0,3582.2,reset-branches-1.5.rst
reset-branches-1.5-v3,fkns,sign-off (extracted),0.0649,,0.0075,,0,3571.1,reset-branches-1.5.rst
reset-branches-1.5-flat,fkns with fkns_part,flat (extracted),0.0251,,0.0075,,,,reset-branches-1.5.rst
release-1.5,fkns_part,sign-off (extracted),0.0329,,0.0135,,0,9972.3,release-1.5.rst
release-1.5,fkns,sign-off (extracted),0.0649,,0.0075,,0,3571.1,release-1.5.rst
release-1.5-flat-timing,fkns with fkns_part,flat (extracted),0.0251,,0.0075,,,,release-1.5.rst
shift-readback-1.5-layout,fkns,hand-off readback in shift (extracted),-2.1660,,-0.0479,,,,release-1.6.rst
hold-margin-3-trial,fkns,hand-off readback (extracted),0.0146,,0.0115,,,,release-1.6.rst
release-1.6,fkns_part,sign-off (extracted),0.0303,,0.0112,,0,9962.2,release-1.6.rst
release-1.6,fkns,sign-off (extracted),0.0146,,0.0115,,0,3584.3,release-1.6.rst
release-1.6-flat-timing,fkns with fkns_part,flat (extracted),0.0151,,0.0112,,,,release-1.6.rst
release-1.6-release-run,fkns_part,sign-off under the release bars (extracted),0.0303,,0.0112,,0,9962.2,release-1.6.rst
release-1.6-release-run,fkns,sign-off under the release bars (extracted),0.0146,,0.0115,,0,3584.3,release-1.6.rst
release-1.6-release-run-flat-timing,fkns with fkns_part,flat (extracted),0.0151,,0.0112,,,,release-1.6.rst
