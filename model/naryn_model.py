"""Naryn-CORR reference model at block level, driven by host writes and sample blocks."""

MASK32 = 0xFFFFFFFF
MASK24 = 0xFFFFFF
BLOCK = 1024
CHANNELS = 48
BANDS = 4
TABLE_WORDS = 1024

COS = (3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1, 1, 2, 2, 3)
SIN = (1, 2, 2, 3, 3, 2, 2, 1, -1, -2, -2, -3, -3, -2, -2, -1)

ACCUMULATORS = ("EI", "EQ", "PI", "PQ", "LI", "LQ", "AI", "AQ", "SI", "SQ")

# writable bits of each 32-bit word
STATE_BITS = (MASK32, MASK32, MASK32, MASK32, (1 << 27) - 1, (1 << 27) - 1,
              (1 << 26) - 1, 0xFFFF)
ACCUM_BITS = (MASK32,) * 7 + (0xFFFF,)
STATIC_BITS = ((1 << 29) - 1, (1 << 27) - 1, (1 << 27) - 1, 0)
SIGNAL_BITS = (MASK32, (1 << 28) - 1, (1 << 20) - 1, 0)

# band window word addresses
W_STATE, W_ACCUM, W_STATIC, W_SIGNAL = 0x000, 0x200, 0x400, 0x600
W_FLAGS, W_PERF, W_OFFSET_CTRL, W_CODE_OFFSET = 0x700, 0x701, 0x702, 0x703
W_CARRIER_OFFS, W_BLOCKS, W_CLEAR = 0x704, 0x705, 0x706


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def band_addr(band, word):
    return 0x20000 + band * 0x2000 + word * 4


def table_addr(table, row, word):
    return 0x40000 + table * 0x8000 + row * 32 + word * 4


def lfsr_step(reg, taps):
    return (reg >> 1) ^ (taps if reg & 1 else 0)


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class SignalType:
    def __init__(self, words):
        self.taps_a = field(words[0], 0, 27)
        self.memcode = field(words[0], 27, 1)
        self.boc = field(words[0], 28, 1)
        self.strobe_k = field(words[0], 29, 3)
        self.taps_b = field(words[1], 0, 27)
        self.b_on = field(words[1], 27, 1)
        self.code_len = field(words[2], 0, 20)

    def chip(self, reg_a, reg_b):
        return (reg_a ^ reg_b) & 1 if self.b_on else reg_a & 1


class Channel:
    """Unpacked dynamic state, static configuration and accumulators of one channel."""

    def __init__(self, state, static, accum):
        self.cp, self.cr, self.cf, self.kr = (field(state, 32 * i, 32) for i in range(4))
        self.lfsr_a = field(state, 128, 27)
        self.lfsr_b = field(state, 160, 27)
        self.chip = field(state, 192, 20)
        self.window = field(state, 212, 6)
        self.pc = field(state, 224, 16)

        self.enable = field(static, 0, 1)
        self.sigtype = field(static, 1, 2)
        self.half_spacing = field(static, 3, 6)
        self.aux = signed(field(static, 9, 8), 8)
        self.table_base = field(static, 17, 12)
        self.reload_a = field(static, 32, 27)
        self.reload_b = field(static, 64, 27)

        self.acc = [field(accum, 24 * j, 24) for j in range(10)]

    def state_entry(self):
        words = (self.cp, self.cr, self.cf, self.kr, self.lfsr_a, self.lfsr_b,
                 self.chip | self.window << 20, self.pc)
        return sum(w << (32 * i) for i, w in enumerate(words))

    def accum_entry(self):
        return sum((a & MASK24) << (24 * j) for j, a in enumerate(self.acc))


