run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
p01_scan_data_timed,place,-6.58,-262.99,-,0.099,-,556010,50853
p02_no_placer_repair,place,-1.77,-25.38,-,0.099,-,491946,40460
p03_placer_repair_late,place,0.19,0.00,-,0.099,-,549511,49904
p04_placer_repair,place,0.11,0.00,-,0.099,-,550741,50400
p05_channels_held,place,0.37,0.00,0.30,0.0990,-,553485,50454
