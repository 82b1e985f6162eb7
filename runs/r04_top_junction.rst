R04 and R05: the top's logic kept at the junction
=================================================

R04 rebuilt both levels from a clean checkout of 76005c3, after the RTL
changes that the function checks called for. The slice placed as before
(+0.053 ns in ``func``, +3.008 ns in ``shift``). The top missed by 5.742 ns on
one path of the sorter's select stage::

   -5.742     19  u_sorter.rank_low[32]_reg/Q -> result_entries[81]_reg/D

   1    0.255    4.945    4.451    8.329 ^ _20603_/Y (sg13g2_a221oi_1)
   1    0.125    1.503    2.600   10.929 v _20605_/Y (sg13g2_nand2_2)

A weak gate drove 0.255 pF of wire. The layout picture showed the top's
cells spread evenly over the whole strip and over the two end columns
beside the north slices, although everything they connect to sits near the
die's vertical centre line: the slices' pin clusters, the spine and the
south pins.

Soft placement blockages now keep the global placer to the central
1600.32 um of the strip and to the spine (``STRIP_WINDOW``). Repair buffers
may still go anywhere.

========= ============ ============== ============== ============ =================
Run       Window       WNS func (ns)  WNS shift (ns) Cells        Cell area (um2)
========= ============ ============== ============== ============ =================
R04       whole strip  -5.742         +1.220         not recorded not recorded
R05       1600.32 um   +0.655         +1.215         18,933       313,354
========= ============ ============== ============== ============ =================

The worst path of R05 is again a comparator input, with 0.655 ns to spare::

   0.655     14  u_sorter.energy[66]_reg/Q -> u_sorter.higher[123]_reg/D

Not run: clock tree, routing, hold at the fast corner and extraction.
