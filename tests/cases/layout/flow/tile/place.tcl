read_db $out/floorplan.odb
global_placement -density 0.6
detailed_placement
repair_timing -hold
save_stage place
