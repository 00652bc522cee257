route-1: partition to GDS and its first whole sign-off run
==========================================================

The placed partition of place-2 was taken through the clock tree, the skew
schedule, repair at both corners, global and detailed routing, fill and the
GDS merge, and its slow, typical and fast views were written. The sign-off
command then ran whole on it (run signoff-1, 17 min 39 s, 8 jobs). The
layout's netlist comes from the RTL of commit 6521e2f; the command's RTL
checks read the sources of commit 84888f9, and its rtl check proved the two
equal.

.. image:: img/route-1_corr_band.png

==========================  ==============  ==============  ==============
Stage                       Setup SS (ps)   Hold SS (ps)    Hold FF (ps)
==========================  ==============  ==============  ==============
After the tree and repair   +26.4           +41.4           +12.4
Global route                +18.3           +43.7           +10.9
Routed, flow's extraction   +28.4           +41.9           +11.7
Sign-off (signoff-1)        +39.0           +41.1           +11.3
==========================  ==============  ==============  ==============

==========================  ===============================================
Item                        signoff-1
==========================  ===============================================
clk_core latency, skew      176 ps mean at SS, 40 ps outside the groups
Groups (plan)               bank_read +57.0 (+60), state_macro -69.5 (-80),
                            code_window -35.9 (-50)
Cells, utilization          28,602 placed, 55.1% of the core
Router violations, DRC      0 and 0 (17,766 markers that stock blocks share)
Power, IR drop              24.6 mW on the workload, 0.48% against 0.5%
Coverage                    98.9% of lines, 98.3% of branches
Mutants (partition)         90% over all modules, 70% in control logic
==========================  ===============================================

Every check passed except three:

::

  FAIL clocks  port_skew/func/SS/clk_core: 0.057621 ns (at most 0.05),
               u_datapath.sample_word[47]/CLK at 0.2337, mean 0.1761;
               3 of 313 port registers over
  OPEN structure unread_input: scan_mode
  OPEN record  runs/signoff.csv has no row for corr_band

The port-skew failure comes from the scan stitching: three chains start on
``sample_word`` registers, which the ``bank_read`` group clocks 57 ps late on
purpose, and the chain's first register is a port register. The stitching is
being changed so that no chain starts or ends on a skew-group member.
``scan_mode`` is not read in the partition, which has no test-mode bypass; it
is now listed as an allowed unread input with that reason.

Two things in this run go against the flow's own rules and are being fixed.
Global routing left 7 gcell edges one track over the derated capacity beside
the state-macro column, and detailed routing was started anyway (it closed
with no violations). Two macro nudges that cleared pin-access faults (the east
sample bank 12 nm east, the lower state macro 0.768 um down) sit in the tree
hook instead of the floorplan. The IR drop of 0.48% leaves little of the 0.5%
share.
