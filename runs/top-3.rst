top-3: the top on the route-3 partition, scan ports and groups after routing
=============================================================================

top-2 left three items on the top: output setup at three scan-chain ends in
func (-86.4 ps), fast-corner hold of +2.7 ps, and ``table_read`` landing at
-107 ps against its -80 ps plan after routing. The top was rebuilt on the
views of route-3 (commits 678200a and 9fc6873, 8 threads) with these changes:

- Each band's sample and scan ports stand within 1 um of the partition pin
  that they meet, in place of anywhere under the partition.
- The hold margin is 30 ps, up from 20.
- Clock nets route on M4 to M7, whose resistance is near the M5 price that
  the tree stage uses.
- The tree stage measures the groups once more on a trial global route and
  applies the schedule again with each offset moved by the difference. On
  placement parasitics ``table_read`` sat at -83.8 ps and on global-route
  parasitics at -100.9 ps, so it was aimed at -63 ps.
- The gate before detailed routing allows up to four gcell edges one track
  over the adjusted capacity where the router reports free tracks on every
  one. Two such edges stood at the mouth of the channel between the east code
  tables, and lighter M3 and M5 adjustments there only moved one of them.

.. image:: img/top-3_naryn_corr.png

======================  =========  =========  ==========================
Stage                   Setup SS   Hold FF    Groups (table_read, cfg)
======================  =========  =========  ==========================
Tree and repair         +19.5      +18.1      -67.9, -97.5
Global route            +64.1      +26.4      -87.6, -103.0
Routed, flow's report   +87.1      +24.1      -80.0, -95.9
======================  =========  =========  ==========================

The groups now land on plan after routing. Two things failed, and the whole
sign-off run on this layout was stopped in its DRC step once they were known,
because the layout had to change:

::

  OPEN  slack  output_setup/func/SS: -0.052277 ns (at least 0),
               u_band2/scan_out[3] to scan_out[13]; 4 of 193 endpoints miss
  check_hold_area  hold buffers take 12.78% of the cell area (13,318 cells)   FAIL

Flat timing on this run's sign-off netlist and parasitics showed the cause
of the first. The port buffers of the sample and scan ports had no row near
their ports, since the south channel had rows only under the hub, so they
were placed in the hub. ``scan_in[15]`` then ran from the port up over
``u_band3`` to the north corridor, through seven repair buffers, into the hub
and back down to the partition pin: 349 ps at SS, and -173 ps of func setup
into the chain's first flop. The scan outputs took the same detour.

Flat timing also failed on hold by -95 ps, on paths inside the partitions
from clk_smp registers to clk_core registers. The top's SDC does not see
those crossings, so a flat-only SDC now gives each band the bounds that
corr_band.sdc gives them. With it, flat hold is +15.1 ps in func and
+18.5 ps in shift at FF. The 511 drivers without parasitics were unused
half-adder carry outputs and unread AXI address and protection bits, which
drive no load; the flat script now counts them apart.

Most hold buffers were on the scan path between neighbouring flops
(``u_dump`` alone 5,326 on ``SI`` pins). The fix went into the next run
(top-4): rows under each partition's pin field for the port buffers, and the
platform's HB hold buffers freed at the top.
