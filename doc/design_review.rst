Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pins against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards. Each row is
a case that failed on the plan as first written, the fix now in the
specification, and the test or run that must show the fix. A second round of
cases (S1 to S6) came later from the specification alone, a third (G1 to
G9) from the specification of release 1.2's memory clock gating alone, and a
fourth (E1 to E9) from the plan of release 1.3's metal-only ECO, its
specification, the sign-off configurations and release 1.2's record. A fifth
(P1 to P3) came from the plan of a faster speed grade (clk_core at 0.909 ns,
clk_smp unchanged) with the bench, the constraints and the records of
releases 1.2 and 1.3. Its power, cell, IR-drop, insertion and port-skew
figures were recomputed for that clock and hold; release 1.4 answers the
rows that concern the bench.

Rows whose test column names a bench run are covered by that run once it
passes; the bench's status is in the README.

======  ====  ===========================================  ==========================================  ==========================================
Case    Sev   Failing case                                 Fix                                         Covered by
======  ====  ===========================================  ==========================================  ==========================================
R1      High  Channel 0's code words were fetched in       A write-back step after slot 47 leaves      Bench run ``host_writes``: writes to
              slot 47, so a host write to channel 0 in     every channel in the macros. The            channels 0 and 47 in the idle part and
              the idle part left slot 0 on stale words.    nearly-full mark (word 112) stops host      right after the mark. Workload run
              Fetching at bank-ready instead made the      commands and starts the channel 0           prints ``block_busy_cycles`` and
              first switch 12 cycles and the busy part     prefetch, so slot 0 starts 9 cycles         ``switch_cycles``.
              6,535 cycles. Channel 47 sat in registers    after bank-ready and the busy part is
              through the idle part, so host writes to     6,528 cycles.
              it were lost.
R2      High  clk_cfg is half of clk_core. A cfg request   A clk_cfg toggle flop sampled in clk_core   Bench run ``axi``: back-to-back
              held for 2 ns was taken twice, and a         marks the cfg phase. Requests are taken     reads and writes on both phases, each
              one-cycle core response launched on a        once, in the marked cycle, and responses    taken once.
              shared edge was never seen. STA passes       are held until a cfg edge.
              both.
R3      High  Four partition macros stacked in one         64x256 pair stacked from the north          Placed floorplan of ``corr_band``; the
              column need 160.8 um in a 128 um partition,  corner, 128x64 pair mirrored on the south   floorplan check in CI (keep-outs, pin
              and the 140 um strip left no south channel   edge beside it. Partition 111 x 124 um,     sides, orientation).
              for the sample pins.                         12 um north corridor, 4 um south channel.
R4      High  Balanced clk_core latency of 580 ps plus a   Balanced latency at most 450 ps             Clock-tree runs at both levels and the
              late group of 150 ps is 730 ps, over the     (partition 230, top 220). The hub's         project's latency and skew script on
              600 ps limit. clk_cfg at 350 ps against a    clk_core registers at the cfg boundary      flat timing (run top-5: clk_core
              580 ps hub clk_core left a 230 ps gap that   form the early group ``cfg_boundary``.      449.1 ps, cfg_boundary -101.1 ps).
              hold buffers must fill.
R5      High  ``rst_smp2_n`` alone mid-block: the ingress  A band's crossings reset as one unit. A     Bench run ``resets``: each sample
              restarted on bank 0 while the core read it,  sample reset also resets the band's         reset alone mid-block and
              the falling toggle looked like a bank-full,  core-side receivers and bank pointer and    ``rst_core_n`` alone mid-block.
              and a phantom epoch left band 2's history    abandons the block and its epoch. A core
              out of step.                                 reset holds every ingress in reset.
R6      Med   ``rst_cfg_n`` asserted asynchronously while  ``rst_core_n`` and ``rst_cfg_n`` are        Bench run ``axi``: cfg reset
              a write crossed could land with a partly     asserted and released through               during a write burst, core reset with a
              cleared address. ``rst_core_n`` alone with   synchronizers. A core-side access pending   read pending, an access in the first
              a host read waiting left RVALID low for      at a core reset ends with SLVERR.           cycle after each reset.
              good.
