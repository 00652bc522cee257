place-1: first placement of both levels
=======================================

Both levels of commit 6f6a044 were placed (global and detailed placement,
timing driven at SS and FF) with scan flops swapped in and chains stitched by
location. The top used views written from the placed partition, not a routed
one.

.. image:: img/place-1_corr_band.png

The partition placed at WNS -2.5 ps and TNS -2.5 ps at 53% utilization, with
one failing endpoint. Reruns of the same netlist gave -10.1, +24.0, -2.9 and
-2.5 ps. Its worst paths are the accumulator loops:

::

  Startpoint: u_datapath.g_tap[0].u_accum.accum_q[0]
  Endpoint:   u_datapath.g_tap[0].u_accum.accum_q[23]
  slack -2.5   (about 25 cells, mostly a ripple of full adders)
  res_ready (port) -> u_result.queue[1]   slack 32.0 (13 levels)

The loop holds the restart select in front of the add. The fix is to keep the
loop a single two-input add of a registered addend and to register
``res_ready`` at the port.

.. image:: img/place-1_naryn_corr.png

The top placed at WNS -341.7 ps and TNS -23,003 ps. The worst endpoint was
``scan_en`` into the partitions' clk_smp pins, timed at the core period in the
flow mode. No mode switches ``scan_en`` at that rate (it is 0 in function and
moves at 10 ns in shift), so the flow mode no longer times setup from the scan
controls. Next came the discriminator:

::

  u_dump.u_discriminator.step -> product[23]        slack -342
  u_dump.u_discriminator.magnitude -> remainder      slack -335
  u_bridge core_region/core_addr -> hold/core_rdata  slack -102 (one run)

The divider's remainder step and the 24 x 24 products are being split into
registered stages. Clock tree, routing and hold were not run.
