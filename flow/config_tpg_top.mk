# Top settings

export SLICE_NAME := tpg_slice
export SLICE_LEF := build/tpg_slice/views/tpg_slice.lef
export SLICE_LIB_SLOW := build/tpg_slice/views/tpg_slice_slow.lib
export SLICE_LIB_TYP := build/tpg_slice/views/tpg_slice_typ.lib
export SLICE_LIB_FAST := build/tpg_slice/views/tpg_slice_fast.lib
export SLICE_GDS := build/tpg_slice/final.gds
export LEGAL_PAD_SITES := 0
export SPINE_WIDTH := 280.32
export STRIP_HEIGHT := 423.36
export STRIP_WINDOW := 1100.16
export NORTH_GAP := 39.84
export SLICE_HALO := 4.8
export PLACE_DENSITY := 0.80
export TM2_WIDTH := 4.0
export TM2_SPACING := 21.2
export TM2_PITCH := 50.4
export TM2_OFFSET := 10.0
export PIN_FILE := flow/tpg_top.pins
export MAX_ROUTING_LAYER := TopMetal1
export BLACK_BOX_LIBS := $(SLICE_LIB_SLOW)
# The spine and the strip need more of Metal2 to Metal5 than the slice
export GRT_ADJUST_METAL2 := 0.4
export GRT_ADJUST_METAL3 := 0.15
export GRT_ADJUST_UPPER := 0.05