R7      Med   Epoch as a bare toggle: a stopped sample     Epochs are numbered and cross as a Gray     Bench runs ``history`` and ``adc_stop``: two close
              clock made a phantom epoch, and two epochs   count. A step of more than one is           epochs, a stopped sample clock with
              5 us apart were kept by one band and merged  flagged. Strobes within two blocks are      epochs during the stop, history reads
              by another. History entries had no epoch     dropped and counted. Entries carry the      right after an epoch.
              tag, so reads could be stale or torn.        epoch number, each band has a
                                                           last-complete register, and a word-0 read
                                                           holds the whole entry.
R8      Med   The 256x256 table has no write mask, so a    A 256-bit row staging register, written on  Bench run ``full_code``: a full
              32-bit write cleared the other 224 bits of   the row's last word. Host writes to the     memory code over AXI, then one state word
              the row. The state macros have none either.  state macros are read-modify-writes.        written and the other seven read back.
R9      Med   With ``dump_ready`` low for 100 us, lost     Every dump carries the period count, and    Bench run ``dump_stall``: stalled stream,
              dumps could not be tied to channels.         only whole records are dropped, decided on  gaps in period counts against
                                                           the first beat.                             ``DUMP_DROPS``.
R10     Med   Epoch records shared the dump path, so a     Records are split by kind at the top's      Bench run ``dump_stall``: stall across an
              stalled stream dropped them.                 input. Epoch records go to the history      epoch block, every history entry
                                                           writer and are never dropped.               checked.
R11     Med   An L2C channel needs about 257 bits of       Static configuration moved to entries 48    Bench run ``lfsr_wrap`` with A and B
              context against a 256-bit entry.             to 63, two channels an entry, and the       on; field tables in the specification.
                                                           signal-type registers.
R12     Med   An ``accum`` late group held both ends of    Group removed. Late groups cost hold on     Placed and routed timing at SS, FF and in
              the accumulator loop, so it bought nothing   the paths they capture, early groups on     shift (run route-4: +19.8 ps into
              and cost hold on about 480 captured bits.    the paths they launch.                      ``code_window`` at FF in func, and
                                                                                                       sign-off's +19.2 ps over all of shift).
S1      Med   The top's IR analysis gave power only to     Each partition instance is loaded with the  Top-level sign-off ``ir`` (run top-5).
              the hub's macros, so the M7 straps over the  power of its own sign-off run, which is
              partitions carried almost no current.        the sign-off command's default for a
                                                           hardened block. The specification states
                                                           it under "Power".
S2      High  Scanned ingress registers need a clk_smp     The core-side receivers and bank pointer    Bench run ``resets``: reset pulse
              edge to clear. A sample reset pulsed while   stay in reset until the ingress's running   with the sample clock stopped, and a
              the ADC clock is stopped, or a 4 ns core     level, set only after its reset has been    4 ns core reset between two sample
              reset between two sample edges, let the      released by clk_smp edges, is seen in       edges.
              core see a stale full toggle as a new        clk_core.
              block.
S3      Med   After ``rst_cfg_n``, an old band command's   The bridge finishes an access in flight on  Bench run ``axi``: cfg reset
              response could answer a new host read.       the core side, discards its response, and   with a band command waiting, then a new
                                                           takes no new core-side access until it is   read.
                                                           empty.
S4      Med   The epoch sample differs by a sample or      The ingress keeps a 32-bit sample counter.  Bench run ``history``: band records
              more between bands as the clocks drift,      Its value at the epoch sample goes into     checked against the marked sample, and
              and nothing recorded which sample was        the band record, one for each of the five   channel entries against the model.
              latched.                                     epochs in the history bank.
S5      Med   A sample clock that stops after the          If bank-ready does not follow the mark      Bench run ``adc_stop``.
              nearly-full mark stopped host commands for   within 2,048 cycles, the sequencer sets
              good and hung the AXI bus.                   ``stall``, serves host commands again, and
                                                           prepares channel 0 again before the next
                                                           block.
S6      Med   After a sample reset the ingress compared    After reset the ingress waits four cycles   Bench run ``resets``: no epoch mark
              the shared epoch count with a cleared        and loads the synchronized number without   and no ``epoch_skip`` after a sample
              previous value and marked a false epoch.     marking or flagging.                        reset.
G1      High  The gating table put the accumulator         The table now gives state_macro for both    Routed group landing of state_macro and
              macro's gate in no group while the skew      gates, as the schedule's member list does.  flat ``check_clocks``;
              schedule puts both 64x256 clock pins in      The tree stage lifts both gates with their  ``check_memory_gates`` reports each gate's
              state_macro. Built from the table, the       buffers.                                    group.
              accumulator would land near balanced and
              lose 80 ps of setup on the context read.
G2      Med   A memory outside the groups sees the clock   Each gated memory outside the groups is     check_memory_gates holds every such memory
              a gate's delay after its leaf's registers.   landed on its own clock's balanced          within 20 ps of balanced on sign-off's
              In a trial layout the sample banks' read     registers as a group of one: lifted while   extraction, flat (runs base-1, base-2 and
              clocks landed +58 and +63 ps late, as late   late, delayed by a buffer while early, and  release-1.4).
              as the bank_read group that takes their      aimed again from trial routes whose
              data.                                        estimates follow the extraction rules.
                                                           Lifted on the placement estimate alone
                                                           (release 1.2), the read clocks landed 42
                                                           to 57 ps late extracted.
