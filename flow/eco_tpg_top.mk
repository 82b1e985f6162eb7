# ECO stage settings of the top that override its level settings
#
# Read by the ECO stage's stamp only (see the Makefile), so that a change here
# reruns the ECO, final and GDS stages on the routed database.

# Clock taps: a clock gate's clock pin moved up its chain of the tree stage's
# delay buffers, given as pairs of gate instance and number of delay buffers
# skipped. The tree stage balanced the detail returns' gate of slice 0 with
# three delay buffers behind the split of its leaf, so that the return
# registers took the clock 0.3 ns after the slice's own outputs were already
# stable for the next edge: on run R24's routed database, extracted, the
# returns from u_slice0 missed hold by up to 0.123 ns at the slow corner and
# 0.088 ns at the fast corner, and the ECO's hold repair put 92 buffers,
# 45 of them at the slice's pin corner (x 1200-1360 um, y 640-720 um), where
# the ECO's detailed route stopped at 92 violations. Skipping two of the
# three buffers takes those registers 0.26 ns (slow) earlier, which leaves no
# hold miss on them and no new one on the paths they launch (46 endpoints
# inside the 0.04 ns hold margin at the fast corner, none under -0.015 ns,
# against 66 before), and the hold repair then adds 48 buffers, none at that
# corner. Setup keeps 0.2 ns of margin on every endpoint.
export ECO_CLOCK_TAPS := u_detail_request.slice_request[0].u_return_gate.u_cell 2

# Repair slew to the flow's limit without a margin after routing: with the 10%
# margin of the level settings, R24's ECO split long routed nets with 68
# buffers, a dozen of them in the sorter's dense logic at x 1520-1680 um,
# y 740-890 um, where its detailed route left the other 53 of its last 92
# violations; without it, 40 buffers. The rules round repairs what the
# ECO's own routes then break, on their extraction.
export ECO_REPAIR_MARGIN := 0
