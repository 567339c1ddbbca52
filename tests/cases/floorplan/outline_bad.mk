# Fixed outline against outline_bad.def
# The outline of flow/config.mk, which outline_bad.def does not have; every other setting holds for it.
export DIE_AREA = 0 0 278.640 69.660
export CORE_AREA = 1.080 1.080 277.560 68.580
export FLOORPLAN_UTILIZATION = 50
export FLOORPLAN_ASPECT = 4
export SRAM_CHANNEL = 8.0
export SRAM_GAP = 1.5
export WEST_STRIP = 15.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
