fix-1: three defects at the ports mended and both levels laid out again
========================================================================

Release 1.4 had three defects that the host sees at the ports:

- The history kept only four of the last five epochs across each wrap of
  the 8-bit epoch number. The slot was the number modulo 5, and 256 is not
  a multiple of 5, so epoch 255 and the next epoch (number 0) both used
  slot 0.
- A core reset released with the epoch pin high took an epoch with no
  rising edge. ``epoch_dist`` reset both strobe registers to 0, so a pin
  already high looked like a rising edge in the first cycle after the
  reset. The phantom epoch started the hold-off, which then dropped the
  host's first real strobe, and every later number ran one ahead of the
  host's count.
- A sample reset could raise ``FLAGS.epoch_skip`` or ``FLAGS.overrun`` after
  the host had cleared it. The ingress cleared its four toggles at the first
  clk_smp edge of the reset, while the core-side receivers were cleared only
  once the ingress's running level had passed its synchronizer. When that
  clk_smp edge came before the next clk_core edge, both changes reached the
  core in the same cycle and the cleared toggle showed as an event, which
  ``band_regs`` ORs into the sticky flags. Bank-ready and nearly-full were
  masked in that cycle only by the band reset, with no margin beyond the two
  synchronizers.

This run is the build of the mended RTL (commit 56079a2) on both levels,
signed off with ``--record``.

The mends
---------

====================  ===========================================================
Module                Change
====================  ===========================================================
``epoch_dist``        Keeps a slot count (0 to 4) beside the number. Both strobe
                      registers load the pin while in reset.
``history_writer``    Places a record in the slot its epoch was given when it was
                      taken: the current slot counted back by the record's age,
                      ``(current number - record number) mod 5``.
``smp_ingress``       The four toggles and the released receiver are reset by a
                      clk_smp synchronizer of ``rst_core_n`` alone and do not
                      change while the ingress is in reset.
``bank_tracker``      The toggle receivers and the released toggle are reset by
                      the core reset alone. The receivers follow their inputs
                      through a band reset and give no event while it lasts.
====================  ===========================================================

We looked for the same causes elsewhere. The released toggle, from the core
to the ingress, had the mirror of the third defect (cleared by the band
reset while the ingress could be out of reset) and is mended with the
others. The only other edge detector, the clk_cfg phase mark in
``cfg_bridge``, resets its previous value to 0 but masks its first cycle
after reset, so it gives no false mark; it is unchanged. No other RTL takes
a slot from an epoch number.

The tests
---------

Each case fails on release 1.4's RTL (commit 0a7024d) and passes on the
mended RTL, in the bench as sign-off builds it and in the probe at 0.909 ns.
The bench has twelve runs, the most allowed, so the cases went into
existing runs other than ``workload``.

================  =========================================  ==========================================================
Run               Case                                       On release 1.4's RTL
================  =========================================  ==========================================================
``axi``           rst_core_n asserted and released with      ``25156.8 ns: EPOCH after a core reset (read 00008):
                  the epoch pin high; EPOCH 0 then and 150   expected 00000000, received 00000001``
                  cycles later, next edge is epoch 1
``dump_stall``    pin high through the power-up reset,       ``64.8 ns: EPOCH after reset (read 00008): expected
                  falling 150 cycles after; EPOCH 0, first   00000000, received 00000001``
                  strobe taken with no drop
``adc_stop``      epoch_skip flagged and cleared, then       ``59140.8 ns: band 2: FLAGS 00000004 after a sample reset
                  rst_smp2_n just after a clk_core edge      in the clk_core cycle of a clk_smp edge, expected 0 since
                  with the next clk_smp2 edge before the     the clear``
                  next clk_core edge, and once a cycle
                  earlier; FLAGS stays 0
unit bench        262 epochs through ``epoch_dist``, a       ``4179232.8 ns: after epoch 0 (epoch 256 taken, records of
                  ``history_writer`` and its bank            256 complete): 196 entries wrong``
================  =========================================  ==========================================================

The wrap of the epoch number takes 256 epochs at least 16,384 cycles apart,
about 4.2 million clk_core cycles, which the top bench cannot spend: its
twelve runs must stay under 40 s together and take 24.7 s. The unit
testbench (tests/epoch_history, ``make epoch-history``, about 9 s) drives
the real epoch pin and plays one partition, with records sent late and
split around the next epoch, and compares all 256 entries with its own
image of the bank after every epoch. Its failure on release 1.4 was seen
with release 1.4's writer given the two new inputs and leaving them unused,
since the old modules lack the ports. It runs in CI and in ``make signoff``.

