Naryn-CORR interface
====================

This is what the navigation processor, the RF front end and the chip see of
Naryn-CORR: the top's ports, the host registers, the partition's ports, and
the outcome wherever two requests meet on one address or resource. The
behaviour behind the registers is in the specification (doc/specification.rst).

Top ports
---------

========================  ====  =====  =========  =====================================
Port                      Dir   Width  Clock      Use
========================  ====  =====  =========  =====================================
clk_core                  in    1                 1.0 GHz core clock
clk_cfg                   in    1                 500 MHz, clk_core / 2, edge-aligned
rst_core_n                in    1                 core reset, active low
rst_cfg_n                 in    1                 host-interface reset, active low
clk_smp0 .. clk_smp3      in    1                 125 MHz sample clock of band k
rst_smp0_n .. rst_smp3_n  in    1                 sample reset of band k, active low
smp0_data .. smp3_data    in    8      clk_smpk   {Q[3:0], I[3:0]}, one sample a cycle
epoch                     in    1      clk_core   measurement epoch strobe, rising edge
dump_valid                out   1      clk_core   dump beat valid
dump_ready                in    1      clk_core   dump beat taken when both are high
dump_data                 out   128    clk_core   dump beat
s_axi_aw*                 in    20     clk_cfg    awaddr[19:0], awprot[2:0], awvalid
s_axi_awready             out   1      clk_cfg
s_axi_w*                  in    32     clk_cfg    wdata[31:0], wstrb[3:0], wvalid
s_axi_wready              out   1      clk_cfg
s_axi_b*                  out   2      clk_cfg    bresp[1:0], bvalid; bready in
s_axi_ar*                 in    20     clk_cfg    araddr[19:0], arprot[2:0], arvalid
s_axi_arready             out   1      clk_cfg
s_axi_r*                  out   32     clk_cfg    rdata[31:0], rresp[1:0], rvalid; rready in
scan_en, scan_mode        in    1                 scan controls, 0 in function
scan_in, scan_out         in/o  23                scan chains (20 partition, 3 top)
========================  ====  =====  =========  =====================================

The dump stream is valid/ready. ``dump_valid`` and ``dump_data`` stay stable
until taken. Port budgets: sample inputs 3.2 ns, epoch 450 ps, dump 400 ps in
and out, AXI 1.0 ns in and out, each from the mean clock arrival, with minimum
delays of zero.

Host registers
--------------

The AXI4-Lite slave is 32 bits wide with a 20-bit byte address. Only whole
words are written: a write whose ``WSTRB`` is not 4'hF completes with SLVERR
and changes nothing. Address bits 1:0 are ignored. An address outside the map
completes with SLVERR; reads then return 0. Unassigned offsets inside a region
(0x01C, table offsets from 0x2000 and history offsets from 0x1000 in their
windows) complete with SLVERR and read 0. The slave serves one access at a
time. A read and a write that arrive in the same cycle are served write first,
so a read of the same address returns the new value.

=================  ==============================================
Address            Region
=================  ==============================================
0x00000 - 0x0001F  global registers (clk_cfg and clk_core)
0x20000 - 0x27FFF  band windows, 8 KiB a band
0x40000 - 0x5FFFF  code tables, 32 KiB a table
0x80000 - 0x8FFFF  history banks, 16 KiB a band
=================  ==============================================

Global registers
~~~~~~~~~~~~~~~~

=======  ===========  ====  ==============================================
Offset   Name         Type  Fields
=======  ===========  ====  ==============================================
0x000    ID           RO    32'h4E43_0002 (release 1.2: 32'h4E43_0001)
0x004    CONFIG       RO    [3:0] LANES, [11:4] CHANNELS
0x008    EPOCH        RO    [7:0] current epoch number
0x00C    EPOCH_DROPS  RO    [15:0] strobes dropped in the hold-off, wraps
0x010    DUMP_DROPS   RO    [31:0] dump records dropped, wraps
0x014    LAST_EPOCH   RO    [8*k+7 : 8*k] band k's last complete epoch
0x018    EPOCH_VALID  RO    [k] band k has completed an epoch since reset
=======  ===========  ====  ==============================================

A write to a global register completes with SLVERR and changes nothing.
The counters and epoch registers are kept in clk_core and read through the
bridge. They clear only on ``rst_core_n``.

Band window
~~~~~~~~~~~

Band k's window starts at ``0x20000 + k * 0x2000``. Word address ``w``
(byte offset / 4, 11 bits) is passed to the partition as ``cmd_addr``.

