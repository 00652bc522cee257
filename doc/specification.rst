Naryn-CORR specification
========================

Naryn-CORR is the correlator channel bank of a multi-frequency geodetic GNSS
receiver. It takes 4-bit I/Q samples from four RF bands at 125 MS/s, wipes off
carrier and code for every tracked channel, and returns early, prompt, late,
auxiliary and strobe correlations with their discriminators to the navigation
processor. It also latches every channel's code and carrier phase at each
measurement epoch. The design is built in ASAP7 for a 1.0 GHz core clock.

The design has two levels. ``corr_band`` is one band's partition with 48
channels; it is hardened once and placed four times as ``u_band0`` to
``u_band3``. The top ``naryn_corr`` owns the host interface, the memory-code
tables, the dump path, the discriminator and the measurement history. Ports and
registers are listed in the interface specification (doc/interface.rst); this
document says how the design works and gives every rule that the reference
model follows.
What the chip must provide to the block and may rely on is in the
chip-integration notes.

Bands and sizing
----------------

======  ===========  ==========  ====================
Band    Signals      Instance    Sample clock
======  ===========  ==========  ====================
0       L1/E1        u_band0     clk_smp0
1       L2           u_band1     clk_smp1
2       L5/E5a       u_band2     clk_smp2
3       E6           u_band3     clk_smp3
======  ===========  ==========  ====================

``LANES`` (W) is the number of samples processed in one clk_core cycle and
``CHANNELS`` is 6 x ``LANES``. W must divide the 8-sample bank word, so it is
4 or 8. The design is built at W = 8 with 48 channels a band. Every figure
below is given for W = 8.

Size
~~~~

The plan estimated about 24,000 cells for a partition, about 14,000 for the
top's own logic and about 110,000 placed instances in all. The measured size
of the frozen RTL below is now the planned size. No logic was added or
removed to reach it. The estimates left out what the reasons below name.

==========================  ========  ============  ===========  ===========
Level                       Estimate  Synthesized   Routed, 1.1  Routed, 1.0
==========================  ========  ============  ===========  ===========
corr_band, each             24,000    23,467        27,383       29,244
naryn_corr, own logic       14,000    29,431        39,085       46,643
Both levels                 110,000   123,299       148,617      163,619
==========================  ========  ============  ===========  ===========

Release 1.1 is routed as runs route-5 and top-6, release 1.0 as route-4 and
top-5. Synthesized counts are the sign-off size check's on the frozen RTL's
netlists. Without buffers and ties, as the check counts against its limits,
they are 23,460 and 29,427, or 123,267 for both levels. Routed counts are the
logic cells of the final layout, spare cells included. Taps, fill and decap
cells and the 24 memories are not counted (in release 1.1 a partition adds
2,114 taps and the top 3,388). Both levels count the top and four
partitions.

The growth from synthesis to routing, counted by instance name in the final
layouts:

=========================================  =========  =========  ==========  ==========
Cells                                      corr_band  corr_band  naryn_corr  naryn_corr
                                           1.1        1.0        1.1         1.0
=========================================  =========  =========  ==========  ==========
Synthesized                                23,467     23,467     29,431      29,431
Hold buffers                               +486       +3,494     +1,255      +10,289
Slew, wire-length and rebuffering repair   +1,368     +1,201     +4,884      +4,887
Clock-tree buffers                         +901       +669       +1,933      +1,684
Port buffers                               +254       +254       +335        +335
Skew-schedule buffers                      +30        +14        +12         +8
Spare cells                                +814       none       +1,224      none
Other changes by repair, net               +63        +145       +11         +9
Routed                                     27,383     29,244     39,085      46,643
Run                                        route-5    route-4    top-6       top-5
=========================================  =========  =========  ==========  ==========

The reasons for each difference:

- A partition synthesizes 2% under its estimate. Run synth-1 gave 23,017
  cells on an earlier RTL, and the changes after it (runs place-2 onwards)
  bring the frozen RTL to 23,467. The estimate counted synthesized logic
  only. Routing adds 16.7% (24.6% in release 1.0), most of it slew and
  rebuffer repair, the clock tree and the spare cells.
- The top synthesizes to twice its estimate. The estimate left out the
  register groups that synth-1 lists (the 16-beat dump output FIFO with
  2,064 flops, the four table staging registers with 1,064, the per-band
  dump buffers with 960 and the history writers with 800). The RTL changes
  after synth-1 grew the top from 23,892 to 29,431 cells and from 7,513 to
  9,762 registers. They include the registered divider steps and products
  and the bridge's registered decode (run place-2), the second
  discriminator unit (run top-1) and the bridge's responses registered
  beside their sources.
- The routed top has 1.3 times its synthesized cells (1.6 in release 1.0).
  Its wires run along a 782 um strip and need slew and rebuffer repair.
- Hold buffers are no longer the main growth. In release 1.0 the ECO
  repaired every hold path to 19 ps, and most buffers sat on scan hops
  between neighbouring flops, where a flop's clock-to-output is the only
  delay (5,075 scan inputs of top-5 ended a chain of hold buffers). The ECO
  now repairs each class of path only to the gap between its own timing and
  sign-off's, which is 6 ps on the partition's scan hops and 8 ps on the
  top's. The scan chains also keep each scheduled group's members together,
  so a chain crosses a group's clock offset once and not at every member
  (section "Hold repair").
- The clock tree has more buffers than before because they are smaller: a
  BUFx2 drives fewer registers than the BUFx12 that release 1.0 used
  everywhere (section "Tree buffers").