The bench's own history checks now take an epoch's slot from its count of
epochs taken, which gives the same slots as the number modulo 5 in every
run. The bench takes 24.7 s together against 24.6 s before; only
``adc_stop`` simulates longer (94 against 86 us).

What the tests leave out: the overrun form of the third defect (the top
bench cannot hold a bank back long enough in its time), the sweep of 49
reset moments at the partition, and the second reset in ``adc_stop``, which
only guards the mended RTL because on release 1.4 the first reset has
already cleared the toggle. The bench's error for an epoch number that was
never taken is not reached by any run.

The first sign-off run of the partition stopped in its bench build:

::

  Vbench___024root__1.cpp:95:79: error: '__Vfork_1__sync' was not declared in this scope

Sign-off builds the bench with ``--output-split-cfuncs 1000``, which split
the new ``fork``/``join`` in the bench's reset task across functions. The
pin's fall now runs as a process of its own (``fork``/``join_none``); the
twelve runs pass in that build and the three cases still fail on release
1.4. The run was stopped and started again.

The clock tree of the top
-------------------------

The first layout of the top stopped in its clock-tree stage:

::

  skew group table_read: 4 pins, -84.3 ps from balanced, plan -81 ps
  skew group cfg_boundary: 90 pins, -144.0 ps from balanced, plan -101 ps
  Error: cts.tcl, 90 skew schedule: a group stays more than 20 ps from plan

The first landing had put ``cfg_boundary`` at -103.1 ps. The first trial
route found a history bank 6.9 ps late, over the 6 ps at which the stage
lands again, and the second landing, with a tolerance of 5 ps, lifted
``table_read`` from -73.7 to -102.7 ps. That move shifted the balanced
registers by about 6 ps, but the schedule kept the reference it had
measured at the start of the pass. Against it ``cfg_boundary``, at -101.8 ps
against its aim of -101 ps, looked late and was lifted twice, a buffer level
each time, to -144.0 ps. No SLVT trim within the slew limit could bring it
back, so four tries ended where they began.

Commit a054468 measures the balanced registers again for each group and
after each move. Both levels were laid out again with it. The partition's
routed timing came out as before, and the top's stage landed within 4 ps of
plan on its estimates:

::

  skew group table_read: 4 pins, -78.4 ps from balanced, plan -82 ps
  skew group cfg_boundary: 90 pins, -101.8 ps from balanced, plan -102 ps
  Trial route 3: the farthest group or memory is 7.3 ps from plan

The trial routes still leave a history bank about 7 ps late on their
estimate, so the stage lands three times, as it may.

The die of the top
------------------

The partition signed off first (SIGNOFF PASS, 28 checks). Its cells grew by
99 with the mends (23,565 synthesized), and the floorplan, which sizes the
core from the netlist for 54% and rounds up to whole sites, came out one
site column wider: 115.776 um of core against 115.722, a die of 15,507 um2
against release 1.4's 15,500 (limit 15,510). The top's row takes four
partitions, so its die grew by 0.216 um of width to 117,155 um2, and the
top's first sign-off run failed one check:

::

  FAIL  goals        3 of 4 items passed, 0 s
          fail die_area_um2: 1.1715e+05 (at most 1.1713e+05)
  SIGNOFF FAIL naryn_corr (not signed off): 28 passed; failed: goals

Every other check of that run passed, with setup +33.3 ps and hold +4.7 ps.
Commit d6b7fb6 narrows each of the hub's two code-table channels from 20 to
19.9 um, which gives back 0.2 um and puts the die at 781.596 x 149.850 um
(117,122 um2) again. The top was laid out again from its floorplan.

A change to ``flow/naryn_corr/config.mk`` reruns the place target, but the
stock stages keep their floorplan and placement unless ``FLOW_FROM`` names
the first stage to redo, so the first attempt gave the old die unchanged.
``make FLOW_FROM=2_1_floorplan place-naryn_corr`` and the later stages
built the narrower hub.

Results
-------

