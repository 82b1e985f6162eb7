R10 to R12: the slice signed off, and the top routed
====================================================

Slice
-----

R10 built the slice at commit 13e091f with its frozen outline (die
1339.68 x 676.62 um, core 1330.08 x 669.06 um, aspect 1.99), sized for 52%
from the routed area of R09. The timing ECO found nothing inside its margins
(+0.033 ns setup at maximum RC, +0.063 ns hold at minimum RC) and left the
routed database as it was. The sign-off command passed every check::

   SIGNOFF PASS tpg_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures went to ``runs/signoff.csv`` (``--record``). The slice was built
again at 00084b4, after the settings were split by level, and its database
came out byte for byte the same. The GDS differed only in its time stamps,
which the stream-out now leaves out.

=============================== ================ ================
Figure                          R07              R10
=============================== ================ ================
Setup slack, slow, max RC       -0.225 ns        +0.413 ns
Hold slack, fast, min RC        +0.043 ns        +0.063 ns
Electrical                      pass             pass
Cell area                       254,435 um2      261,294 um2
Utilization, with SRAMs         54.1%            52.0%
Wire length                     1.13 m           1.17 m
Power, workload                 19.2 mW          19.64 mW
Static IR drop                  0.08%            0.08%
DRC, LVS, routing               pass             pass
=============================== ================ ================

Sign-off reads setup 0.36 ns better than the flow's own report on the same
database (+0.057 ns). The flow scales resistance and capacitance at the slow
corner and sign-off only the capacitance, so the flow repairs with some
margin on long wires.

Top
---

The top's first floorplan did not route (R05 to R07). A trial global route
of the placed top, summed by region (``make route-trial``), showed where:

=============================================== ============ =========================================
Strip height, window, spine, Metal2/3/upper     Overflow     Where
=============================================== ============ =========================================
241.92, 1600.32, 200.16, 35/70/85%              110,562      strip (horizontal), junction
483.84, 1000.32, 200.16, 35/70/85%              6,248        spine (vertical), spilling over slices
423.36, 1100.16, 280.32, 60/70/85%              457          one column of the strip, Metal5
423.36, 1100.16, 280.32, 60/80/90%              0            none
=============================================== ============ =========================================

In R10 the flow's own global route (clock tree and slice-pin diodes in
place) still left 213 cells of overflow, at the spine's south end::

   congestion_regions: spine          Horizontal congestion    44
   congestion_regions: spine          Vertical congestion      106
   congestion_regions: net net:code_data[12] in 16 cells

The 326 south pins were packed within 190 um of the centre line. Spread over
260 um (R11), 42 were left in one column of the strip just east of the
spine. With 85% of Metal3 and 95% of the upper layers (R12, 00084b4), the
global route ended with no overflow in 47 s.