===============  =============  =====  ==========================================
Word address     Name           When   Content
===============  =============  =====  ==========================================
0x000 + 8ch + i  STATE[ch][i]   idle   dynamic state word i of channel ch
0x200 + 8ch + i  ACCUM[ch][i]   idle   accumulator entry word i
0x400 + 4ch + i  STATIC[ch][i]  idle   static configuration word i
0x600 + 4t + i   SIGNAL[t][i]   any    signal type t, word i (below)
0x700            FLAGS          any    sticky flags, write 1 to clear
0x701            PERF           any    [12:0] largest block_busy_cycles,
                                       [19:16] largest switch_cycles,
                                       write: both fields to 0
0x702            OFFSET_CTRL    any    [5:0] channel, [31] pending (read only)
0x703            CODE_OFFSET    any    signed code-rate offset
0x704            CARRIER_OFFS   any    signed carrier-rate offset
0x705            BLOCKS         any    blocks processed, wraps
0x706            CLEAR          idle   write: zero every channel entry
===============  =============  =====  ==========================================

``ch`` runs from 0 to 47; a word address with ch of 48 or more, or any word
address not listed, completes with SLVERR. Commands marked *idle* wait for the
idle part of the block (up to about 7,600 cycles). Commands marked *any* are
served within a few cycles.

Signal type words: word 0 holds ``[26:0]`` taps of A, ``[27]`` memory code,
``[28]`` BOC(1,1), ``[31:29]`` strobe width code k. Word 1 holds ``[26:0]``
taps of B and ``[27]`` B on. Word 2 holds ``[19:0]`` code length in chips.
Word 3 is reserved. A channel uses a new signal type only from its next load
(specification, "Channel state").

CLEAR zeroes entries 0 to 63 of both channel macros, which disables every
channel and clears its state and accumulators, in about 70 cycles. After
reset the macros hold unknown values, so software writes CLEAR before it
programs the channels. A read of CLEAR completes with OKAY, returns 0 and
clears nothing. BLOCKS is read-only: a write completes with SLVERR.

FLAGS: ``[0]`` overrun, ``[1]`` stall (no bank-ready seen up to 2,048 cycles
after the sequencer sees the nearly-full mark), ``[2]`` epoch_skip. PERF keeps
the largest values of the two bench figures of the specification since reset
or since the last write to PERF. Each field saturates (a late block or slow
fetch responses can exceed 8,191 busy cycles or 15 switch cycles). Writing
OFFSET_CTRL sets pending; the offsets are added at the channel's next
switch-in and pending clears. A write to OFFSET_CTRL, CODE_OFFSET or
CARRIER_OFFS while pending is 1 completes with SLVERR and changes nothing. A
write to OFFSET_CTRL that names channel ``CHANNELS`` or more completes with
SLVERR and changes nothing.

A write to PERF of any value completes with OKAY and sets both fields to 0.
Where a new figure arrives in the same cycle as the write, the write wins
and that figure is lost. Software that wants the figures of a stretch of blocks reads
PERF, writes it, and later reads the largest figures since that write. During
the busy part of a block a switch figure arrives every 136 cycles, so a 0
read back after a write holds only in the idle part, until the next block.
Like every band register, PERF answers within a few cycles, but the
partition's command port holds one command at a time: a PERF write issued
while a channel command waits for the idle part completes after it.

Releases
~~~~~~~~

Release 1.3 changed two things at the ports: PERF can be written, as above,
and ID reads 32'h4E43_0002, so that software can tell it from release 1.2. In
releases 1.0 to 1.2 a write to PERF completes with SLVERR and changes
nothing. Release 1.3 was built as a metal-only change of release 1.2's
layouts. Release 1.4 behaves exactly as release 1.3 at every port and
register, ID included; it is the same function in ``rtl/``, laid out anew.

Code tables
~~~~~~~~~~~

Table t (0 to 3) starts at ``0x40000 + t * 0x8000``. Row r, word j (0 to 7)
is at ``+ r * 32 + j * 4`` and holds bits ``[32*j+31 : 32*j]`` of the row.
Writes go to a 256-bit staging register; the write of word 7 writes the whole
row to the macro. Write a row's eight words in order, 0 to 7; a row whose
words came from two rows is written with the words as staged. A read returns
the macro's word; staged words that are not yet written are not seen.

History banks
~~~~~~~~~~~~~