The top's second sign-off run, on the layout of commit d6b7fb6 and the
partition's run of commit 80c6e59, gave SIGNOFF PASS with 29 checks passed,
and the partition's SIGNOFF PASS with 28. Both wrote runs/signoff.csv
(``--record``); release 1.3's ``-eco`` rows, which no configuration reads,
were taken out of it. The worst paths:

::

  pass slack/setup/func/SS: 0.055248 ns, u_dump.g_band[2].u_skid.head[63]$_DFFE_PP_/QN
       to g_history[2].u_writer.wr_entry[1]$_DFFE_PP_/D
  pass slack/hold/func/FF: 0.00372 ns, g_history[0].u_writer.wr_data[10]$_DFFE_PP_/QN
       to g_history[0].u_bank.u_ram/wd_in[10]
  band pass slack/setup/func/SS: 0.042997 ns, u_regs.carrier_offset[17]$_SDFFE_PP0P_/QN
       to u_prefetch.state[63]$_SDFFE_PP0P_/D
  SIGNOFF PASS naryn_corr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Coverage is 99.2% of lines and 98.6% of branches in the partition and 98.4%
and 97.5% at the top (release 1.4: 99.2 and 98.5%, 98.4 and 97.5%).

The top's worst setup path is now the history writer's slot arithmetic,
from the record's epoch number through the age modulo 5 to the entry
address, with 55.2 ps to spare.

=====================================  ==================  ==============  ==============
Figure                                 Release 1.4         corr_band       naryn_corr
=====================================  ==================  ==============  ==============
Setup at SS, func (sign-off)           +39.5 / +112.8      +43.0 ps        +55.2 ps
Setup at SS, shift (sign-off)          +439.9 / +709.2     +357.1 ps       +705.2 ps
Hold at FF, both modes (sign-off)      +4.9 / +4.6         +5.2 ps         +3.7 ps
Power, TT, steady-state window         16.35 / 78.63       16.50 mW        79.47 mW
Static IR drop, worst rail             0.27 / 0.33%        0.22%           0.59%
Clock slew at TT (sign-off)            50.1 / 47.1         35.5 ps         41.9 ps
Die area                               15,500 / 117,122    15,507 um2      117,122 um2
SLVT share of cells (own)              5.89 / 5.23%        6.42%           6.29%
Hold-buffer area (own)                 0.92 / 1.21%        0.97%           1.30%
Spare cells, share and reach (own)     2.01 / 2.13%        2.01%, 13.6 um  2.12%, 18.4 um
Mutants, all and control               27, 15 / 27, 17     27, 15          27, 17
=====================================  ==================  ==============  ==============

Flat, on both levels' sign-off netlists and parasitics: setup +44.4 ps at
SS and hold +3.7 ps at FF in ``func``, hold +5.7 ps at FF in ``shift``.
clk_core has 496.5 ps of insertion and 74.7 ps of skew outside the groups,
clk_smp 167.9 and 6.4 ps, clk_cfg 302.9 and 4.9 ps. Groups land at
``bank_read`` +60.6 (+60), ``state_macro`` -77.3 (-80), ``code_window``
-53.5 (-50), ``table_read`` -76.8 (-80) and ``cfg_boundary`` -95.0 (-100).
The 32 memory clock pins are behind their own gates, with enables at
+249.4 ps of setup and +94.0 ps of hold, and land within 8.7 ps of
balanced (sample banks -3.2 to +2.3 ps, history banks +3.3 to +8.7 ps).

Steps of this run, each passed: the band_regs proof, the epoch history unit
testbench, the partition's own checks (utilization 53.78%, SLVT, hold area,
clocks, spares) and scan shift, the top's own checks, flat timing, flat
clocks, memory gates, the top's scan shift and the four-state check. CI
passed 16 of 16 on a clean clone of d6b7fb6 in 1,566 s.

Noticed and left alone: the top's worst static drop moved from a partition
(2.25 mV) to a clock leaf buffer in the hub at (435.5, 73.2) um, 4.1 mV or
0.59% of its 1.5% share; clk_core's skew outside the groups rose from 56.8
to 74.7 ps, within its 100 ps; ``cfg_boundary`` lands 5.0 ps late of plan
on extraction. The ECO margins of run eco-3 were not measured again on
these layouts.

The layout of the top:

.. image:: img/fix-1_naryn_corr.png
   :width: 720
