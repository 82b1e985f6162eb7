R01: first placement of both levels
===================================

The first complete RTL was synthesized and placed at full size on the
designed floorplans, with scan flops, clock gates, 5% derates and 250 ps of
setup uncertainty. The slice met its period after placement and the top met
it in ``func`` and ``shift``. The flow's own mode (``merged``), which leaves
``scan_en`` free so that repair also sees the shift paths, read -6.41 ns at
the top.

==================== ============ ============
Figure               tpg_slice    tpg_top
==================== ============ ============
Synthesized cells    16,325       16,910
Without buffers      15,051       14,750
Flops                1,360        2,658
Placed cells         17,842       20,010
WNS func (ns)        +0.051       +0.336
WNS shift (ns)       +2.659       +0.452
Utilization          51.1%        92.6% with the slices
==================== ============ ============

The slice's worst path runs from the fold fraction through the fold
multiply-add into the energy encoder, 28 cells deep::

   0.051     28  fold_frac[5]_reg/Q -> u_energy.fold[0].u_encode.lead[20]_reg/D
   0.106     28  u_buffer.read_ptr[1]_reg/Q -> u_detail.fold[0].u_fold.frac[4]_reg/D

The -6.41 ns at the top came from ``scan_en`` being timed in ``merged`` mode
from ``clk`` into the ``clk_ring`` registers and the slices' ``scan_en`` pins,
between two clocks that share no period. The path does not exist in either
sign-off mode. It is cut in ``merged`` mode alone (R02 onwards), and ``shift``
mode times ``scan_en`` against both clocks at 25 MHz.

With ``FOLD_UNITS`` = 6 the slice synthesizes to 15,051 cells without
buffers, the nearest of the values 2 to 6 to the estimate of 16,000 cells
(a quick area-mapped synthesis gave 8,627 cells with 2 units and 11,963 with
6). The parameter stays at 6.
