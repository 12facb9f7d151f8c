initialize_floorplan -die_area {0 0 12.84 6.42} -core_area {0 0 12.84 6.42} -site asap7sc7p5t
save_stage floorplan
