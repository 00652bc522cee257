place-2: placement after the loop and discriminator changes
===========================================================

The RTL of commit 6521e2f changes four things that place-1 pointed at. The
accumulator loop is one 24-bit add of a registered addend, with the restart
select moved ahead of the add. The result port computes its next queue order
for both values of ``res_ready`` and only selects at the registers. The
divider is a registered radix-2 step a cycle and the strobe-times-prompt
products are built from registered parts. The bridge registers its target
decode when it takes a request. The flow mode no longer times setup from the
scan controls and chain ports, which move only in shift.

==========  ============  ============  ============  ============
Level       WNS place-1   TNS place-1   WNS place-2   TNS place-2
==========  ============  ============  ============  ============
corr_band   -2.5          -2.5          +51.9         0.0
naryn_corr  -341.7        -23,002.8     -19.9         -56.0
==========  ============  ============  ============  ============

.. image:: img/place-2_corr_band.png

The partition's worst paths are now the stage-5 half sums in the tap
accumulators, fed by the lane replica signs (+51.9 to +69 ps). The top's
worst path is the bridge's read-data select, which gathers the responses of
four partitions, four tables and four history banks across the hub:

::

  u_bridge.target[0] -> u_bridge.core_rdata[31]                 -19.9
  u_dump.u_discriminator.product_low_q[3] -> pair[21]           -13.2
  u_dump.u_discriminator.abs_late_q[1] -> late_minus_early[25]   +4.6

Both levels are within 5% of the period at placement. The top's paths still
need margin for the clock tree and repair; registering each response where
it arrives is the next change. The bench passed all twelve runs on this RTL.
