source flow/procs.tcl
source scripts/scan_stitch.tcl

read_kit SS
read_db $out/floorplan.odb
read_mode all 0

# FIRST PLACEMENT
# Wire length alone from the seeded places, to give the registers places to
# stitch by.
global_placement -skip_initial_place -density 0.65 -skip_routability

# CHAINS
scan_stitch $out/chains.txt loops
save_stage stitch
