# Model self-test

import random
import sys
from fractions import Fraction

import dsd_modulator
import dsrc_model
import filters
from make_vectors import interleave, STEP_PATTERN

failures = []

DELAY = {0: 838.5, 1: 561.0, 2: 422.5}
DELAY_TOLERANCE = 4


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def direct_fir(words, mode, taps):
    rate = filters.DECIMATION[mode]
    bits = dsrc_model.stream_bits(words)
    samples = []
    for j in range(len(bits) // rate):
        start = (j + 1) * rate - filters.TAPS
        total = 0
        for t in range(filters.TAPS):
            index = start + t
            bit = bits[index] if index >= 0 else dsrc_model.idle_bit(index)
            total += int(taps[t]) * (2 * bit - 1)
        samples.append(total)
    return samples


def test_tables():
    print("table lookup against direct convolution", flush=True)
    generator = random.Random(1)
    for mode in range(3):
        taps = filters.fir_taps(mode)
        tables = filters.fir_tables(taps).tolist()
        words = [generator.getrandbits(32) for _ in range(40)]
        looked_up = dsrc_model.fir(words, mode, tables)
        direct = direct_fir(words, mode, taps)
        check(looked_up == direct, f"mode {mode}: {len(direct)} samples from random bits match")
        check(max(abs(v) for v in looked_up) < (1 << 21), f"mode {mode}: samples fit 22 bits signed")

        # Compare every address of every slice, mirror slices included
        mismatches = 0
        for k in range(filters.TABLES):
            for address in range(256):
                slice_bits = [(address >> (7 - i)) & 1 for i in range(8)]
                direct_slice = sum(int(taps[8 * k + i]) * (2 * b - 1) for i, b in enumerate(slice_bits))
                mirror_slice = sum(int(taps[8 * (31 - k) + i]) * (2 * b - 1) for i, b in enumerate(slice_bits))
                if dsrc_model.table_entry(tables, k, address) != direct_slice:
                    mismatches += 1
                if dsrc_model.table_entry(tables, k, dsrc_model.bit_reverse8(address)) != mirror_slice:
                    mismatches += 1
        check(mismatches == 0, f"mode {mode}: all 8,192 slice lookups match their taps")

        # Decode the image back into the sixteen tables
        image = filters.table_image(mode)
        decoded = []
        for t in range(filters.TABLES):
            row = []
            for idx in range(128):
                value = image[(t % 8) * 256 + (t // 8) * 128 + idx]
                row.append(value - 0x10000 if value & 0x8000 else value)
            decoded.append(row)
        check(decoded == tables, f"mode {mode}: table image decodes to the tables")


def test_prototype():
    print("resampler prototype", flush=True)
    taps = filters.prototype()
    sums = {int(taps[p::filters.PHASES].sum()) for p in range(filters.PHASES)}
    check(sums == {32768}, "every phase sums to 32768")
    check(list(taps) == list(taps[::-1]), "prototype is symmetric")

    image = filters.coefficient_image()
    decoded = [0] * filters.PROTOTYPE_TAPS
    for memory in range(2):
        for address in range(256):
            word = image[memory * 256 + address]
            for lane in range(4):
                value = (word >> (16 * lane)) & 0xFFFF
                phase = 2 * (address // 8) + memory
                q = 4 * (address % 8) + lane
                decoded[filters.PHASES * q + phase] = value - 0x10000 if value & 0x8000 else value
    check(decoded == [int(v) for v in taps], "coefficient image decodes to the prototype")


def test_positions():
    print("resampler position sequence", flush=True)
    for mode in range(3):
        for ratio in filters.RATIOS:
            step, denominator = ratio
            start = filters.start_values(mode, ratio)
            sequence = []
            for m, (i, r) in enumerate(dsrc_model.positions(ratio, start)):
                if m > 2 * denominator:
                    break
                t = (r * filters.PHASE_STEP[denominator]) >> 8
                sequence.append((i, r, t >> 8, t & 0xFF))
            first, second = sequence[:denominator], sequence[denominator:2 * denominator]
            repeats = all(b[0] - a[0] == step and b[1:] == a[1:] for a, b in zip(first, second))
            phases_ok = all(0 <= entry[2] < 64 for entry in sequence)
            check(repeats and phases_ok, f"mode {mode} ratio {step}/{denominator}: repeats after {denominator} steps, advancing {step} samples")


def test_start_values():
    print("start values", flush=True)
    for mode in range(3):
        delays = [float(filters.centre_delay(mode, ratio) - 16 * Fraction(ratio[1], ratio[0]) *
                        (filters.start_values(mode, ratio)[0] + Fraction(filters.start_values(mode, ratio)[1], ratio[1])))
                  for ratio in filters.RATIOS]
        spread = max(delays) - min(delays)
        check(spread < 0.1, f"mode {mode}: filter delays {', '.join(f'{d:.3f}' for d in delays)} agree within 0.1 bit")


def test_shaper_density():
    print("shaper density against DC input", flush=True)
    for order in (5, 6, 7, 8):
        for level in (-0.5, -0.25, 0.0, 0.3, 0.5):
            shaper = dsrc_model.Shaper(order)
            u = int(level * dsrc_model.FULL_SCALE)
            ones = 0
            clamps = 0
            for n in range(12000):
                bit, clamp = shaper.step(u)
                clamps += clamp
                if n >= 4000:
                    ones += bit
            density = 2 * ones / 8000 - 1
            check(abs(density - level) < 0.002 and clamps == 0, f"order {order} dc {level:+.2f}: density {density:+.4f}, clamps {clamps}")


def test_shaper_feedback():
    print("shaper decision feeds every state", flush=True)
    for order in (5, 6, 7, 8):
        # Step twice from the same states with opposite signs of the sum
        states = [[], []]
        for side, s in enumerate((1, -1)):
            shaper = dsrc_model.Shaper(order)
            shaper.x = [(k + 1) * 1000 for k in range(order)]
            shaper.s = s
            shaper.step(0)
            states[side] = shaper.x
        moved = [k + 1 for k in range(order) if states[0][k] != states[1][k]]
        check(len(moved) == order, f"order {order}: states {', '.join(f'x{k}' for k in moved)} follow the decision")


def test_modulator():
    print("DSD test modulator", flush=True)
    for multiple in (64, 128, 256):
        rate = 44100 * multiple
        for level in (-0.7, 0.3):
            bits = dsd_modulator.Modulator(rate).run([level] * 24000)
            density = 2 * float(bits[8000:].mean()) - 1
            check(abs(density - level) < 0.002, f"DSD{multiple} dc {level:+.2f}: density {density:+.4f}")
        modulator = dsd_modulator.Modulator(rate)
        modulator.run(dsd_modulator.tone(rate, 1000, 0.774, 40000, fade=4000))
        check(modulator.peak < 1, f"DSD{multiple} 1 kHz tone at +3.8 dB SACD: quantizer input peak {modulator.peak:.2f}")


def test_step_delay():
    print("step delay on every channel", flush=True)
    total_words = {0: 32, 1: 40, 2: 48}
    for mode in range(3):
        for ratio in filters.RATIOS:
            for step_word in (9, 14):
                words = [dsrc_model.IDLE_WORD] * step_word + [STEP_PATTERN] * (total_words[mode] - step_word + 2)
                result = dsrc_model.convert(interleave([words] * 8), mode, ratio)
                rate = filters.DECIMATION[mode]
                measured = []
                for chan in range(8):
                    channel_words = [data for c, data in result.output if c == chan]
                    bits = [(w >> (31 - p)) & 1 for w in channel_words for p in range(32)]
                    total = sum(2 * b - 1 for b in bits[:256])
                    n = 255
                    while total < 64 and n + 1 < len(bits):
                        n += 1
                        total += (2 * bits[n] - 1) - (2 * bits[n - 256] - 1)
                    measured.append(n - 127.5 - 512 * step_word * ratio[1] / (rate * ratio[0]))
                same = len(set(measured)) == 1
                inside = abs(measured[0] - DELAY[mode]) <= DELAY_TOLERANCE
                check(same and inside, f"mode {mode} ratio {ratio[0]}/{ratio[1]} step at word {step_word}: delay {measured[0]:.2f}, all channels equal")


def test_frames():
    print("frame rule", flush=True)
    link = [(3, 1), (0, 10), (1, 11), (2, 12), (5, 99), (1, 5), (0, 20), (1, 21)]
    words, errors = dsrc_model.split_frames(link)
    idle = dsrc_model.IDLE_WORD
    check(words[0] == [10, 20] and words[1] == [11, 21] and words[2] == [12] and words[3] == [idle] and errors == 1,
          "leading words dropped, broken frame filled with idle words, resynchronised on channel 0")
    link = [(0, 1), (1, 2), (0, 3), (1, 4)]
    words, errors = dsrc_model.split_frames(link)
    check(words[0] == [1, 3] and words[1] == [2, 4] and words[2] == [idle] and errors == 1,
          "an out-of-order channel-0 word starts the next frame")


def main():
    test_tables()
    test_prototype()
    test_positions()
    test_start_values()
    test_frames()
    test_shaper_density()
    test_shaper_feedback()
    test_modulator()
    test_step_delay()
    if failures:
        print(f"{len(failures)} checks failed", flush=True)
        sys.exit(1)
    print("all checks passed", flush=True)


if __name__ == "__main__":
    main()
