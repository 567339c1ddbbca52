# Floorplan settings that hold for stack_bad.def, so that only its planted fault above M7 fails
export FLOORPLAN_UTILIZATION = 50
export FLOORPLAN_ASPECT = 4
export SRAM_CHANNEL = 8.0
export SRAM_GAP = 1.5
export WEST_STRIP = 15.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
