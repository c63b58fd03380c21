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
