run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
layout_grid,2026-12-21,floorplan,,,,,,,
layout_place_first,2026-12-21,detailed placement,10.5,0.0,-13.2,0.0991,,10554.9,58911
layout_place_new_netlist,2026-12-21,detailed placement,-12.4,-12.4,-12.2,0.0985,,10514.7,57859
layout_place_repair,2026-12-21,detailed placement,62.2,0.0,-12.5,0.0985,,10486.1,57377
layout_place_margin_netlist,2026-12-21,detailed placement,63.8,0.0,-14.0,0.0985,,10476.3,56933
