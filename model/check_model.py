#!/usr/bin/env python3
"""Self-checks of the Naryn-CORR reference model; exits non-zero on any failure."""

import filecmp
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import gen_cases  # noqa: E402
from gen_cases import TAPS_G1, TAPS_G2, Case  # noqa: E402
from naryn_model import (BANDS, BLOCK, COS, MASK32, SIN, Channel, Chip, Dump, SignalType,  # noqa: E402
                         W_SIGNAL, W_STATE, W_STATIC, band_addr, discriminator, epoch_values,
                         lfsr_step, signed, strobe_value, table_addr)


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def natural_period(reg, taps):
    start = reg
    for step in range(1, 1 << 12):
        reg = lfsr_step(reg, taps)
        if reg == start:
            return step
    return None


def lfsr_channel(code_len, taps_a, taps_b, reload_a, reload_b, b_on=1):
    sig = SignalType((taps_a, taps_b | b_on << 27, code_len, 0))
    chan = Channel(0, reload_a << 32 | reload_b << 64, 0)
    chan.chip = 0
    chan.lfsr_a, chan.lfsr_b = reload_a, reload_b
    return chan, sig


def check_lfsr_period(taps_a=TAPS_G1, taps_b=TAPS_G2):
    for taps in (taps_a, taps_b):
        period = natural_period(0x3FF, taps)
        expect(period == 1023, "register with taps 0x%x has period %s, not 1023" % (taps, period))

    # the reload rule keeps the period at code_len, also for a truncated code
    for code_len in (1023, 1000):
        chan, sig = lfsr_channel(code_len, taps_a, taps_b, 0x3FF, 0x2C5)
        chan.chip = code_len - 4
        seq = Chip().lfsr_chips(chan, sig, 3 * code_len + 6)[6:]
        expect(seq[0] == (0x3FF ^ 0x2C5) & 1, "chip 0 is not ra[0] ^ rb[0]")
        expect(seq[:code_len] == seq[code_len:2 * code_len] == seq[2 * code_len:],
               "code_len %d: chip sequence does not repeat with the code length" % code_len)
        period = seq[:code_len]
        expect(not any(period[j:] + period[:j] == period for j in range(1, code_len)),
               "code_len %d: sequence has a shorter period" % code_len)
        expect((chan.lfsr_a, chan.lfsr_b) == (0x3FF, 0x2C5),
               "code_len %d: registers after three periods are not the reload values" % code_len)


def noise_free_case(code_shift=0):
    """LFSR satellite at 1/64 chip a sample, one full period of 127 chips per dump."""
    case = Case("peak", 9, 1, "noise-free")
    case.signal_type(0, 0, 127, TAPS_G1, TAPS_G2, b_on=1, strobe=2)
    code = case.lfsr_code(0, 0, 0x3FF, 0x1C7)
    sat = case.satellite(0, code, 64, code_shift, 1 << 26, 0, 0)
    offsets = (0, 1, -1, 16, -16, 32, -32, 64, -64, 96, -96, 127, -128)
    for ch, aux in enumerate(offsets):
        case.channel(0, ch, code, 0, sat.kr, 0, 0, half_spacing=16, aux=aux)
    return case, offsets


def check_prompt_peak(code_shift=0):
    case, offsets = noise_free_case(code_shift)
    dumps = case.run()[3]
    expect(len(dumps) == len(offsets), "expected one dump a channel, got %d" % len(dumps))
    level = {}
    for d in dumps:
        expect(d.sample == 960 and d.block == 7, "dump not at the end of the period")
        power = [abs(d.sums[2 * j]) + abs(d.sums[2 * j + 1]) for j in range(5)]
        early, prompt, late, aux = power[:4]
        level[offsets[d.channel]] = aux
        expect(early == late and d.dl == 0, "aligned signal gives E %d, L %d, del %d" % (early, late, d.dl))
        expect(prompt == 16 * 127 * 64, "prompt %d is not the full period" % prompt)
        expect(prompt > early, "prompt is not above early")
    expect(level[0] == max(level.values()), "auxiliary tap does not peak at offset 0")
    for a in (1, 16, 32, 64, 96):
        expect(level[a] == level[-a], "auxiliary tap not symmetric at +/-%d" % a)
    expect(level[0] > level[1] > level[16] > level[32] > level[64],
           "auxiliary tap does not fall off the peak")


