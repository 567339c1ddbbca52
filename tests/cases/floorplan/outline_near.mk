# Outline one database unit off
# The die of outline_bad.def and its core with the top 0.001 um higher, so that only an exact
# comparison fails.
export DIE_AREA = 0 0 280.000 70.000
export CORE_AREA = 2.000 22.830 277.724 63.601
export FLOORPLAN_UTILIZATION = 50
export FLOORPLAN_ASPECT = 4
export SRAM_CHANNEL = 8.0
export SRAM_GAP = 1.5
export WEST_STRIP = 15.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
