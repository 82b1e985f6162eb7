R02 and R03: the sorter and the height of the strip
===================================================

After the RTL had settled, the top's placement missed by 1.009 ns in
``func``. Every failing path ran from the sorter's registered energies into
its pair comparators::

   -1.009     16  u_sorter.energy[101]_reg/Q -> u_sorter.higher[209]_reg/D
   -0.990     17  u_sorter.energy[173]_reg/Q -> u_sorter.higher[135]_reg/D
   -0.796     15  u_sorter.energy[101]_reg/Q -> u_sorter.higher[110]_reg/D

Each energy feeds 23 comparators. With a strip of 132.30 um (35 rows) the
sorter had to spread along the strip to find room, so these nets crossed
much of the die. The compare itself is a 9-bit magnitude compare and fits
the period easily when its inputs are close.

In ``shift`` the same run missed by 1.443 ns on ``rst_n`` to the reset pins,
through the synchronizers' bypass. The flow's ``merged`` mode held
``test_mode`` at 0, so repair never saw that path. ``merged`` now leaves
``test_mode`` free, and the bypass keeps its one-period bound.

The strip was made 241.92 um (64 rows) high, which leaves the sorter room
at the junction. The die grows from 1447.74 to 1557.36 um in height.

========= ============== ============== ============
Run       Strip (um)     WNS func (ns)  WNS shift
========= ============== ============== ============
R02       132.30         -1.009         -1.443
R03       241.92         +0.001         +1.368
========= ============== ============== ============

R03 met the period by 1 ps only, so the next run looked for the cause of
the spread (R04).