def check_discriminator(cases=((5, 5, 0), (7, 0, 32767), (0, 7, -32767), (0, 0, 0), (3, 1, 16384))):
    for early, late, want in cases:
        sums = [early, 0, 0, 0, -late, 0, 0, 0, 0, 0]
        dl, dst = discriminator(sums)
        expect(dl == want, "E %d L %d gives del %d, want %d" % (early, late, dl, want))

    extreme = [-(1 << 23), -(1 << 23), -(1 << 23), -(1 << 23), 0, 0, 0, 0, -(1 << 23), -(1 << 23)]
    dl, dst = discriminator(extreme)
    expect(dl == 32767 and dst == -(1 << 47), "extreme sums give del %d dst %d" % (dl, dst))

    record = Dump(2, 45, 0xBEEF, [(-j) & 0xFFFFFF for j in range(10)], 0, 0)
    beat0, beat1, beat2 = record.beats()
    expect(beat0 >> 124 == 1 and (beat0 >> 122) & 3 == 2 and (beat0 >> 116) & 63 == 45
           and (beat0 >> 100) & 0xFFFF == 0xBEEF and beat0 & ((1 << 36) - 1) == 0, "beat 0 fields misplaced")
    expect(beat1 >> 120 == 0 and beat2 >> 120 == 0, "beats 1 and 2 have bits above 119")
    expect((beat2 >> 96) & 0xFFFFFF == 0xFFFFF7, "SQ is not at bits 119:96 of beat 2")
    expect(len(record.hex()) == 96, "record is not 96 hex digits")


def check_strobe(width_scale=1):
    for k in range(8):
        # chips 0 0 1 1, edge between index 1 and 2, positions -64..63 around it
        for seq, edge in (([0, 0, 1, 1], 1), ([1, 1, 0, 0], 1), ([0, 0, 0, 0], 0)):
            v_new = 1 - 2 * seq[2]
            for x in range(-64, 64):
                p, f = (1, x + 64) if x < 0 else (2, x)
                got = strobe_value(seq, p, f, k)
                want = 0
                if edge and -3 * k * width_scale <= x < 3 * k * width_scale:
                    want = v_new
                elif edge and 3 * k * width_scale <= x < 5 * k * width_scale:
                    want = -v_new
                expect(got == want, "k %d chips %s position %d: strobe %d, want %d" % (k, seq, x, got, want))

        # chips 0 1 0: both edges of chip 1 give their pulses
        seq = [0, 1, 0]
        for f in range(64):
            got = strobe_value(seq, 1, f, k)
            want = 0
            if f < 3 * k * width_scale:
                want = -1
            elif f < 5 * k * width_scale:
                want = 1
            elif k and f >= 64 - 3 * k * width_scale:
                want = 1
            expect(got == want, "k %d chips %s position %d: strobe %d, want %d" % (k, seq, f, got, want))


def check_dump_split(start_chip=190):
    """A code epoch splits the sums; dumped plus restarted equals the unsplit sums."""
    rng = random.Random(7)
    code = [rng.getrandbits(1) for _ in range(200)]
    chip = Chip()
    chip.write(band_addr(0, 0x706), 0)
    for t, code_len in enumerate((200, 1000)):
        for i, w in enumerate((1 << 27 | 3 << 29, 0, code_len)):
            chip.write(band_addr(0, W_SIGNAL + 4 * t + i), w)

    # one table image serves both: a repeated 200-chip code
    image = [code[i % 200] for i in range(1152)]
    for row in range(5):
        for j in range(8):
            bits = image[256 * row + 32 * j:256 * row + 32 * j + 32]
            chip.write(table_addr(2, row, j), sum(b << n for n, b in enumerate(bits)))

    for ch, (t, first) in enumerate(((0, 190), (1, start_chip))):
        chip.write(band_addr(0, W_STATIC + 4 * ch), 1 | t << 1 | 20 << 3 | (2 << 10) << 17)
        for i, w in ((0, 0x1234567), (1, 0x2000000), (2, 0x89ABCDEF), (3, 3 << 26), (6, first)):
            chip.write(band_addr(0, W_STATE + 8 * ch + i), w)

    samples = [rng.getrandbits(8) for _ in range(BLOCK)]
    dumps = chip.run_block([samples, [0] * BLOCK, [0] * BLOCK, [0] * BLOCK])
    expect(len(dumps) == 1 and dumps[0].channel == 0, "expected one dump from channel 0")
    split = Channel(0, 0, chip.bands[0].accum[0]).acc
    whole = Channel(0, 0, chip.bands[0].accum[1]).acc
    for j in range(10):
        expect((dumps[0].sums[j] + split[j]) & 0xFFFFFF == whole[j],
               "accumulator %d: dumped + restarted differs from the unsplit sum" % j)
    expect(any(split) and any(dumps[0].sums), "split left one side empty")


