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
flow's 20 ps margin. The top's whole sign-off run on this layout is
recorded below.
