top-1: the top to GDS and its first whole sign-off run
======================================================

The top was placed against the routed partition's views (route-2), given its
clock tree, routed to M7 with GDS merged from the partition's, and run whole
through the sign-off command (43 min 47 s, 8 jobs).

.. image:: img/top-1_naryn_corr.png

The floorplan changed on the way. Global routing first overflowed in the
code-table channels, so the table channels were widened to 20 um and the
history channels to 10 um, and rows now stop 8 um from a macro's side so the
channels and the gaps between partitions hold no cells. The hub grew from
236 to 260 um and the die to 787.4 x 151.5 um (119,272 um2, 5.2:1).

The clock tree gives each partition its own trunk along the north corridor
and delays the hub's root until it meets the trunk latency plus the
partitions' internal 191.7 ps. The memory and partition clock pins come off
the tree before it is built.

==========================  ==============  ==============
Stage                       Setup SS (ps)   Hold FF (ps)
==========================  ==============  ==============
Placed (ideal clocks)       -5.0
Tree and repair             +29.7           +15.6
Global route                +83.9           +19.4
Routed, flow's extraction   +102.0          +14.6
Sign-off                    +96.0           +14.8
==========================  ==============  ==============

::

  clk_core  hub 380.6 ps, partition pins 179 to 188 ps (+191.7 inside), skew 44.4 ps
  clk_cfg   281 ps, skew 8.3 ps
  groups    table_read -96.8 (plan -80), cfg_boundary -98.4 (plan -100), at SS
  sign-off  port skew 34 ps, clock slew 37.9 ps, IR drop 0.42%, 133.5 mW,
            router violations 0, DRC 0, 119,338 cells over both levels

The verdict was SIGNOFF FAIL, and the run does not stand for the frozen RTL.
A CI trial in a clone shared the working build folder through a tracked link
and re-synthesized the top's netlist while this layout was being built, so
the layout came from a netlist with one discriminator unit, older than the
frozen RTL with two. The rtl check found it:

::

  rtl  outputs: 1 of 170 outputs differ from the RTL: dump_valid
       registers: 2366 of 8479 registers' next states differ from the RTL

The link is no longer tracked. Two configuration faults were fixed and
checked with ``--only structure,crossings`` on the same layout: the host's
byte-address and protection bits are allowed as unread inputs, and the raw
resets into the partitions are listed with the reason that each partition
proves its own synchronizers. Every other check passed on this layout.

The top was rebuilt from the current netlist (35,989 cells placed at
+37.8 ps). Its tree met plan (SS setup +101.2 ps, FF hold +20.0 ps, trunks
214 to 216 ps), but global routing left 62 edges over capacity in the south
channel under u_band0's east end, with SS setup at -9.1 ps and clk_core skew
at 138 ps, so detailed routing was not started. Keeping logic out of the rows
under the partitions in the south channel is the next change, then the
top's sign-off run again.
