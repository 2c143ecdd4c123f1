run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
top_floorplan_power,2026-12-22,pbw_top,floorplan,,,,,,,18457,PDN-0179 channels then PSM-0069 on VDD_PB; fixed by zero tap halo and M9 bridges across the spine (estimated slice abstract)
top_place_first,2026-12-22,pbw_top,detail_place,-452,-7478,-6,,,2700,19848,estimated slice abstract; worst path is the arbiter's AW address adder mapped as a half-adder ripple
top_floorplan_views,2026-12-22,pbw_top,floorplan,,,,,,,18264,first floorplan on the slice's own views (103.68 um square) with ADDER_MAP_FILE empty; macros legal and every supply connected
