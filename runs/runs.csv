run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
01_floorplan,floorplan,,,,,,815163
02_placement,detailed placement,-7.10,-2517,0.29,,,761215
03_prebuffer,detailed placement,-5.87,-2014,0.33,,,761215
04_scan_ports,detailed placement,-5.87,-2015,0.46,,,761215
