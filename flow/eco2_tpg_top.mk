# Settings of the top's second timing ECO stage (flow/eco2.tcl)
#
# Read by that stage's stamp only (see the Makefile), so that a change here
# reruns the second ECO, final and GDS stages on the first ECO's result.

# A second timing ECO on the first one's result. In run R25 the first ECO's
# repair split long nets with buf_1 and buf_2 buffers sized on unrouted
# wires; once routed, one drove 0.21 pF at 1.34 ns of slew, and its rules
# round left setup at -0.120 ns on one sorter path (u_sorter.higher[160])
# and hold at -0.002 ns on two returns from u_slice0 at the fast corner.
# The second ECO repairs, on its own extraction, the endpoints inside these
# margins (3 for setup and 13 for hold on R25's result) and the flow's slew
# limit.
export ECO_SECOND_ROUND := 1
export ECO2_SETUP_MARGIN := 0.1
export ECO2_HOLD_MARGIN := 0.03