- The spare cells take 2% of the cell area at each level (section "Spare
  cells").

In area, the routed partition holds 4,310.7 um2 of standard cells (route-5),
spares included, against the 4,399 um2 that its floorplan allows and the
plan's 3,700 um2 (section "Floorplan"). In route-4 it held 4,494.7 um2
against 4,843 um2.

Block timing
------------

A block is 1,024 samples. At 125 MS/s it lasts 8.192 us, or 8,192 clk_core
cycles. One bank word holds eight samples, so a block is 128 words.

Each channel gets one slot a block. A slot reads the 128 words of the block in
128 consecutive cycles (1,024 / W), one word a cycle, and these are the slot's
correlation cycles. Between two slots there are exactly 8 switch cycles. The
channel in slot s is channel s.

=========================================  =============
Item                                        Cycles
=========================================  =============
Bank-ready (synchronized) to first read     9
48 slots of 128 correlation cycles          6,144
47 switches of 8 cycles                     376
Busy part (ready to last correlation)       6,528
Write-back step after slot 47               8
Idle part (host commands)                   about 690
Nearly-full mark to next bank-ready         960
=========================================  =============

The bench figure ``block_busy_cycles`` is the number of clk_core cycles from
the cycle in which the synchronized bank-ready is seen to the last correlation
cycle of slot 47, so 9 + 6,519 = 6,528. ``switch_cycles`` is the number of
cycles strictly between the last correlation cycle of one slot and the first of
the next, so 8. Both are measured by counters in the partition and read by the
host from ``PERF`` (doc/interface.rst). The specification's goals are 6,528
and 8.

Order of a block
~~~~~~~~~~~~~~~~

1. The ingress writes the last word of a bank and toggles ``bank_full``. After
   two clk_core synchronizer stages the sequencer sees the toggle; that cycle
   is cycle 0 of the block.
2. Channel 0's state, accumulators, static configuration and code words were
   read during the nearly-full wait, so slot 0 starts reading at cycle 9.
3. During each slot the sequencer reads the next channel's state, accumulators
   and static configuration from the macros and fetches its two code words.
4. At each switch the sequencer writes back the old channel's state and
   accumulators and loads the next channel into the datapath.
5. After slot 47, a write-back step stores channel 47, so that in the idle part
   every channel is in the macros. The bank is released to the ingress.
6. In the idle part, host commands are served one at a time.
7. When the ingress writes word 112 of the filling bank it toggles
   ``bank_nearly_full``. From the cycle the sequencer sees it, no new host
   command starts. The sequencer finishes a command in progress, then reads
   channel 0 and fetches its code words, and waits for bank-ready.

A bank-ready seen up to 2,048 cycles after the sequencer sees the nearly-full
mark runs the block. If none is seen by then, the sequencer sets the ``stall``
flag, returns to the idle part and serves host commands again. If bank-ready
comes without a prepared channel 0 (after a stall or a reset), the sequencer
prepares channel 0 first, so that block starts late.
A host write to channel 0 after the nearly-full mark waits for the next idle
part.

The bank in use is released (toggle ``bank_released`` to the ingress) at the
end of the write-back step. If the ingress must start a bank that has not been
released, it sets the ``overrun`` flag and writes the bank anyway; that block's
data is then mixed.

Signal processing
-----------------

All arithmetic is two's complement and wraps unless saturation is stated.

Samples
~~~~~~~

The ingress reset is released by a two-stage clk_smp synchronizer whose
asynchronous clear is ``rst_smp_n`` low or ``rst_core_n`` low. The sample
presented at the third rising clk_smp edge after both resets are high is
sample 0 of bank 0, and samples are written one a cycle from then on, bank 0
and bank 1 in turn. Block b of a band is samples 1,024 b to 1,024 b + 1,023.

A sample is ``smp_data[3:0]`` = I and ``smp_data[7:4]`` = Q, each a signed
4-bit value from -8 to 7. Sample n of a block (n = 0 to 1,023) is bits
``[8*(n%8)+7 : 8*(n%8)]`` of bank word n / 8.

Carrier NCO and wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~

The carrier phase ``cp`` and rate ``cr`` are 32-bit, in cycles x 2^32 per
sample. Within a slot, sample n of the block has the phase
``cp0 + n * cr`` (mod 2^32), where ``cp0`` is the phase stored at the start of
the slot. After the slot, the stored phase is ``cp0 + 1024 * cr``.

The table index is ``k = phase[31:28]``. The table holds rounded values of
3 cos and 3 sin at the middle of each sixteenth of a cycle:

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
k      0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
COS    3   2   2   1   -1  -2  -2  -3  -3  -2  -2  -1  1   2   2   3
SIN    1   2   2   3   3   2   2   1   -1  -2  -2  -3  -3  -2  -2  -1
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The wiped sample is ``wi = I*COS[k] + Q*SIN[k]`` and
``wq = Q*COS[k] - I*SIN[k]``, each from -48 to 48.

Code NCO and chip window
~~~~~~~~~~~~~~~~~~~~~~~~

The code NCO holds the chip index ``c`` (0 to ``code_len`` - 1), the 32-bit
chip fraction ``cf`` and the rate ``kr`` in chips x 2^32 per sample. The rate
must be below 2^29 (one chip in eight samples), so that the phase moves at
most one chip in a cycle. Sample n of the slot has the 33-bit phase
``cf + n * kr`` measured from the start of chip ``c``. The prompt chip of the
sample is ``c + ((cf + n*kr) >> 32)`` modulo ``code_len``, and its position
inside the chip in 1/64 chip is ``f = ((cf + n*kr) mod 2^32) >> 26``.

The datapath works with a window of six chips, chip ``c - 2`` to chip
``c + 3`` of the chip index at the start of the cycle. In each cycle the NCO
adds ``W * kr`` to ``cf``. The carry out of that add steps the chip index and
shifts the window by one chip in the same cycle. This is the one-cycle code
loop. When the chip index steps from ``code_len`` - 1 to 0, the period count
``pc`` (16 bits) increments: this is the code epoch.

The next chip that enters the window comes from the code source:

- LFSR code. Two 27-bit Galois registers A and B with taps ``ta`` and ``tb``.
  The chip of a register is its bit 0; a step is
  ``s = (s >> 1) ^ (s[0] ? taps : 0)``. The code chip is ``A[0] ^ B[0]``, or
  ``A[0]`` when B is off. The stored registers belong to chip ``c + 4``, the
  next chip to enter the window. When that chip's index reaches ``code_len``,
  both registers are loaded from the channel's reload values instead of
  stepping, so the chip with index 0 is always ``ra[0] ^ rb[0]``.
- Memory code. The code is read from a code table. Chip i of the code is bit
  ``i % 64`` of 64-bit word ``table_base + i / 64``, counting the table's words
  from 0 (row = word / 4, word w of the row is bits ``[64*w+63 : 64*w]``). The
  host writes the code followed by a copy of its first 128 chips, so chips
  ``code_len`` to ``code_len + 127`` repeat chips 0 to 127 and the window
  never needs to wrap. Two words are fetched before each slot, starting at the
  word that holds chip ``s = (c - 2) mod code_len``. They cover at least 62
  chips past ``c``, which is enough for rates up to 7.2 Mchip/s; the memory
  codes of E1 (1.023 Mchip/s) and E6 (5.115 Mchip/s) are well inside that.

Replicas and taps
~~~~~~~~~~~~~~~~~

Each sample gets five replica values, each -1, 0 or +1. A chip value of 0 is
+1 and a chip value of 1 is -1. For a tap at an offset of ``o`` in 1/64 chip,
the chip used is the one that holds position ``64 * (prompt chip) + f + o``.
With a BOC(1,1) signal the replica is also multiplied by the subcarrier, which
is -1 in the second half of that chip (bit 5 of the position).

=====  =======================  ======================================
Tap    Offset                   Value
=====  =======================  ======================================
E      +d                       code, times subcarrier
P      0                        code, times subcarrier
L      -d                       code, times subcarrier
A      a (signed, -128 to 127)  code, times subcarrier
S      strobe                   see below, times the prompt subcarrier
=====  =======================  ======================================

``d`` is the half spacing (0 to 63, so the early-late spacing runs up to
126/64 chip) and ``a`` the auxiliary offset, both in 1/64 chip from the static
configuration.

The strobe takes its pulse shape from the chip-edge strobe of the reference
document *Multipath Error Reduction in Signal Processing* (section "Strobe
synthesis"): a positive pulse at the chip edge and a negative pulse a third as
wide right after it, with equal amplitudes. It is gated on chip transitions, so
an edge between two equal chips gives no strobe. That document calls such
gating locking with a moment of PRN code sign change, and the strobe's dI(eps)
is therefore not its desired relation (section "Desired relation dI(eps)").
With the width code ``k`` of the signal type (1 to 7, 0 turns the strobe
off), the positive pulse spans 3k/64 chip either side of the edge (6k/64 in
all) and the negative pulse spans the next 2k/64 chip. For a sample at
position ``f`` in prompt chip ``p``, with ``v(x)`` the +1/-1 value of chip x:

- if chip ``p`` differs from chip ``p - 1`` and ``f < 5k``: the strobe is
  ``+v(p)`` for ``f < 3k`` and ``-v(p)`` for ``3k <= f < 5k``;
- if chip ``p + 1`` differs from chip ``p`` and ``f >= 64 - 3k``: the strobe
  is ``+v(p + 1)``;
- otherwise 0.

The two edges of a chip are judged apart. Since 5k <= 35 and
64 - 3k >= 43, they never overlap. Each tap
product is ``wi * replica`` and ``wq * replica``.

Accumulation and dump
~~~~~~~~~~~~~~~~~~~~~

Each channel has ten 24-bit accumulators, in this order: EI, EQ, PI, PQ, LI,
LQ, AI, AQ, SI, SQ. They add every sample's products and wrap. At the code
epoch, the sample whose prompt chip is the first of a new period starts a new
integration: the products of the samples before it complete the old sums,
which are dumped with the old period count, and the accumulators restart
with the products of that sample and the ones after it. Only enabled
channels advance their NCOs, accumulate and dump.

Code lengths are at least 1,023 chips and a block holds fewer than 128 (kr
below 2^29), so a channel dumps at most once a slot.

Measurement epochs
------------------

The ``epoch`` input is registered in clk_core. ``epoch_dist`` takes a rising
edge as a measurement epoch when it comes 16,384 or more clk_core cycles after
the last one it took (two blocks at 1.0 GHz with 8.0 ns samples). One sooner is
dropped and counted. At another core clock the hold-off stays
16,384 cycles, which is no longer two blocks. The epoch
number is 8 bits, starts at 0 after reset and increments at each epoch taken,
so the first epoch is number 1. The number goes to all four partitions.

Each partition converts the number to Gray code in clk_core and passes it to
clk_smp through two-stage synchronizers. The ingress keeps a free-running
32-bit sample counter. When the synchronized number steps, the next sample
written is the epoch sample: the ingress records its index in the block, the
epoch number and the sample counter's value with the bank, and the core reads
them when the bank is full. A step of more than one sets the ``epoch_skip``
flag and is still marked. After an ingress reset, the ingress waits four
clk_smp cycles, loads the synchronized number as its previous value, and marks
nothing until the number steps again.

In the block that holds the epoch sample, each channel latches, during its
slot, the values that the epoch sample sees: prompt chip index, chip fraction
``(cf + n*kr) mod 2^32``, period count (already stepped if the epoch sample is
past a code epoch) and carrier phase ``cp0 + n*cr``. A disabled channel records
its stored chip index, chip fraction, period count and carrier phase. The
partition sends one epoch record for each channel, enabled or not, and, right
after channel 47's epoch record, one band record with the epoch number and the
sample counter. The top writes them into the band's history bank and sets the
band's last-complete epoch when the band record arrives.

History entries
~~~~~~~~~~~~~~~

Each history bank holds five epochs. ``epoch_dist`` keeps a slot count (0 to
4) beside the epoch number. Both are 0 after a core reset and step at each
epoch taken, and the history writer puts every record of an epoch into the
slot that the epoch was given when it was taken. The c-th epoch taken since the
core reset (number c mod 256) is therefore in slot c mod 5 in every band's
bank, which is slot ``e % 5`` for epoch number e until the number first wraps.
Entry ``slot * 48 + channel`` holds a channel record and entry ``240 + slot``
the band record. Entries 245 to 255 are unused and read as written.

===========  ===========================================
Bits         Channel entry
===========  ===========================================
127:120      epoch number
119:104      period count
103:84       prompt chip index
83:52        chip fraction
51:20        carrier phase
19:0         zero
===========  ===========================================

===========  ===========================================
Bits         Band entry
===========  ===========================================
127:120      epoch number
119          epoch_skip seen with this epoch
118:32       zero
31:0         sample counter at the epoch sample
===========  ===========================================

Discriminator
-------------

For every dump the top computes two discriminators from the dumped sums:

- Early minus late, normalized: with ``E = |EI| + |EQ|`` and
  ``L = |LI| + |LQ|``, ``del = sign(E - L) * min(32767,
  floor(|E - L| * 32768 / (E + L)))``, a signed 16-bit value in Q15. It is 0
  when E + L is 0.
- Strobe times prompt: ``dst = SI*PI + SQ*PQ``, a signed 48-bit value.

The divider is iterative, one quotient bit a cycle, and a unit takes about 25
cycles from taking a record to handing on its results. Two units take dumps in
turn, so the discriminator accepts a dump every 12 or 13 cycles, within the 16
that the plan asks. The four bands together dump at most 4 times in 136
cycles.

Partition units
---------------

``smp_ingress`` (clk_smp) packs eight samples into a word, writes the filling
bank, sends the nearly-full and full toggles and marks epochs. ``smp_bank``
wraps a 128x64 register file with its write port on clk_smp and its read port
on clk_core. ``chan_sequencer`` runs the slots, the switch, the prefetch and
host commands. ``chan_state`` and ``chan_accum`` wrap the two 64x256 macros.
``carrier_nco``, ``carrier_wipe``, ``code_nco``, ``code_gen``,
``replica_gen`` and ``tap_accum`` form the correlation pipeline.
``epoch_latch`` captures the epoch values. ``fetch_port``, ``result_port`` and
``cmd_port`` are the three registered interfaces to the top.

Correlation pipeline
~~~~~~~~~~~~~~~~~~~~

The bank word is registered as soon as it leaves the macro, then fanned out
through one register stage per lane group. The NCOs run the same number of
stages ahead so that each lane's replica and sample meet. After that come the
wipe-off, the tap products, two adder-tree stages and the accumulators. The
two single-cycle loops are the code NCO with its chip window, and the
accumulators. Everything else is feed-forward and is pipelined as timing needs.

Channel state
~~~~~~~~~~~~~

The dynamic state of channel ch is entry ch of ``chan_state``. Its
accumulators are entry ch of ``chan_accum``. Static configuration uses entries
48 to 63: channel ch below 32 uses ``chan_state`` entry 48 + ch/2 and channels
32 to 47 use ``chan_accum`` entry 48 + (ch-32)/2; an even channel takes bits
127:0 and an odd one bits 255:128. The host sees each entry as 32-bit words,
word w at bits ``[32*w+31 : 32*w]``.

=====  ==========  ===========================================
Word   Bits        Dynamic state
=====  ==========  ===========================================
0      31:0        carrier phase cp
1      31:0        carrier rate cr
2      31:0        chip fraction cf
3      31:0        code rate kr
4      26:0        LFSR A, for chip c + 4
5      26:0        LFSR B, for chip c + 4
6      19:0        chip index c
6      25:20       window, chip c - 2 in bit 20 to chip c + 3 in bit 25
7      15:0        period count pc
=====  ==========  ===========================================

The accumulator entry holds accumulator j (order EI to SQ) at bits
``[24*j+23 : 24*j]``.

=====  ==========  ===========================================
Word   Bits        Static configuration
=====  ==========  ===========================================
0      0           enable
0      2:1         signal type
0      8:3         half spacing d
0      16:9        auxiliary offset a (signed)
0      28:17       table base (table in 11:10 of the field, word in 9:0)
1      26:0        LFSR A reload value ra
2      26:0        LFSR B reload value rb
=====  ==========  ===========================================

Unlisted bits of the channel entries have no effect, and what they read back
is not defined.

Each band has four signal types in registers (``SIGNAL`` in
doc/interface.rst): taps of A and B, whether B is on, code length, memory code
or LFSR, BOC(1,1) or not, and the strobe width code. Unlisted bits of the
signal-type words are reserved: they read 0 and writes to them are ignored. A
channel takes its signal type when it is loaded, during the slot before its own
(channel 0 after the nearly-full mark), so a change during a block reaches only
the channels loaded after it.

For memory codes the window is loaded at the switch from the fetched words
and the stored window is not used; the LFSR words are written back as they
were loaded. For LFSR codes the window is loaded from the stored window. At
write-back the final window is stored in both cases, so the host starts an
LFSR channel by writing ``c``, the window (chips c-2 to c+3) and the
registers for chip c+4. A disabled channel is written back as it was read from
the macro, window included, with any rate offset added.

Rate offsets
~~~~~~~~~~~~

A band register pair holds a pending code-rate and carrier-rate offset for one
channel. At that channel's next switch-in the sequencer adds the offsets to
its rates and clears the pending bit. This lets the tracking loops update a
rate during the busy part without waiting for the idle part.

Host commands
~~~~~~~~~~~~~

Host access to the channel macros goes through ``cmd_port`` and is served
only in the idle part, one command at a time. A write is a read-modify-write
of the 256-bit entry, so the other words are kept. Band registers (signal
types, offsets, flags and counters) are flip-flops and are served at any time.

A write to ``PERF`` sets both of its figures to 0 and completes with OKAY.
The figures' registers load only a larger figure, so the clear acts on both
their data and the enable of the clock gates that synthesis put in front of
them. A figure that arrives in the clear's cycle is lost, because the clear
wins. ``ID`` reads 32'h4E43_0002. Releases 1.0 to 1.2 refused a ``PERF``
write with SLVERR and read ID 32'h4E43_0001. Release 1.3 brought the change
as a metal-only ECO of release 1.2, and release 1.4 has it in ``rtl/``.

Top units
---------

``axi_regfile`` (clk_cfg) is the AXI4-Lite slave. ``cfg_bridge`` carries its
core-side accesses into clk_core. ``code_table`` wraps a 256x256 macro; a host
row write is staged in a 256-bit register and written on the row's last word.
``fetch_arbiter`` serves each table round-robin among the four partitions and
the host. ``dump_collector`` splits partition records by kind, queues dumps,
assembles 128-bit beats and drops whole records when its output cannot take
them. ``discriminator`` computes the two values for each dump.
``history_bank`` wraps a 256x128 macro, with a writer that has priority over
host reads. ``epoch_dist`` registers and numbers the epochs.

Dump records
~~~~~~~~~~~~

A dump record is three beats of ``dump_data``:

====  ==========  ===========================================
Beat  Bits        Field
====  ==========  ===========================================
0     127:124     4'h1
0     123:122     band
0     121:116     channel
0     115:100     period count of the dumped period
0     99:84       del
0     83:36       dst
0     35:0        zero
1     119:0       EI, EQ, PI, PQ, LI (accumulator j at 24*j+23 : 24*j)
2     119:0       LQ, AI, AQ, SI, SQ
====  ==========  ===========================================

Bits 127:120 of beats 1 and 2 are zero. Records from one band keep their
order. Records of different bands are merged in the order in which their
first partition beat reached the top, lowest band first on a tie.

A record is dropped whole when, at the cycle its first beat is assembled, the
output FIFO (16 beats) has fewer than three free places. ``DUMP_DROPS`` counts
dropped records. The gaps in the period counts of a channel's records show the
host which dumps were lost.

Clocks
------

===========  ========  =====================================================
Clock        Period    Relation
===========  ========  =====================================================
clk_core     1.0 ns    top and partitions
clk_cfg      2.0 ns    clk_core divided by 2 at the PLL, rising edges aligned
clk_smp0-3   8.0 ns    each band's ADC, asynchronous to all others
===========  ========  =====================================================

Setup uncertainty is 3% of the period and hold uncertainty 10 ps. In the
``shift`` mode (``scan_en`` = 1, ``scan_mode`` = 1) every clock runs at 10 ns.

clk_cfg and clk_core are synchronous, and static timing covers the paths
between them. Timing alone does not make a one-cycle event count once, so a
clk_cfg flip-flop that toggles every cycle is sampled in clk_core and marks
the core cycle that ends on a clk_cfg edge. The core side takes a cfg request
only in that cycle, and holds a response until a clk_cfg edge has sampled it.

Crossings
~~~~~~~~~

===============================  ==============================================
Crossing                         Scheme
===============================  ==============================================
bank_full, bank_nearly_full      toggles, two-stage synchronizers into clk_core
bank_released                    toggle, two-stage synchronizer into clk_smp
epoch number                     Gray count, two-stage synchronizers into clk_smp
epoch sample record              held in clk_smp, read in clk_core after full
ingress running                  level, two-stage synchronizer into clk_core
resets                           asserted asynchronously, released by synchronizers
===============================  ==============================================

Resets
------

All resets are active low. ``rst_smp{k}_n`` is asserted asynchronously and
released through a two-stage clk_smp synchronizer. ``rst_core_n`` and
``rst_cfg_n`` are asserted and released through two-stage synchronizers in
their own clocks, since the PLL clocks run during reset. Only reset
synchronizers have asynchronous resets; every other flip-flop resets
synchronously from its domain's synchronized reset.

=================  ===========================================================
Reset alone        Effect
=================  ===========================================================
rst_smp{k}_n       Band k's ingress restarts on bank 0 with cleared
                   counters. The toggles between it and the core side keep
                   their values (only rst_core_n resets them), so neither
                   side sees a toggle change from the reset. The band's
                   core-side receivers and bank pointer are held in reset
                   until the ingress has left reset and that is seen in
                   clk_core, so a stopped ADC clock or a short reset cannot
                   produce a false bank-full. The block in progress and its
                   epoch are abandoned: channels already processed keep
                   their new state, the channel in its slot is not written
                   back, and no band record is sent. A reset that comes
                   after the band record has left keeps that epoch. The
                   sequencer returns to the idle part. Other bands and the
                   top go on.
rst_core_n         Every clk_core control register is reset (wide data
                   registers are not), and every ingress is
                   held in reset with it. SIGNAL, OFFSET_CTRL, CODE_OFFSET
                   and CARRIER_OFFS read 0 after rst_core_n. Channel macros
                   keep their contents but are not valid until written. The
                   dump stream is empty and ``dump_valid`` is low. An access
                   that the core side has taken when the core reset takes
                   effect ends with SLVERR after the reset. An access that
                   the slave holds without having passed it on, or accepts
                   during the reset, waits and is served after the reset.
                   The AXI port itself stays up.
rst_cfg_n          The AXI slave resets and accepts nothing until it leaves
                   reset. A core-side access in flight is finished on the
                   core side and its response is discarded; no new core-side
                   access is accepted until the bridge is empty. An access
                   not answered when rst_cfg_n is asserted gets no
                   response, and a write among them may or may not take
                   effect.
=================  ===========================================================

A reset takes effect in its own domain within three cycles of that domain's
clock, the two synchronizer stages and the register itself, and ends the same
way after it is released.

No port takes a transfer while the logic behind it is in reset:
``s_axi_*ready`` are low in clk_cfg reset and while a core-side access waits
for the core reset to end; ``dump_valid`` is low in core reset.

Floorplan
---------

The die is a strip of five tiles in a row, west to east ``u_band1``,
``u_band0``, the hub, ``u_band3``, ``u_band2``. Bands 0 and 3 use memory codes
and sit next to the hub. The western pair is placed R0 and the eastern pair
MY, so each partition's top-facing pins are on its north edge, on the side
nearer the hub.

Partition
~~~~~~~~~

The partition is sized from its synthesized netlist so that, together with
the macros, the finished cells fill 54% of the core. The finished cells are
those after scan, clock tree and repair, with the hold buffers and the spare
cells. The plan's estimate of 3,700 um2 of cells is below what the logic
needs, so the partition is about 6% larger than planned in each direction.

=============================================  ========  =============  =========================
Item (um2)                                     Plan      Release 1.1    Release 1.0
=============================================  ========  =============  =========================
Two 128x64 macros (8.36 x 33.6)                562       562            562
Two 64x256 macros (33.25 x 46.8)               3,112     3,112          3,112
Standard cells after synthesis                           3,562          3,562
Scan flops in place of plain flops                       +408           +408
Clock tree, taps and repair other than hold              +293.8 (7.4%)  +873 (22%, hold included)
Hold buffers                                             +47.6 (1.2%)
Spare cells, 2% of the cells in all                      +88.0
Standard cells in all                          3,700     4,399.4        4,843
Core at 54%                                    13,700    14,950.7       15,789
=============================================  ========  =============  =========================

The synthesis figures are from the netlist of the frozen RTL. The growth and
hold shares are taken of the 3,970 um2 of cells after scan, and the spare
cells take their share of the final figure, so that the cells in all are
3,970 x 1.086 / 0.98 = 4,399.4 um2. The shares were measured on the route-5
builds. The tree, taps and repair other than hold grew by 7.4% with the
smaller tree buffers. Hold buffers came to 0.91% on one of those builds and
are given 1.2% for some room. Release 1.0 took 22% for everything, because
run route-1 had grown by about 21% at a 20 ps hold margin.

The core of 14,950.7 um2 is rounded up to whole sites and rows at an aspect
ratio of 1.117, which gives 115.722 x 129.330 um (14,966.3 um2). With four
rows of margin (1.08 um) the partition is 117.882 x 131.490 um, or
15,500.3 um2, against release 1.0's 121.014 x 135.000 um (16,336.9 um2).
On route-5 the logic cells, taps and macros fill 53.76% of the core
(route-4: 52.14%).

The macros, the pin fields and the data flow are placed as in release 1.0,
since the scripts find them by query. The two 64x256 macros are stacked on
the edge away from the hub, from the north corner down (93.6 um of macro
plus halos), pins facing inward. The two 128x64 macros sit on the south
edge beside that column, their pins facing a channel next to the ingress.
The lanes fill the middle and the ports to the top are in the north-east
corner (north-west once mirrored). Sample and scan pins are on the south
edge. Partitions use M1 to M6.

Pins
~~~~

==========  ===========  =====================================================  ====
Level       Edge         Ports                                                  Pins
==========  ===========  =====================================================  ====
corr_band   north        fetch_* (79), res_* (67), cmd_* (80), epoch (8),       236
                         clk_core, rst_core_n
corr_band   south        smp_data (8), clk_smp, rst_smp_n, scan (12)            22
naryn_corr  north (hub)  dump_* (130), s_axi_* (128), epoch, clk_core,          263
                         clk_cfg, rst_core_n, rst_cfg_n
naryn_corr  south        smp{k}_data, clk_smp{k}, rst_smp{k}_n (40), scan (48)  88
==========  ===========  =====================================================  ====

The partition's 236 north pins sit in the half of the north edge nearer the
hub. On alternate 48 nm tracks of M5 (vertical) they take about 23 um of edge, so
they fit in the corner next to the 12 um gap to the hub or the next
partition. The hub's 263 pins fit along its 260 um north edge on one layer.

Top
~~~

The strip is 149.85 um tall: a 12 um north corridor, the 131.5 um
partitions, a 4 um south channel and the core margins. The partitions are
12 um apart. The hub holds the eight top macros in a row along its south
part, in mirrored pairs whose pins face a shared channel: the history banks
of bands 1 and 0 at the west end, the four code tables in the middle, and
the history banks of bands 3 and 2 at the east end. The top logic and the host and dump ports are in the hub's
north part. The plan gave the hub 236 um; global routing overflowed in the
table channels at that width (run ``top-1``), so the table channels are 20 um
and the history channels 10 um, which makes the hub 260 um. The core is
779.436 x 147.690 um and the die 781.596 x 149.850 um (117,122 um2, 5.2:1),
with the partition's outline of 117.9 x 131.5 um, the corridor, the channel
and a core margin (top-6). Release 1.0's die was 794.1 x 153.4 um
(121,787 um2). The top routes to M7; over a partition it has only
M7, which is vertical, so the end partitions' buses, the clock trunk and the
epoch and reset nets run east-west in the north corridor.

Each band's sample and scan ports stand on the die's south edge right below
the partition pins they meet, and their buffers stand in short rows of the
south channel under each partition's pin field. The rest of the channel has
no rows and is kept for wires.

Clock tree and skew schedule
----------------------------

=========  ==============================================  ==========
Clock      Insertion                                       Skew
=========  ==============================================  ==========
clk_core   at most 600 ps; balanced part at most 450 ps    100 ps
           (partition 230 ps, top to partition pins 220)   outside groups
clk_smp    at most 600 ps                                  100 ps
clk_cfg    at most 350 ps, hub only                        80 ps
=========  ==============================================  ==========

Tree buffers
~~~~~~~~~~~~

The tree builder sizes each tree buffer from BUFx12, BUFx6f, BUFx4f and
BUFx2, all SLVT. The first of them also serves the flow's own clock buffers
at the memories' clock pins and the schedule's trims. In release 1.0 the
tree builder had BUFx12 alone to choose from, so each clock gate drove one
BUFx12 for about nine registers. Release 1.0's workload power breakdown (run power-1) put the tree's buffers
and inverters at 2.575 mW of the partition's 24.33 mW and 4.551 mW of the
top's own 35.29 mW. Only the memories' clock pins take more, and they need
an RTL change (section "Power"), so the tree is the largest line that the
layout controls. Most tree buffers are now BUFx2, and the top's trunk keeps
its BUFx16f cells.

==========  =======  =======  =======  =======
Buffer      route-5  route-4  top-6    top-5
==========  =======  =======  =======  =======
BUFx2       604      0        1,565    0
BUFx4f      223      0        140      20
BUFx6f      58       0        139      0
BUFx12      16       669      61       1,636
BUFx16f     0        0        28       28
In all      901      669      1,933    1,684
==========  =======  =======  =======  =======

The schedule's trims are counted apart (section "Size"). At the
partition's tree stage, on placement estimates with every clock toggling,
the clock group's power fell from 4.95 to 4.02 mW. On the workload the
result is mixed (run power-2): the top's tree fell from 4.55 to 4.21 mW, but
each partition's rose from 2.58 to 2.67 mW. In the partition the buffers
above the clock gates take 2.58 mW and the 602 below them 0.09 mW, because
the gates are enabled in about 4% of cycles. The power is in the trunk that
toggles every cycle, and the smaller cells did not shorten it. Placing the
gates nearer the root, so that more wire sits behind them, is the next step
and is not tried here. In flat timing ``clk_core`` has 468.4 ps of insertion
and 56.2 ps of skew outside groups (release 1.1), within the targets
above.

Skew schedule
~~~~~~~~~~~~~

The scheduled groups are kept in ``constraints/skew_schedule.tcl`` with
their members, offsets and reasons. The tree scripts of both levels read
that file (``BAND_SKEW_SCHEDULE`` and ``TOP_SKEW_SCHEDULE`` in the flow
settings), and it ships with the hand-off, so that a rebuild of either tree
lands the same groups. The groups are applied after the clock tree. Each
offset stays within 150 ps of balanced and must land within 20 ps of plan,
measured against the balanced registers of the group's own level.

The tree stage prices clock wires as M5, and the top routes its clock nets on
M4 to M7 to match. Even so, global routing moved the groups by up to 21 ps
against the placement estimate (``table_read`` from -79.5 to -101.0 ps in
run top-4, ``state_macro`` from -81.1 to -98.0 ps in run route-3). The tree
stage of each level therefore routes on trial, measures each group and each
gated memory outside the groups on global-route parasitics, lands it again
with its aim moved by the difference, and drops the trial. A new landing can
change the branch that drives a group, and with it the difference, so the
trial is repeated until every group and memory lies within 6 ps of its aim
on it, three times at most. The trial routes as the global-route stage does,
with pin access first.

The estimates of the tree stage follow the extraction rules (the flow's
tools hook). With the platform's wire values alone, the global-route
estimate put the top's hub registers 18 ps later than extraction and
``table_read`` 11 ps further ahead of them (run base-1), so a group that the
trial had landed within 8 ps came out 13 to 15 ps from plan after routing,
as ``table_read`` did at 10.5 ps in release 1.2. With the rules the trial's
estimate came within 1.6 ps of extraction.

The schedule lands a late group by moving it up the tree, one buffer level
at a time, after taking out any trimming buffers of its own, and an early
group by a trimming buffer on each of its leaf nets. Each trimming step takes
the cell that lands the group nearest its aim from ten buffers of three
threshold voltages, whose delays in front of a memory's clock pin range from
-8 to +67 ps against no buffer (a strong buffer drives the pin faster than
the clock gate does). A group with register pins chooses among the five SLVT
buffers alone, and refuses any that leaves its clock pins above 78 ps of
slew at SS, because a weak buffer on a large leaf of registers breaks the
clock slew limit of 60 ps at TT (78 ps at SS is about 57 ps at TT). In run
base-3 a BUFx4f on 38 registers of ``cfg_boundary`` reached 62 ps at TT.
With one cell a step, ``bank_read`` and
``code_window`` moved by about 20 ps and ``state_macro`` by 25 to 50 ps, so
the groups could not come nearer than about 10 ps. Every group is now
trimmed to 8 ps of plan, and to 6 ps of its aim on the trial routes.
``code_window`` sits behind 27 clock gates, and the schedule never moves a
register past its gate. Each of the 24 gates whose registers all belong to
the group is moved up the tree instead, and moved up once more while the
group stays more than 8 ps late of its aim.

The hub's registers must see ``clk_core`` when the partitions' registers do.
The top's tree stage balances the hub against the trunk's latency to each
partition pin plus the partition's balanced latency from its clock pin. That
latency is measured where the partition's timing views are written, without
an input driver (160.6 ps at SS in route-4). Before, it was taken from the
partition's own report, whose ``BUFx4`` driver on ``clk_core`` added about
20 ps, and the hub was clocked about 30 ps after the partitions in flat
timing (run top-4).

Every group is a set of ``clk_core`` clock pins that a query in the schedule
finds, and the count is what the tree stage printed. The built offsets are
measured at SS with the sign-off parasitics. "Own level" is the partition
alone (route-4), and "flat" is both levels read as one netlist (top-5 with
route-4), the same in each of the four partitions. The top's own check
cannot run on its DEF with the partition's views, so the top's groups have
flat figures only. The access times and input holds in the reasons come
from the memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 8 7 9 7 37

   * - Group
     - Level
     - Members (query)
     - Direction
     - Plan (ps)
     - Own level (ps)
     - Flat (ps)
     - Reason
   * - ``bank_read``
     - corr_band
     - Registers in the fan-out of the ``rdata_out`` pins of every
       ``fakeregfile_128x64`` (64)
     - late
     - +60
     - +56.6
     - +56.6
     - They capture the banks' read word after the 218 ps access (240 ps
       with the memories' 10% late derate), the bank select and the wire
       from the south edge, and launch only into the lane fan-out stage,
       which has a whole cycle.
   * - ``state_macro``
     - corr_band
     - ``clk`` pins of every ``fakeram7_64x256`` (2)
     - early
     - -80
     - -74.2
     - -74.1
     - The 256-bit switch reads of both macros cross the partition into the
       context load and the rate-offset adds. The early clock also covers
       the macros' 50 ps input hold.
   * - ``code_window``
     - corr_band
     - Registers matching ``u_code_nco[./](fraction|chip|period)\[`` or
       ``u_code_gen[./](window|lfsr_a|lfsr_b|pointer)\[`` (135)
     - early
     - -50
     - -42.8
     - -42.8
     - Both ends of the one-cycle code loop are in the group, so the loop is
       unchanged, and its launch into the replica taps of the eight lanes
       gains the offset. The loop's load from the state macros is early too.
   * - ``table_read``
     - naryn_corr
     - ``clk`` pins of every ``fakeram7_256x256`` (4)
     - early
     - -80
     - not run
     - -65.8
     - The tables' word select and the fetch response register must leave
       half a cycle for the wire to the far partitions. The early clock also
       covers the tables' 50 ps input hold.
   * - ``cfg_boundary``
     - naryn_corr
     - Registers in the fan-in of the data pins of ``clk_cfg`` registers,
       and registers that capture ``clk_cfg`` register outputs (90)
     - early
     - -100
     - not run
     - -101.1
     - ``clk_cfg`` reaches the hub after at most 350 ps against 450 ps for
       balanced ``clk_core``. The core registers that exchange with
       ``clk_cfg`` are brought to its tree, so that neither direction pays
       about 100 ps of setup or hold.

Two groups differ from the first plan. ``bank_read`` was planned as an early
clock on the banks' read port; moving the capture registers late gains the
same time on the access path and leaves the macro on the balanced tree.
``code_window`` was planned as a late clock on the window alone. Placement
showed the loop itself with margin and the fan-out into the replica taps as
the longer path, so the whole loop is clocked early instead. A
late group gains setup on the paths it captures, loses it on the paths it
launches, and costs hold at the fast corner and in shift on the paths it
captures; an early group is the reverse. The accumulator loop has both ends in
one register, so skew cannot help it. No group reaches a port of either
level, so the chip sees balanced clocks at every port (chip-integration
notes, section "Scheduled groups").

Hold repair
~~~~~~~~~~~

Hold is repaired in the ECO on the routed layout alone, on its own
extraction read at SS and FF (flow README, section "ECO on the routed
database"). The tree stage repairs setup only, and global routing does no
repair. The design margins in the SDC are unchanged: 10 ps of hold
uncertainty, 3% of the period of setup uncertainty and a 5% derate. On top
of them, the ECO repairs each class of path to a margin that covers only the
gap between its own timing and sign-off's. Run eco-1 measured that gap
endpoint by endpoint on release 1.0's layouts (route-4, top-5). Each margin
is the worst gap of its class at the level, rounded up to the next
picosecond, plus 1 ps:

================  ==========  ===========  ===========
Margin (ps)       corr_band   naryn_corr   Release 1.0
================  ==========  ===========  ===========
Setup             5 (3.9)     18 (16.3)    40
Scan hops         6 (4.5)     8 (6.5)      19
Other hold paths  9 (7.9)     12 (10.1)    19
Memory inputs     6 (4.6)     8 (6.2)      23
================  ==========  ===========  ===========

The measured gap is in parentheses. At the top the ports set the other hold
paths' margin, and its registers gave 8.3 ps. The memory inputs get their
lower margin from an offset of -3 ps (partition) and -4 ps (top) on the
memories' clock-pin hold uncertainty, which exists in the ECO alone and
which sign-off never sees. Release 1.0's margins had been found by trial.

The ECO repairs every path to the scan margin first, then, with the scan
inputs' hold checks switched off, the other paths to theirs. Only endpoints
that miss their margin are repaired. The router would otherwise pad
endpoints that meet it narrowly, and no measured gap covers that padding. A
second round follows where the scan hops or the other paths end more than
2 ps under their margin. The ECO
reads the SDC again on its own extraction, because the port budgets take
the register nearest the mean clock arrival as their reference, and read
before any parasitics that choice left the ports' hold paths 15 ps better in
the ECO than at sign-off.

Both levels repair hold with the platform's HB hold buffers, which are
smaller than ``BUFx2``, and keep them out of every other repair. In release
1.0 most hold buffers sat on scan hops, which have only a flop's
clock-to-output as their delay, and the 19 ps margin set their number. Run
eco-1 found that most of those hops would meet hold with no buffer at all.
Two kinds still need one. Between flops whose clocks arrive within about
10 ps of each other, the derate, the uncertainty and the scan input's hold
time exceed the clock-to-output delay by 3 to 5 ps. The other kind leaves
an early group (``code_window`` in the partition, ``cfg_boundary`` at the
top) for a balanced flop. Stitching by place alone had interleaved group
members with balanced flops along the chains, so that about 124 hops in the
partition left ``code_window``, and each needed buffers for the group's
offset. The chains now keep each group's members in one run (section
"Scan"), and scan hops carry few hold buffers.

The share is taken of the standard-cell area, which counts logic cells
without taps, fill and macros, as the hold-area check does. The limit is
under 10%.

============  ===========  ============  ===========  ==============  ======  =======
Level         Hold margin  Hold buffers  Buffer area  Standard cells  Share   Run
                                         (um2)        (um2)
============  ===========  ============  ===========  ==============  ======  =======
corr_band     6 / 9 ps     486           30.94        4,310.7         0.72%   route-5
naryn_corr    8 / 12 ps    1,255         101.08       6,564.2         1.54%   top-6
Whole block                3,199         224.84       23,807.2        0.94%   both
corr_band     19 ps        3,494         232.45       4,494.7         5.17%   route-4
naryn_corr    19 ps        10,289        634.49       7,173.8         8.84%   top-5
Whole block                24,265        1,564.29     25,152.6        6.22%   both
============  ===========  ============  ===========  ==============  ======  =======

The hold margin is that of the scan hops and of the other paths. The whole
block counts the top and four partitions.

Spare cells
-----------

Each level holds clusters of spare cells for a later metal-only fix. The
clusters are added after global placement, because the stock placement
stage strips unconnected buffers before that. The core is split evenly into
grid cells no larger than the pitch, and a cluster goes to the centre of
each. Where the centre falls in a macro, its halo or a blockage, the
cluster moves to the nearest free spot in its grid cell, into a soft or
partial blockage only where the cell has no other room. A grid cell
without rows gets no cluster.

=========================================  ==================  ==================
Item                                       corr_band           naryn_corr
=========================================  ==================  ==================
Grid pitch                                 20 um               28 um
Grid cells, columns x rows                 6 x 7               28 x 6
Grid cell                                  19.29 x 18.48 um    27.84 x 24.61 um
Clusters                                   37                  68
Grid cells without rows                    5, on the west      100, over the
                                           macro column        partitions
Cells in a cluster                         22, 2.347 um2       18, 2.056 um2
Spare cells                                814                 1,224
Spare area                                 86.85 um2           139.79 um2
Share of the standard-cell area            2.01% of 4,310.7    2.13% of 6,564.2
                                           um2                 um2
Farthest register from a cluster centre    13.5 um             18.6 um
Run                                        route-5             top-6
=========================================  ==================  ==================

At the top, 14 clusters stand in soft or partial blockages, in the south
channel under the partitions and in the code tables' channels.

A cluster holds the following cells, all LVT:

===========  ==========  ==========
Cell         corr_band   naryn_corr
===========  ==========  ==========
INVx1        3           2
BUFx2        2           1
NAND2x1      2           2
NOR2x1       2           2
AOI21x1      1           1
OAI21x1      1           1
AOI22x1      1           1
OAI22x1      1           1
AO22x1       2           1
XOR2x1       1           1
DFFHQNx1     2           2
TIELOx1      4           3
===========  ==========  ==========

The library has no 2:1 multiplexer, so an AO22x1 serves as one, with the
cluster's inverter giving the complement of the select. Every spare input
is tied low by one of its cluster's TIELOx1 cells, each of which serves 12
inputs at most, and every spare output is left open. A spare is named
``spare_<row>_<column>_<type><n>`` and a tie ``spare_<row>_<column>_tie<n>``,
for example ``spare_0_0_mux1`` for the second AO22x1 of the cluster in grid
row 0 and column 0.

The spare gates and their tie nets are under dont_touch from the moment
they are made. The spare flops are put under dont_touch from the tree stage
on, since the tree builder halts on a flop under dont_touch, and from then on
every spare is also fixed in place. Without that the tree stage's repair
swapped the spare flops to RVT and legalization moved some of the spares
(run route-5).

``make signoff`` lists every spare with its master, origin, orientation and
cluster in ``build/spares/<level>.tsv`` (``scripts/list_spares.tcl``). The
same check fails where the spares take under 1.5% or over 3% of the
standard-cell area, where a register lies more than 22 um from the centre of
its nearest cluster, where a spare input is driven by anything but a tie
cell, or where a spare output has a load.

Release 1.3 used eight spares of each partition and none of the top. In the
partition, four gates of cluster 6_3 beside the command port decode a write
to PERF from the command port's registers, and its OAI21 joins the decode
with the core reset into ``eco_perf_load``. That net replaces the reset term
in the enable of the figures' four clock gates. The inverter of cluster 5_4
beside the figures gives ``eco_perf_keep``, which replaces the reset release
in the AND2 in front of 16 of the 17 registers' D. busy_max[0]'s AND2 also
feeds busy_count[0]'s next state, so that register takes a NOR2 of cluster
5_4 instead. The AOI22 of cluster 6_3, with its B inputs left tied, drops
word 1 from the error decode. At the top, the two gates in front of
``s_axi_rdata[0]`` and ``[1]`` swap their data inputs and their registers.
Each spare and net is listed in the integration notes, section "Release
1.3". Release 1.4 is laid out anew with the change in its RTL, so its spares
are all unused again. After a later metal-only change ``list_spares.tcl``
takes the used spares' names (``CHECK_USED``), lists them with their nets,
and holds the rest to the rules above.

Power
-----

Partitions use M1 rails, M5 and M6 straps and supply pins on M6. The macros'
M4 pins join M5 straps drawn over each macro. The top routes to M7 and drops
M7 straps onto the partitions' M6 pins. It is fed where an assumed chip grid
of M8 straps at a 20 um pitch crosses its M7 straps.

The 2% static drop budget of each rail is split as 0.5% inside a partition
and 1.5% in the top, since the drops add. IR analysis assumes 2 mW for each
128x64 macro, 1 mW for each 64x256 and 256x256 macro and 0.5 mW for each
256x128 macro. At the top, each partition instance is loaded with the power of
its own sign-off run (cells and macros), so the top's M7 straps carry the
partitions' current.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Every memory clock pin sits behind a clock gate of its own, enabled by that
memory's own enable, so that a memory is clocked only on the edges where it
reads or writes. The gate is the kit's integrated clock gate, instantiated
in the memory's wrapper through ``clock_gate``. Like the gates that
synthesis infers, it takes ``scan_en`` on its test enable, so in shift every
memory is clocked as before. The memory's own enable pin stays connected, so
the memory does exactly what it did on the same edges.

==============================  =========  ==================================  ===========  ==============
Gate                            Clock      Enable                              Enable from  Skew group
==============================  =========  ==================================  ===========  ==============
``u_bank0.u_read_gate``         clk_core   ``rd_en`` (``run`` and bank 0)      logic        none
``u_bank1.u_read_gate``         clk_core   ``rd_en`` (``run`` and bank 1)      logic        none
``u_bank0.u_write_gate``        clk_smp    ``wr_en``, bank 0                   logic        none
``u_bank1.u_write_gate``        clk_smp    ``wr_en``, bank 1                   logic        none
``u_state.u_clock_gate``        clk_core   ``state_ce``                        logic        state_macro
``u_accum.u_clock_gate``        clk_core   ``accum_ce``                        logic        state_macro
``u_table[t].u_clock_gate``     clk_core   ``mem_ce``, a register              register     table_read
``u_bank[b].u_clock_gate``      clk_core   write or host read of the history   logic        none
==============================  =========  ==================================  ===========  ==============

The first six gates are in each partition and the last two in the top's
generate blocks, four of each. The 24 memories have 32 clock pins, because
each sample bank has a read and a write clock, so there are 14 gates in the
RTL and 32 in the flat design.
Each enable is a function of clk_core (or, for the write gates, clk_smp)
registers of the cycle before the edge it gates, exactly as the memory's
own enable pin was. The gate latches it while the clock is low.

The gate adds its delay to the memory's clock path, and the tree stage
accounts for it. The tree builder sees the gate's clock pin in place of
the memory's, the gate is moved beside the memory's clock pin and sized up
to ICGx5, because the ICGx1 that synthesis keeps would give the 25 fF pin an
edge of about 330 ps at SS. A tree buffer of its own, fed from the net above
the nearest leaf, drives the gate. In the early groups ``state_macro`` and
``table_read``, the schedule lifts that buffer up the tree with the gate and
the memory behind it, so the group's offset is measured at the memory's
pin with the gate in the path. The enable must then meet the gate's setup
with the gate's clock even earlier than the memory's. A memory outside the
groups would see the clock about 60 ps after the registers of its leaf, and
the sample banks' read clocks would then be as late as the ``bank_read``
group that takes their data. So each such memory is landed on the balanced
registers of its own clock (clk_smp for the write clocks) as a group of one.
It is lifted with its gate and buffer while it is late and delayed by a
buffer ahead of its branch while it is early, and the tree stage's trial
routes aim it again, as they aim the groups, until it lies within 8 ps of
balanced there. The trial routes' estimates follow the extraction rules. The
memory gate check then holds every such memory within 20 ps of balanced on
sign-off's extraction.

In release 1.4 (runs base-3 and base-4) every enable meets the gate's setup
and hold with room to spare, and every memory lands where its group or its
clock's balanced registers put it. The figures are the memory gate check's,
flat on the sign-off netlists and parasitics, in ps, the same in each
partition:

==========================  ==========  =========  ===========  ===========
Gates                       Gate delay  Setup, SS  Hold, FF     Landing
==========================  ==========  =========  ===========  ===========
Sample banks, read          67 to 68    471.8      124.7        -0.6 to 0.0
Sample banks, write         67          7,282.3    130.7        -2.5 to +0.1
State and accumulator       93          209.9      208.6        -80.5 to
                                                                -70.2
Code tables                 68 to 69    512.8      144.5        -73.7 to
                                                                -72.0
History banks               68          477.2      109.4        +1.3 to +6.6
==========================  ==========  =========  ===========  ===========

The landing is the memory pin's clock arrival less its level's balanced
registers (in ``state_macro`` and ``table_read``, against their -80 ps
plan). The state and accumulator gates drive their memories through the
trim buffer of ``state_macro``, hence their longer delay. In release 1.2 the
memories outside the groups were lifted on the placement estimate alone, and
on extracted parasitics the gate's delay came out about 25 ps longer: the
sample banks' read clocks landed 42 to 57 ps late, as late as
``bank_read``, the history banks 31 to 33 ps late and the write clocks about
60 ps late.

The proof that each memory sees the same enabled edges as before rests on
the memory models, which act on an edge only when the memory's enable is
high. The memories' Liberty views do not state it.

The saving rests on how the memories' views charge power. They charge
clock-pin power on every edge, enabled or not, so a gated edge saves the
whole clock-pin charge. A compiled memory that gates its clock inside saves
less, though the gate still stops the clock net's own toggling.

Workload power
~~~~~~~~~~~~~~

Run power-1 broke release 1.0's sign-off power on the workload (``func``,
TT) down by line, on route-4 and top-5. The lines add up to sign-off's
figure. Lines marked (est.) rest on the memories' typical-only views or on
the memory power that the IR analysis assumes above, and are estimates.

=============================================  =========  ===============
Line (mW)                                      corr_band  naryn_corr, own
=============================================  =========  ===============
Memory clock pins (est.)                       11.382     21.520
Memory power assumed for IR analysis (est.)    6.000      6.000
Clock-tree buffers and inverters               2.575      4.551
Register clock pins                            2.498      1.482
Everything else                                1.875      1.736
In all                                         24.330     35.289
=============================================  =========  ===============

With its four partitions the top drew 132.609 mW. The memories' views
charge every clock edge alike, enabled or not, which comes to 2.7 to 3.0 mW
a memory, and in releases 1.0 and 1.1 no memory clock pin was behind a
gate. The memory clock pins were therefore the largest line at both levels,
although the state and accumulator macros are enabled in under 1.5% of
cycles and the history banks never on this workload. That was the case for
the memory clock gates of release 1.2 (section "Memory clock gating").

Of the lines that the layout controls, the tree's buffers are the largest,
and release 1.1 builds its trees from smaller buffers (section "Tree
buffers"). Hold buffers take under 0.03 mW at either level, because the
paths they sit on seldom toggle, so their cost is area and leakage.
Release 1.1 draws 24.398 mW a partition and 132.515 mW in all (run
power-2): its hold buffers take 0.005 and 0.001 mW, the top's tree fell by
0.34 mW and each partition's tree rose by 0.09 mW, and leakage fell by
0.03 mW a partition and 0.08 mW at the top.

From release 1.2 sign-off counts power over the workload's steady state,
from the start of the first block to the end of the last (62,694 to
110,265 ns of the run), because half of the whole run is host setup over
AXI. On that window release 1.1 draws 25.84 mW a partition and 138.25 mW in
all (run power-3), and release 1.2 draws 16.66 mW a partition and 79.86 mW
in all (runs route-6 and top-7), 42% less. Run power-4 gives the lines and
the whole-run figures of all three releases. Release 1.4, laid out anew, draws
16.35 mW a partition and 78.63 mW in all on the window (runs base-3 and
base-4).

Scan
----

Flip-flops are swapped for scan flip-flops after the floorplan and stitched by
location after global placement. The members of a scheduled group are then
drawn into one run of their chain, where the first member stood, so that a
chain leaves an early group, or enters a late one, only once. Each chain stays within one clock domain, so
no lockup latches are needed. A partition has four clk_core chains and one
clk_smp chain; the top adds two clk_core chains and one clk_cfg chain, 23 in
all. Reset synchronizers stay out of the chains, and no chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test enable.