def discriminator(sums):
    ei, eq, pi, pq, li, lq, _, _, si, sq = sums
    early = abs(ei) + abs(eq)
    late = abs(li) + abs(lq)
    total = early + late
    if total == 0:
        dl = 0
    else:
        dl = min(32767, abs(early - late) * 32768 // total)
        if early < late:
            dl = -dl
    dst = signed(si * pi + sq * pq, 48)
    return dl, dst


class Dump:
    def __init__(self, band, channel, pc, acc, block, sample):
        self.band = band
        self.channel = channel
        self.pc = pc
        self.sums = [signed(a, 24) for a in acc]
        self.block = block
        self.sample = sample
        self.dl, self.dst = discriminator(self.sums)

    def beats(self):
        beat0 = (1 << 124 | self.band << 122 | self.channel << 116 | self.pc << 100
                 | (self.dl & 0xFFFF) << 84 | (self.dst & ((1 << 48) - 1)) << 36)
        beat1 = sum((a & MASK24) << (24 * j) for j, a in enumerate(self.sums[:5]))
        beat2 = sum((a & MASK24) << (24 * j) for j, a in enumerate(self.sums[5:]))
        return beat0, beat1, beat2

    def hex(self):
        return "".join("%032x" % b for b in self.beats())


def tap_value(seq, p, f, offset, boc):
    position = f + offset
    v = 1 - 2 * seq[p + (position >> 6)]
    return -v if boc and position & 32 else v


def strobe_value(seq, p, f, k):
    if k == 0:
        return 0
    if seq[p] != seq[p - 1] and f < 5 * k:
        if f < 3 * k:
            return 1 - 2 * seq[p]
        return 2 * seq[p] - 1
    if seq[p + 1] != seq[p] and f >= 64 - 3 * k:
        return 1 - 2 * seq[p + 1]
    return 0


def correlate(chan, sig, seq, samples, start, stop, acc):
    """Add the products of samples start..stop-1 to acc (ten wrapping 24-bit sums)."""
    d, a, k, boc = chan.half_spacing, chan.aux, sig.strobe_k, sig.boc
    sums = [0] * 10
    for n in range(start, stop):
        phase = chan.cf + n * chan.kr
        p = (phase >> 32) + 2
        f = (phase >> 26) & 63
        nco = ((chan.cp + n * chan.cr) >> 28) & 15
        smp = samples[n]
        i = signed(smp, 4)
        q = signed(smp >> 4, 4)
        wi = i * COS[nco] + q * SIN[nco]
        wq = q * COS[nco] - i * SIN[nco]

        replica = (tap_value(seq, p, f, d, boc), tap_value(seq, p, f, 0, boc),
                   tap_value(seq, p, f, -d, boc), tap_value(seq, p, f, a, boc))
        s = strobe_value(seq, p, f, k)
        if boc and f & 32:
            s = -s
        for j, r in enumerate(replica + (s,)):
            sums[2 * j] += wi * r
            sums[2 * j + 1] += wq * r
    for j in range(10):
        acc[j] = (acc[j] + sums[j]) & MASK24


class Band:
    def __init__(self, index):
        self.index = index
        self.state = [0] * 64
        self.accum = [0] * 64
        self.signal = [[0] * 4 for _ in range(4)]
        self.offset_channel = 0
        self.code_offset = 0
        self.carrier_offset = 0
        self.pending = 0

    def static_place(self, ch):
        macro = self.state if ch < 32 else self.accum
        entry = 48 + (ch if ch < 32 else ch - 32) // 2
        return macro, entry, 128 * (ch % 2)

    def static_entry(self, ch):
        macro, entry, shift = self.static_place(ch)
        return (macro[entry] >> shift) & ((1 << 128) - 1)

    def signal_type(self, t):
        return SignalType(self.signal[t])

    def channel(self, ch):
        return Channel(self.state[ch], self.static_entry(ch), self.accum[ch])

    def write(self, word, data):
        def rmw(macro, entry, w, bits):
            old = macro[entry] & ~(MASK32 << (32 * w))
            macro[entry] = old | (data & bits) << (32 * w)

        if word < 0x180:
            rmw(self.state, word >> 3, word & 7, STATE_BITS[word & 7])
        elif 0x200 <= word < 0x380:
            rmw(self.accum, (word - 0x200) >> 3, word & 7, ACCUM_BITS[word & 7])
        elif 0x400 <= word < 0x4C0:
            ch, w = (word - 0x400) >> 2, word & 3
            macro, entry, shift = self.static_place(ch)
            rmw(macro, entry, shift // 32 + w, STATIC_BITS[w])
        elif 0x600 <= word < 0x610:
            t, w = (word - 0x600) >> 2, word & 3
            self.signal[t][w] = data & SIGNAL_BITS[w]
        elif word in (W_OFFSET_CTRL, W_CODE_OFFSET, W_CARRIER_OFFS):
            # refused with SLVERR while an offset is pending
            if self.pending:
                return
            if word == W_OFFSET_CTRL:
                self.offset_channel = data & 63
                self.pending = 1
            elif word == W_CODE_OFFSET:
                self.code_offset = signed(data, 32)
            else:
                self.carrier_offset = signed(data, 32)
        elif word == W_CLEAR:
            self.state = [0] * 64
            self.accum = [0] * 64
        elif word not in (W_FLAGS, W_PERF, W_BLOCKS):
            raise ValueError("band %d: no register at word 0x%03x" % (self.index, word))


class Chip:
    def __init__(self):
        self.bands = [Band(k) for k in range(BANDS)]
        self.tables = [[0] * TABLE_WORDS for _ in range(4)]
        self.staging = [0] * 4
        self.block = 0
        self.end_epochs = []

    # host writes

    def write(self, addr, data):
        data &= MASK32
        if 0x20000 <= addr < 0x28000:
            band, offset = divmod(addr - 0x20000, 0x2000)
            self.bands[band].write(offset >> 2, data)
        elif 0x40000 <= addr < 0x60000:
            table, offset = divmod(addr - 0x40000, 0x8000)
            row, word = offset >> 5, (offset >> 2) & 7
            staged = self.staging[table] & ~(MASK32 << (32 * word))
            self.staging[table] = staged | data << (32 * word)
            if word == 7:
                for w in range(4):
                    self.tables[table][4 * row + w] = (self.staging[table] >> (64 * w)) & ((1 << 64) - 1)
        else:
            raise ValueError("no writable register at 0x%05x" % addr)

    # code source

    def memory_chips(self, chan, sig, count):
        """Chips c-2 onwards, read from the two words fetched before the slot."""
        s = (chan.chip - 2) % sig.code_len
        table, word = chan.table_base >> 10, (chan.table_base & 1023) + s // 64
        if word + 1 >= TABLE_WORDS:
            raise ValueError("code runs past the end of table %d" % table)
        if s % 64 + count > 128:
            raise ValueError("slot needs chips beyond the two fetched words")
        pair = self.tables[table][word] | self.tables[table][word + 1] << 64
        return [(pair >> (s % 64 + j)) & 1 for j in range(count)]

    def lfsr_chips(self, chan, sig, count):
        """Chips c-2 onwards from the stored window, then from the registers."""
        seq = [(chan.window >> j) & 1 for j in range(6)]
        reg_a, reg_b = chan.lfsr_a, chan.lfsr_b
        index = (chan.chip + 4) % sig.code_len
        for _ in range(count - 6):
            seq.append(sig.chip(reg_a, reg_b))
            index += 1
            if index == sig.code_len:
                reg_a, reg_b, index = chan.reload_a, chan.reload_b, 0
            else:
                reg_a, reg_b = lfsr_step(reg_a, sig.taps_a), lfsr_step(reg_b, sig.taps_b)
        chan.lfsr_a, chan.lfsr_b = reg_a, reg_b
        return seq

    # one slot

    def run_slot(self, band, ch, samples):
        chan = band.channel(ch)
        if band.pending and band.offset_channel == ch:
            chan.kr = (chan.kr + band.code_offset) & MASK32
            chan.cr = (chan.cr + band.carrier_offset) & MASK32
            band.pending = 0
        dumps = []

        if chan.enable:
            sig = band.signal_type(chan.sigtype)
            if chan.kr >= 1 << 29:
                raise ValueError("band %d channel %d: code rate 0x%x too high" % (band.index, ch, chan.kr))
            if not 0 <= chan.chip < sig.code_len:
                raise ValueError("band %d channel %d: chip index outside the code" % (band.index, ch))
            steps = (chan.cf + BLOCK * chan.kr) >> 32
            if sig.memcode:
                seq = self.memory_chips(chan, sig, steps + 6)
            else:
                seq = self.lfsr_chips(chan, sig, steps + 6)

            # code epoch inside the slot
            split = None
            if chan.chip + steps >= sig.code_len:
                if chan.chip + steps >= 2 * sig.code_len:
                    raise ValueError("band %d channel %d: two code epochs in one slot" % (band.index, ch))
                chips_left = sig.code_len - chan.chip
                split = -((chips_left * (1 << 32) - chan.cf) // -chan.kr)
            correlate(chan, sig, seq, samples, 0, BLOCK if split is None else split, chan.acc)
            if split is not None:
                dumps.append(Dump(band.index, ch, chan.pc, chan.acc, self.block, split))
                if split == BLOCK:
                    self.end_epochs.append((band.index, ch, self.block))
                chan.acc = [0] * 10
                chan.pc = (chan.pc + 1) & 0xFFFF
                correlate(chan, sig, seq, samples, split, BLOCK, chan.acc)

            chan.window = sum(bit << j for j, bit in enumerate(seq[steps:steps + 6]))
            chan.chip = (chan.chip + steps) % sig.code_len
            chan.cf = (chan.cf + BLOCK * chan.kr) & MASK32
            chan.cp = (chan.cp + BLOCK * chan.cr) & MASK32
            band.accum[ch] = chan.accum_entry()

        band.state[ch] = chan.state_entry()
        return dumps

    def run_block(self, samples):
        """Process one block of every band; samples[k] is band k's 1,024 bytes."""
        dumps = []
        for band in self.bands:
            for ch in range(CHANNELS):
                dumps += self.run_slot(band, ch, samples[band.index])
        self.block += 1
        return dumps

    # channel state for history checks

    def block_state(self, band, ch):
        b = self.bands[band]
        chan = b.channel(ch)
        code_len = b.signal_type(chan.sigtype).code_len
        return (chan.enable, code_len, chan.chip, chan.cf, chan.kr, chan.pc, chan.cp, chan.cr)


def epoch_values(block_state, n):
    """Prompt chip, period count, fraction and carrier phase seen by sample n of a block."""
    enable, code_len, chip, cf, kr, pc, cp, cr = block_state
    if not enable:
        n = 0
    phase = cf + n * kr
    chip += phase >> 32
    if chip >= code_len:
        chip -= code_len
        pc = (pc + 1) & 0xFFFF
    return chip, pc, phase & MASK32, (cp + n * cr) & MASK32