G3      Med   state_macro moves by 25 to 50 ps a step, so  The gate's buffer moves up the tree with    Routed landing and flat ``check_clocks``
              with the gate in the path it could stop up   the gate, and the trial routes re-aim the   (20 ps limit).
              to 25 ps from plan.                          group up to three times.
G4      Med   The top took one trial global route. With    The top repeats its trial, three times at   Top tree-stage log and flat
              the gates in place that trial aimed          most, on a legal placement, as the          ``check_clocks``.
              table_read at -66 ps and it landed 15 ps     partition does.
              from plan after detailed routing.
G5      Low   The 24 memories have 32 clock pins. A check  The specification counts 32 pins, 14 gates  ``check_memory_gates``: 32 of 32 pins
              that counted 24 gates would pass with the    in the RTL. The check counts pins, not      behind a gate of their own.
              eight sample-bank write clocks ungated.      gates.
G6      Low   The saving of 63 mW was estimated from the   Power is measured on the steady-state       Runs power-3 and power-4.
              whole-run enable duty. In steady state each  window with each pin's activity, gates and
              bank is read in 37.5% of cycles, so its      their buffers included.
              saving is smaller, and the gates' own power
              was left out.
G7      Low   The ECO's memory-input margins were          The gaps are measured again on the gated    Run eco-2.
              measured without gates in the clock path,    layouts.
              and the gates' enables are a new kind of
              endpoint.
G8      Low   The power section still said that no memory  The power section and tables say which      This specification.
              clock pin is behind a gate, and the tables   release carries the gates.
              did not show the gates.
G9      Low   If a memory model set its output unknown on  The project's memory models act only when   Equivalence of release 1.2's netlists with
              an idle edge, gating that edge would change  enabled, and the proof of equal enabled     release 1.1's RTL (tools/README.rst).
              the read data seen between accesses.         edges says it rests on them.
E1      High  Incremental routing of the changed nets      The changed nets are routed in a scratch    Sign-off goal nets_rerouted (26 and 4) and
              also moves neighbouring nets and clock       session in which every other net is         frozen; the patched DEFs differ from the
              trunks, which FIXED and dont_touch do not    special, with its wires as fixed shapes.    base in those nets alone; sign-off hold at
              stop. A moved clock wire shifts the skew     Only the changed nets' wiring is spliced    FF and flat check_clocks (runs eco-
              groups and hold, with +3.3 ps of FF hold in  into the patched DEF. A goal bounds the     metal-1, release-1.3).
              the partition and 74 spare buffers to mend   nets re-routed by the count that the edits
              it with. [frozen] clock_tree compares cells  change.
              and sinks, not wires.
E2      High  The top's configuration named the base       design, [files] and the corr_band macro     Top ECO sign-off with levels passing; flat
              partition's RTL as its model and the base    entry moved into one file per variant. The  timing, flat check_clocks and memory gates
              partition's report, and included files       top's ECO variant names the patched band    on the patched layouts (runs eco-metal-1,
              cannot override each other. The top would    RTL, views and GDS and the partition ECO's  release-1.3).
              run the patched bench on release 1.2's band  report. The flat checks read the patched
              RTL, or judge levels on another GDS's        partition, which is signed off first.
              report. The flat checks also read the base
              partition.
E3      Med   The patched bench that signs off 1.3 lies    The bench patch is written from the         Patched bench on release 1.2's RTL fails
              outside the lock, and one team writes both   specification's change by someone who did   exactly the new checks; eco/README.rst
              patches. A cause of the mutant 109           not write the RTL patch. It adds only       records the patch's size.
              difference inside the locked bench could     checks and the new ID value, and its size
              not be fixed.                                is recorded.
E4      Med   The bench has twelve runs, the most          The checks go into run host_writes. PERF    Patched bench on the patched RTL (passes)
              allowed, so the new checks must enter an     is written in the idle part, and the        and on release 1.2's RTL (fails the new
              existing run. In the workload run a PERF     figures are checked after the next block.   checks); workload FIGURE lines unchanged.
              clear would move the power window and the
              FIGURE lines. In the busy part a switch
              figure arrives every 136 cycles, so a 0
              read after the write fails there.
