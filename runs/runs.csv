run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,tracker_loop_ps,utilization_pct,record
synthesis_wq4,synthesis,-52.4,-4785.0,,,,21138.5,26630,,,first_synthesis.rst
synthesis_wq5,synthesis,-89.7,-4498.7,,,,21524.0,28360,,,first_synthesis.rst
placement_first,placement,71.2,0,20.5,0.098,not routed,23098,,106.0,48.7,placement_repair.rst
placement_repair_trial,placement,119.0,0,,0.098,not routed,23034,,128.3,,placement_repair.rst
placement_repair,placement,144.1,0,18.3,0.099,not routed,23039,34568,157.8,48.7,placement_repair.rst
