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
# Each code lane's port cell is a delay cell over its pin, which meets the
# input register's hold time without a hold buffer (global placement); the
# 256 cells are dealt over this many rows, seven lanes apart in a row
export CODE_PORT_CELL := sg13g2_dlygate4sd3_1
export CODE_PORT_ROWS := 7
# The spine and the strip need more of Metal2 to TopMetal1 than the slice.
# The spine is 80 to 99% full of cells along its length, most at its south
# end below the 326 pins. With 30% kept back on Metal2, 15% on Metal3 and 5%
# above, the global route of run R17's trial left 7 congested cells there,
# which repair on the global routes cleared. With nothing kept back above
# Metal3 (R16), the detailed router stalled at 720 violations. Run R22 left
# 14 congested cells on the first global route and 22 on the one after
# antenna repair, each one track over and scattered over the strip, the
# junction and the input registers, so up to 30 are left to the detailed
# router.
export GRT_ADJUST_METAL2 := 0.3
export GRT_ADJUST_METAL3 := 0.15
export GRT_ADJUST_UPPER := 0.05
export ROUTE_OVERFLOW_LIMIT := 30

# Repair hold on the global routes with less margin than the slice: the code
# registers at the spine's south end lost 0.135 ns of hold from the tree to
# the global routes, and 697 buffers for a margin of 0.1 ns overfilled the
# spine (GRT-0232). The ECO stage repairs what is left after routing.
export ROUTE_HOLD_MARGIN := 0.05

# Stop detailed routing after 30 iterations and leave up to 50 violations to
# the ECO stage. The first top route (R17) came down to 25 Metal2 spacing and
# short markers after 6 iterations and kept them for the next 6, at 4.5
# minutes each. Run R22's top left 26,159, 14,632, 14,465, 1,856, 826, 597,
# 523, 449, 441 and 204 violations after iterations 0 to 9, still falling,
# at 3 to 7 minutes each from iteration 5 on, on all four routing layers.
export DRT_END_ITERATION := 30
export ROUTE_VIOLATIONS_TO_ECO := 50

# Repair hold after routing with more margin than the slice: flat timing, with
# resistance and capacitance both scaled at the fast corner, read 1 ps less
# hold on the code inputs than sign-off did after a margin of 0.02 ns
export ECO_HOLD_MARGIN := 0.04

# Repair setup after routing to 0.2 ns: the nets that the ECO's repair
# changes are timed on estimates until they are extracted. In run R17 a
# margin of 0.03 ns left one sorter endpoint at -0.111 ns after extraction,
# and a second round of the same left -0.128 ns; 0.2 ns gave +0.051 ns.
export ECO_SETUP_MARGIN := 0.2

# Hold every net to 1.0 ns of slew in the flow, and repair it on the global
# routes with a margin of 25%. In run R15 the sorter's compare stage left
# routing with a buf_1 on 0.22 pF and a nand4_1 on 0.12 pF (1.1 to 2.1 ns
# of slew), which Liberty's limit of 2.5 ns let pass, and 1,245 nets read
# over 0.6 ns already on the global routes. A limit of 0.8 ns (R16) added
# 7.7% of cell area by the tree stage and overflowed the spine on the global
# routes (40 to 68 cells); 1.0 ns added 4.6%.
export FLOW_MAX_TRANSITION := 1.0
export REPAIR_MARGIN := 25
export ECO_REPAIR_MARGIN := 10

# Repair slew once more on the ECO's own extraction. In run R18 the ECO's
# repair drove a 600 um net with a buf_1 that read under 0.9 ns on estimated
# wires and 1.22 ns once routed, over the 1.0 ns limit above.
export ECO_RULES_ROUND := 1

# Estimate the slow corner's wire capacitance 20% above the layer values.
# On R15's routed top the extracted capacitance of nets that the global
# routes put at 0.1 to 0.2 pF was 1.24 times their estimate (median over
# 1,066 nets; 1.72 at the 90th percentile), and 1.29 times above 0.2 pF.
export EST_CAP_SCALE_SLOW := 1.2

# Split a clock net in the tree stage when a pin reads over 0.13 ns at the
# slow corner, so that every register's clock pin stays under sign-off's
# 150 ps at the typical corner after routing. In R15 three code registers'
# pins read 160 to 262 ps after routing, behind tree nets that spread along
# the spine.
export CTS_SINK_SLEW := 0.13