E5      Med   A new synthesis shares only register names   The patch is written at the register        Sign-off equiv against the synthesis of
              with the routed base, which also holds       level: the 17 registers' data, the enable   the patched RTL; sign-off setup and hold
              about 4,100 repair, tree and spare cells.    of the four gates in front of them, the     at SS and FF on the gate enables.
              busy_max and switch_max load only on a       error term and the ID bits. busy_max[0]'s
              larger figure, so they sit behind inferred   reset gate also feeds busy_count, so that
              clock gates, and a clear on their D pins     bit gets a spare of its own.
              alone would act only when a figure arrives.
E6      Med   A figure that arrives in the same cycle as   The clear wins over a figure in the same    Formal proof tests/formal (perf_clear and
              the clear: if the figure won, a read after   cycle, in the RTL and in the enable and     figure loading on band_regs, failing on
              the write could give a value older than the  data of the gates.                          release 1.2's RTL); sign-off equiv.
              write.
E7      Med   The PERF write's new OKAY response on the    Only word 1 leaves the error decode; word   Formal proof of err for every word; bench
              command port: the error term also gates the  5 (BLOCKS) keeps SLVERR. The offset         run host_writes (OKAY response); sign-off
              offset writes, so a changed err could let a  registers decode their own words.           equiv.
              PERF write reach the offset registers.
E8      Low   A write to PERF while a host command waits   The PERF write waits behind the command     Bench run host_writes: a channel read in
              for the idle part: the command port holds    and completes after it, with OKAY.          the busy part of block 4, then a PERF
              one command, so the write could be lost or                                               write, answered after the read.
              answered before the waiting command.
E9      Med   Spare cells are x1 drive, and the new paths  The decode sits in the cluster beside the   Sign-off setup and hold at SS and FF, in
              run to the figures' gate enables and 17      command port and the keep inverter in the   both modes, at both levels and in flat
              data pins across about 25 um. They could     cluster beside the registers.               timing (runs eco-metal-1, release-1.3).
              miss setup at SS or hold at FF.
P1      High  The bench's ADC model set its half period    Each ADC model has a sample clock of its    Sign-off's bench at 1.0 ns; make
              to four core periods, so a run at            own (8.0 ns with its offset and phase).     bench-probe at 0.909 ns with 8.0 ns
              +period_ns=0.909 moved every clk_smp to      Every bound that assumed eight core cycles  samples, 12 of 12 runs (run bench-4).
              7.272 ns. The 9,011-cycle block of a 1.1     a sample is derived from both periods and
              GHz part, its idle part and its power were   is exactly as strict as before at 1.0 ns.
              never simulated, and sign-off's design
              check fails with clk_smp declared at 8.0
              ns.
P2      Med   The epoch hold-off is 16,384 clk_core        Release 1.4 keeps 16,384 cycles and states  The probe at 0.909 ns does not reach it:
              cycles, which the specification calls two    the hold-off in cycles, two blocks at 1.0   no run puts a strobe 1.82 to 2 blocks
              blocks. At 1.1 GHz that is 14.9 us, 1.82     GHz. The speed grade must state it in time  after an epoch (run bench-4). A case for
              blocks, so two strobes 15.5 us apart would   or set the count for its clock.             the speed grade's bench.
              both be taken.
P3      Med   Port delays written in nanoseconds in every  Nanosecond budgets in func only; shift      Top sign-off sdc and timing in shift
              mode would give shift budgets of 0.45 to     keeps its fractions of the 10 ns period,    (release 1.4).
              3.2 ns, under the 40% of 10 ns that          as constraints/naryn_corr.sdc already has
              sign-off's port entry asks for in shift.     them.
======  ====  ===========================================  ==========================================  ==========================================