Band k's bank starts at ``0x80000 + k * 0x4000``. Entry e (0 to 255), word j
(0 to 3), is at ``+ e * 16 + j * 4`` and holds bits ``[32*j+31 : 32*j]`` of the
entry. A read of word 0 reads the whole entry into a holding register; reads
of words 1 to 3 return the holding register, so read word 0 first. The holding
register is shared by the four banks. History banks are read only; a write
completes with SLVERR.

Each epoch taken goes to the next of the five slots in turn (specification,
"History entries"). The host finds an epoch's slot from its own count of
epochs taken, or by reading the epoch numbers of band entries 240 to 244 (word
3, bits 31:24).

Contention
----------

==================================  ==============================================
Meeting                             Outcome
==================================  ==============================================
Host command and sequencer on the   The command waits for the idle part. Once
channel macros                      started, it finishes before the sequencer
                                    starts the next block's prefetch.
Host write to channel 0 after the   Waits for the next idle part.
nearly-full mark
Host table write and fetches on     Round-robin among the four partitions and the
one table                           host: each requester waits at most four turns.
History writer and host read on     The writer goes first; the read waits a cycle.
one bank
AXI read and write in one cycle     Write first, then read.
Dump record while the stream is     Dropped whole if the output FIFO lacks three
stalled                             places when its first beat is assembled, and
                                    counted in DUMP_DROPS.
Epoch during a switch               The epoch sample belongs to a sample of the
                                    block, not to a cycle, so every channel
                                    latches at that sample in its own slot.
Epoch less than 16,384 clk_core     Dropped and counted in EPOCH_DROPS; the
cycles after the last one taken     number does not step. One 16,384 or more
(the hold-off, two blocks at        cycles after is taken.
1.0 GHz)
Rate offset and a second write      SLVERR while pending.
==================================  ==============================================

Partition ports
---------------

All partition ports except the sample interface are on clk_core and are
registered on both sides.

=================  ====  =====  =========  ======================================
Port               Dir   Width  Clock      Use
=================  ====  =====  =========  ======================================
clk_core           in    1
rst_core_n         in    1                 raw core reset, synchronized inside
clk_smp            in    1
rst_smp_n          in    1                 raw sample reset
smp_data           in    8      clk_smp    {Q, I}
epoch              in    8      clk_core   current epoch number
fetch_req_valid    out   1      clk_core
fetch_req_ready    in    1      clk_core
fetch_req_addr     out   12     clk_core   {table[1:0], word[9:0]}
fetch_rsp_valid    in    1      clk_core   one cycle, in request order
fetch_rsp_data     in    64     clk_core   the 64-bit word
res_valid          out   1      clk_core
res_ready          in    1      clk_core
res_data           out   64     clk_core   record beat
res_last           out   1      clk_core   last beat of a record
cmd_valid          in    1      clk_core   one command at a time
cmd_ready          out   1      clk_core
cmd_write          in    1      clk_core
cmd_addr           in    11     clk_core   band window word address
cmd_wdata          in    32     clk_core
cmd_rsp_valid      out   1      clk_core   one cycle
cmd_rsp_rdata      out   32     clk_core
cmd_rsp_err        out   1      clk_core   SLVERR
scan_en            in    1
scan_mode          in    1
scan_in, scan_out  in/o  5                 four clk_core chains, one clk_smp
=================  ====  =====  =========  ======================================

The partition has at most two fetches outstanding and always takes a
response. The top always takes a command response.

The partition holds one record of each kind, so the top must take each record
before the next one of its kind is ready, which can be one slot later. A
record that finds its buffer full is dropped whole and is not counted. The
top's ``dump_collector`` always takes records in time.

Partition records
~~~~~~~~~~~~~~~~~

=============  =====  =========  ============================================
Record         Beats  Beat       Fields
=============  =====  =========  ============================================
dump           5      0          [63:60] 1, [59:54] channel, [53:38] period
                                 count
                      1 to 4     accumulators, j at bits 24*j+23 : 24*j of
                                 {beat 4, beat 3, beat 2, beat 1}
channel epoch  2      0          [63:60] 2, [59:54] channel, [53:46] epoch,
                                 [45:30] period count, [29:10] chip index
                      1          [63:32] chip fraction, [31:0] carrier phase
band epoch     1      0          [63:60] 3, [59:52] epoch, [51] epoch_skip,
                                 [31:0] sample counter
=============  =====  =========  ============================================

Unlisted bits are zero.
