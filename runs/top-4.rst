top-4: port buffers at their ports, HB hold buffers
====================================================

top-3 missed func output setup at four scan-chain ends and put 12.8% of the
top's cell area into hold buffers. Two changes (commit 0927a8e, 6 threads):

- The south channel keeps short rows under each partition's south pin field,
  behind soft placement blockages, so the sample and scan ports' buffers
  stand right at their ports and global placement keeps hub logic out. The
  rest of the channel still has no rows.
- The top frees the platform's hold buffers (``HB1xp67`` to ``HB4xp67``),
  which are smaller than ``BUFx2`` and slower. The partition keeps its list.

The whole sign-off run on this layout (commit 0927a8e, 8 jobs, 72 min, with
``--record``):

::

  SIGNOFF PASS naryn_corr: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record
  output_setup/func/SS  0.089548 ns, u_band1/scan_out[3] to scan_out[8]
  setup/func/SS         0.10245 ns, dump_ready to u_dump.u_fifo.entry[999]/D
  hold/func/FF          0.017972 ns, g_table[1].u_table.mem_ce/QN to
                        u_dump.buffer_accum[513]/SI (the same in shift)
  IR drop 0.47% (share 1.5%), 132.7 mW, DRC 0 judged, router violations 0,
  port skew 28.5 ps, clock slew 46.2 ps, 123,267 cells over both levels

.. image:: img/top-4_naryn_corr.png

==========================  ==============  ==============
Figure                      top-3           top-4
==========================  ==============  ==============
Setup SS, flow's report     +87.1 ps        +102.5 ps
Hold FF, flow's report      +24.1 ps        +16.8 ps
Scan input wire, SS         349 ps          one buffer at the port
Hold buffers                13,318, 12.8%   10,898, 9.3%
SLVT share of cells         5.3%            8.3%
Flat setup, func SS         -173.2 ps       +43.7 ps
Flat hold, func FF          +15.1 ps        +15.1 ps
==========================  ==============  ==============

The project's own checks on this layout, with the sign-off run's
parasitics:

::

  flat_timing        func SS setup +43.7, FF hold +15.1; shift SS setup
                     +379.0, FF hold +18.5; 0 loaded drivers without
                     parasitics (512 unloaded)                            PASS
  check_clocks flat  clk_core 458.6 ps insertion, 75.2 ps skew outside
                     groups; clk_cfg 315.4 / 3.0; clk_smp 176.7 / 19.9;
                     hub 395.4 ps, partitions 363.7 to 366.0 ps;
                     table_read -72.2 (plan -80), cfg_boundary -91.2
                     (-100); bank_read +43.8 (+60), state_macro -95.7
                     (-80), code_window -42.6 (-50) in every partition    PASS
  check_hold_area    731.1 um2 of 7,835.1 um2, 9.33%                     PASS
  check_vt_share     SLVT 8.28% of 54,515 cells                          PASS
  scan-naryn_corr    23 chains, 0 mismatches                              SCAN PASS

Three figures are thin. The hold-buffer area passes by 0.7 points: tree
repair added 7,978 hold buffers and global-route repair 2,920, all but 128
of them HB cells. Most still sit on the scan path between neighbouring flops,
such as 4,688 on ``u_dump``'s ``SI`` pins. The hub's registers are clocked about
30 ps after the partitions' registers in flat timing, which takes 75 ps of
the 100 ps skew budget: the hub is balanced against the partition's late
latency from its own report. Repair also used HB cells as slew and rebuffer
cells (1,145 and 1,119), where a stronger buffer would serve better.

The flow's scan-enable report walks only ``BUF`` and ``INV`` cells, so it
read the ``HB1xp67`` input buffer of ``scan_en`` as the only sink and
printed a tree of 0 buffers. The scan shift run shows that every scan flop
and clock gate takes ``SE`` from ``scan_en``.
