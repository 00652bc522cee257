top-2: the top routed from the frozen RTL
=========================================

The rebuild of top-1 from the frozen RTL's netlist stopped at global route
with 62 gcell edges over capacity, all in the 4 um south channel under
u_band0's east end. The rows below the partitions ran the whole width of the
die, so 140 hub cells (mainly the bridge's history capture flops, AND gates
and six clock gates) had been placed in the channel under u_band0, and they
filled its horizontal tracks at x 238 to 250 um. The rows below the
partitions are now rebuilt to span only the hub, so the channel and the gaps
beside the partitions hold no cells.

With the new placement the ``cfg_boundary`` group stopped at -76 ps against
its -100 ps plan at the tree: it hangs under a clock gate that could rise no
further, below the hub's 12 root delay buffers. Early groups are now lifted
through those delay buffers once the hub is balanced, and the skew schedule
then trims them.

.. image:: img/top-2_naryn_corr.png

==========================  ==============  ==============  ===============
Stage                       Setup SS (ps)   Hold FF (ps)    Overflow edges
==========================  ==============  ==============  ===============
Placed, ideal clocks        -29.0                           
Tree and repair             +79.7           +19.7           
Global route (top-1)        -9.1            +20.0           62
Global route                +89.0           +19.1           0
Routed, flow's extraction   +113.8          +7.8            0
==========================  ==============  ==============  ===============

::

  clk_core  mean 381.6 ps at SS (230.2 at FF), skew 58.3 ps
  partition clk_core pins 186 to 195 ps, plus 191.7 ps inside
  clk_cfg   290.9 ps, skew 6.9 ps
  groups    table_read -107.0 (plan -80), cfg_boundary -108.8 (plan -100) at SS;
            -59.3 and -65.7 at FF
  router violations 0

Two figures need attention. ``table_read`` lands 27 ps early of plan after
routing at SS (the schedule's 20 ps check runs at the tree stage only), and
both groups fall short of plan at FF. Fast-corner hold is +7.8 ps, below the
flow's 20 ps margin.

Sign-off
--------

The top's whole sign-off run on this layout (commit 6a34fdd, the frozen RTL,
8 jobs, with ``--record``) passed every check but one:

::

  SIGNOFF FAIL naryn_corr (not signed off): 28 passed; failed: slack
  FAIL  slack  output_setup/func/SS: -0.086406 ns (at least 0),
               u_band0/scan_out[1] to scan_out[1]; 3 of 193 endpoints miss

  setup func SS -86.4 ps (only the scan_out ports), shift SS +337.4 ps
  hold FF +2.7 ps in both modes, port skew 28.5 ps, clock slew 45.2 ps
  IR drop 0.62% (share 1.5%), 134.0 mW, DRC 0, router violations 0
  levels: the partition's passing run on the same GDS and RTL
  123,267 cells over both levels

The three misses are the ends of scan chains: the partition's view gives
410 ps from its clock pin to ``scan_out``, and the top adds about 350 ps of
wire along the south channel, against the 500 ps output budget that the SDC
gives the scan ports in the ``func`` mode. The chain ends need a buffer at the
partition's south edge, or the scan outputs a budget that follows how the
tester samples them in shift; the next run takes that up. Fast-corner hold
is positive but thin (+2.7 ps), so the hold margin at the top is to be
raised with it. These figures are the first top row of runs/signoff.csv.
