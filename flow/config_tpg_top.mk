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
export PLACE_DENSITY := 0.65
export TM1_WIDTH := 4.0
export TM1_SPACING := 46.4
export TM1_PITCH := 100.8
export TM1_OFFSET := 20.0
export TM2_WIDTH := 4.0
export TM2_SPACING := 21.2
export TM2_PITCH := 50.4
export TM2_OFFSET := 10.0
export PIN_FILE := flow/tpg_top.pins
# South pins keep this far from the TopMetal1 straps' columns
export PIN_STRAP_CLEARANCE := 1.5
export MAX_ROUTING_LAYER := TopMetal1
export BLACK_BOX_LIBS := $(SLICE_LIB_SLOW)
# The spine and the strip need more of Metal2 to Metal5 than the slice
export GRT_ADJUST_METAL2 := 0.4
export GRT_ADJUST_METAL3 := 0.15
export GRT_ADJUST_UPPER := 0.05

# Repair hold on the global routes with less margin than the slice: the code
# registers at the spine's south end lost 0.135 ns of hold from the tree to
# the global routes, and 697 buffers for a margin of 0.1 ns overfilled the
# spine (GRT-0232). The ECO stage repairs what is left after routing.
export ROUTE_HOLD_MARGIN := 0.05

# Stop detailed routing after 10 iterations and leave up to 50 violations to
# the ECO stage: the first top route came down to 25 Metal2 spacing and short
# markers after 6 iterations and kept them for the next 6, at 4.5 minutes each
export DRT_END_ITERATION := 10
export ROUTE_VIOLATIONS_TO_ECO := 50

# Repair hold after routing with more margin than the slice: flat timing, with
# resistance and capacitance both scaled at the fast corner, read 1 ps less
# hold on the code inputs than sign-off did after a margin of 0.02 ns
export ECO_HOLD_MARGIN := 0.04

# Hold the registers', latches' and clock gates' clock pins to 0.14 ns of slew
# at the typical corner, 10 ps inside sign-off's limit there: two pins behind
# the code registers' clock gate reached 192 ps after the first route. A limit
# of 0.165 ns at the slow corner on every clock pin, tree buffers included,
# put buffers on 11 nets, and one of them delays the launch clock of the
# sorter's worst path (-0.753 ns at maximum RC) by 0.158 ns (run R15).
export CLOCK_SLEW_LIMIT := 0.14
