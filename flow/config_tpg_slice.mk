# Slice settings

export DIE_WIDTH := 1339.68
export DIE_HEIGHT := 676.62
export CORE_MARGIN_X := 4.80
export CORE_MARGIN_Y := 3.78
export PIN_FILE := flow/tpg_slice.pins
export SRAM_CHANNEL := 41.48
export SRAM_HALO := 4.8
export PLACE_DENSITY := 0.62
export MAX_ROUTING_LAYER := Metal5
export BLACK_BOX_LIBS :=