def direct_dumps(case):
    """Dumps computed straight from each channel's code and phase, without windows or registers."""
    streams = [case.samples(band) for band in range(BANDS)]
    dumps = []
    for (band, ch), spec in sorted(case.channels.items()):
        if not spec["enable"]:
            continue
        code, sig = spec["code"], case.sig(band, spec["code"].sigtype)
        length, chips = sig.code_len, spec["code"].chips
        kr, cr = spec["kr"], spec["cr"]
        if case.offset and case.offset[:2] == (band, ch):
            kr, cr = kr + case.offset[2], cr + case.offset[3]
        acc, pc, period = [0] * 10, spec["pc"], (spec["phase"] >> 32) // length

        for t in range(case.samples_total):
            phase = spec["phase"] + t * kr
            if (phase >> 32) // length != period:
                dumps.append((band, ch, pc, [signed(a, 24) for a in acc]))
                acc, pc, period = [0] * 10, (pc + 1) & 0xFFFF, (phase >> 32) // length

            nco = ((spec["cp"] + t * cr) & MASK32) >> 28
            i, q = signed(streams[band][t], 4), signed(streams[band][t] >> 4, 4)
            wi, wq = i * COS[nco] + q * SIN[nco], q * COS[nco] - i * SIN[nco]

            def value(x):
                return 1 - 2 * chips[x % length]

            position = phase >> 26
            replicas = []
            for offset in (spec["half_spacing"], 0, -spec["half_spacing"], spec["aux"]):
                v = value((position + offset) >> 6)
                replicas.append(-v if sig.boc and (position + offset) & 32 else v)
            p, f, k = phase >> 32, position & 63, sig.strobe_k
            strobe = 0
            if k and value(p) != value(p - 1) and f < 5 * k:
                strobe = value(p) if f < 3 * k else -value(p)
            elif k and value(p + 1) != value(p) and f >= 64 - 3 * k:
                strobe = value(p + 1)
            replicas.append(-strobe if sig.boc and f & 32 else strobe)
            for j, r in enumerate(replicas):
                acc[2 * j] = (acc[2 * j] + wi * r) & 0xFFFFFF
                acc[2 * j + 1] = (acc[2 * j + 1] + wq * r) & 0xFFFFFF
    return dumps


def check_direct_correlation(makers=tuple(gen_cases.CASES)):
    for make in makers:
        case = make()
        model = [(d.band, d.channel, d.pc, d.sums) for d in case.run()[3]]
        direct = direct_dumps(case)
        expect(len(model) == len(direct), "%s: model gives %d dumps, direct sums %d"
               % (case.name, len(model), len(direct)))
        for got, want in zip(model, direct):
            expect(got == want, "%s: band %d channel %d period %d differs from the direct sums"
                   % ((case.name,) + got[:3]))


def check_block_states():
    """Each block state, stepped by 1,024 samples, gives the next block state."""
    for make in (gen_cases.smoke, gen_cases.history):
        states = make().run()[2]
        for b in range(len(states) - 1):
            for band, channels in enumerate(states[b]):
                for ch, state in enumerate(channels):
                    if not state[0]:
                        expect(states[b + 1][band][ch] == state, "disabled channel changed")
                        continue
                    nxt = states[b + 1][band][ch]
                    chip, pc, cf, cp = epoch_values(state, BLOCK)
                    expect((chip, pc, cf, cp) == (nxt[2], nxt[5], nxt[3], nxt[6]),
                           "band %d channel %d block %d: state does not step to the next block"
                           % (band, ch, b))


def check_cases_current():
    """The cases in the repository are what the generator writes now."""
    committed = os.path.join(HERE, "..", "tests", "cases")
    expect(os.path.isdir(committed), "tests/cases is missing")
    with tempfile.TemporaryDirectory() as fresh:
        for make in gen_cases.CASES:
            case = make()
            case.write_files(fresh)
            for name in sorted(os.listdir(os.path.join(fresh, case.name))):
                path = os.path.join(committed, case.name, name)
                expect(os.path.isfile(path), "%s/%s is missing" % (case.name, name))
                expect(filecmp.cmp(path, os.path.join(fresh, case.name, name), shallow=False),
                       "%s/%s differs from the generator" % (case.name, name))


CHECKS = [check_lfsr_period, check_prompt_peak, check_discriminator, check_strobe, check_dump_split,
          check_direct_correlation, check_block_states, check_cases_current]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print("PASS  %s" % check.__name__)
        except CheckFailed as err:
            failed += 1
            print("FAIL  %s: %s" % (check.__name__, err))
        except Exception as err:  # a crash is a failure too
            failed += 1
            print("FAIL  %s: %s: %s" % (check.__name__, type(err).__name__, err))
    print("%d of %d checks failed" % (failed, len(CHECKS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
