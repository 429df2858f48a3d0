run,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc
