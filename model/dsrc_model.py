# DSRC bit-exact model

import sys

import filters
from shaper_table import SHAPER, FULL_SCALE, DEFAULT_ORDER

IDLE_BYTE = 0x69
IDLE_WORD = 0x69696969
CHANNELS = 8


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def shift_term(operand, shift):
    if shift >= 0:
        return operand << shift
    return operand >> -shift


class Shaper:
    def __init__(self, order=DEFAULT_ORDER):
        table = SHAPER[order]
        self.order = order
        self.limits = table["limits"]
        self.state_bits = table["state_bits"]
        self.sum_bits = table["sum_bits"]
        self.sum_feedback = table["sum_feedback"]

        # Compile operand names to indices (0 is u, k is x_k)
        def compile_terms(terms):
            return [(sign, 0 if name == "u" else int(name[1:]), shift) for sign, name, shift in terms]

        self.sum_terms = compile_terms(table["sum"])
        self.state_terms = [compile_terms(terms) for terms, _ in table["states"]]
        self.state_feedback = [feedback for _, feedback in table["states"]]
        self.reset()

    def reset(self):
        self.x = [0] * self.order
        self.s = 0

    def step(self, u):
        """Return (output bit, clamp event) for one input sample u."""
        bit = 1 if self.s >= 0 else 0
        sign = 1 if bit else -1
        operands = [u] + self.x

        total = -sign * self.sum_feedback
        for term_sign, index, shift in self.sum_terms:
            total += term_sign * shift_term(operands[index], shift)

        clamp = False
        new_x = []
        for k in range(self.order):
            value = self.x[k]
            limit = self.limits[k]
            if value > limit or value < -limit:
                clamp = True
                new_x.append(limit if value > 0 else -limit)
                continue
            value -= sign * self.state_feedback[k]
            for term_sign, index, shift in self.state_terms[k]:
                value += term_sign * shift_term(operands[index], shift)
            new_x.append(wrap(value, self.state_bits))

        self.x = new_x
        self.s = wrap(total, self.sum_bits)
        return bit, clamp


def idle_bit(index):
    return (IDLE_BYTE >> (7 - index % 8)) & 1


def split_frames(link_words):
    """Apply the frame rule to (chan, data) link words after a start.

    Returns the word list of every channel and the number of frame errors.
    """
    channel_words = [[] for _ in range(CHANNELS)]
    errors = 0
    expected = None

    for chan, data in link_words:
        # Drop words until a channel-0 word starts a frame
        if expected is None:
            if chan != 0:
                continue
            expected = 0

        if chan == expected:
            channel_words[chan].append(data & 0xFFFFFFFF)
            expected = (expected + 1) % CHANNELS
            continue

        # Fill the rest of the broken frame with idle words
        errors += 1
        for missing in range(expected, CHANNELS):
            channel_words[missing].append(IDLE_WORD)
        if chan == 0:
            channel_words[0].append(data & 0xFFFFFFFF)
            expected = 1
        else:
            expected = None

    return channel_words, errors


def stream_bits(words):
    bits = []
    for word in words:
        for position in range(31, -1, -1):
            bits.append((word >> position) & 1)
    return bits


def table_entry(tables, table, address):
    if address & 0x80:
        return -tables[table][(~address) & 0x7F]
    return tables[table][address & 0x7F]


def bit_reverse8(value):
    result = 0
    for i in range(8):
        result |= ((value >> i) & 1) << (7 - i)
    return result


def fir(words, mode, tables):
    """FIR decimator output x[j] for every window the words complete."""
    rate = filters.DECIMATION[mode]
    bits = stream_bits(words)
    count = len(bits) // rate
    samples = []
    for j in range(count):
        start = (j + 1) * rate - filters.TAPS
        window = [bits[start + t] if start + t >= 0 else idle_bit(start + t) for t in range(filters.TAPS)]

        addresses = []
        for k in range(filters.SLICES):
            address = 0
            for bit in window[8 * k:8 * k + 8]:
                address = (address << 1) | bit
            addresses.append(address)

        total = 0
        for k in range(filters.TABLES):
            total += table_entry(tables, k, addresses[k])
            total += table_entry(tables, k, bit_reverse8(addresses[31 - k]))
        samples.append(total)
    return samples


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def positions(ratio, start):
    """Yield (i, r) for output samples m = 0, 1, ..."""
    step, denominator = ratio
    i, r = start
    while True:
        yield i, r
        r += step
        while r >= denominator:
            r -= denominator
            i += 1


def resample(samples, mode, ratio, start, prototype):
    """Resampler output y[m] for every m whose x[i(m)] exists."""
    denominator = ratio[1]
    phase_step = filters.PHASE_STEP[denominator]
    shift = filters.resampler_shift(mode)
    taps = list(prototype) + [0]
    outputs = []
    for i, r in positions(ratio, start):
        if i >= len(samples):
            break
        t = (r * phase_step) >> 8
        phase = t >> 8
        fraction = t & 0xFF
        acc = 0
        for q in range(filters.PHASE_TAPS):
            g0 = taps[filters.PHASES * q + phase]
            g1 = taps[filters.PHASES * q + phase + 1]
            coefficient = g0 + (((g1 - g0) * fraction) >> 8)
            if 0 <= i - q < len(samples):
                acc += samples[i - q] * coefficient
        outputs.append(saturate(acc >> shift, 24))
    return outputs


class Interpolator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.last = [0, 0, 0]
        self.integrators = [0, 0, 0]
        self.pending = 0

    def push(self, sample):
        """Run the three combs on y[m]; the result enters at the next step."""
        value = sample
        for stage in range(3):
            value, self.last[stage] = value - self.last[stage], value
        self.pending = value

    def step(self):
        """Return u[n]. Call push() before the steps with n mod 16 == 0."""
        i1, i2, i3 = self.integrators
        i1 = wrap(i1 + self.pending, 32)
        i3 = wrap(i3 + i2, 32)
        i2 = wrap(i2 + self.integrators[0], 32)
        self.integrators = [i1, i2, i3]
        self.pending = 0
        return i3 >> 8


def remodulate(samples, order, channel=0, clamp_events=None):
    """Output words of one channel from its y[m], with clamp events as (word, bit)."""
    interpolator = Interpolator()
    shaper = Shaper(order)
    words = []
    for w in range(len(samples) // 2):
        word = 0
        for position in range(32):
            if position in (0, 16):
                interpolator.push(samples[2 * w + position // 16])
            bit, clamp = shaper.step(interpolator.step())
            word = (word << 1) | bit
            if clamp and clamp_events is not None:
                clamp_events.append((w, channel, position))
        words.append(word)
    return words


class Result:
    def __init__(self):
        self.output = []
        self.frame_errors = 0
        self.clamp_events = []
        self.channel_words = []
        self.fir = []
        self.resampled = []

    @property
    def overload(self):
        return bool(self.clamp_events)

    def first_clamp(self):
        """First clamp event in output order as (output word index, channel, bit 0..31 from the MSB)."""
        if not self.clamp_events:
            return None
        w, chan, position = min(self.clamp_events)
        return w * CHANNELS + chan, chan, position


def convert(link_words, mode, ratio, order=DEFAULT_ORDER, start=None, tables=None, prototype=None):
    """Run the converter from a start on the given (chan, data) link words."""
    if tables is None:
        tables = filters.fir_tables(filters.fir_taps(mode)).tolist()
    if prototype is None:
        prototype = filters.prototype().tolist()
    if start is None:
        start = filters.start_values(mode, ratio)

    result = Result()
    result.channel_words, result.frame_errors = split_frames(link_words)

    outputs = []
    for chan in range(CHANNELS):
        x = fir(result.channel_words[chan], mode, tables)
        y = resample(x, mode, ratio, start, prototype)
        result.fir.append(x)
        result.resampled.append(y)
        outputs.append(remodulate(y, order, chan, result.clamp_events))

    # Emit words in burst order and stop at the first one that is missing
    w = 0
    while True:
        for chan in range(CHANNELS):
            if w >= len(outputs[chan]):
                break
            result.output.append((chan, outputs[chan][w]))
        else:
            w += 1
            continue
        break

    # Keep only clamp events inside the emitted words
    emitted = len(result.output)
    result.clamp_events = [event for event in result.clamp_events if event[0] * CHANNELS + event[1] < emitted]
    result.clamp_events.sort()
    return result


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit("usage: dsrc_model.py STIM_HEX MODE N D [ORDER]")
    path, mode, step, denominator = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
    order = int(sys.argv[5]) if len(sys.argv) == 6 else DEFAULT_ORDER

    # Read link words and convert
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    link = [(value >> 32, value & 0xFFFFFFFF) for value in values]
    result = convert(link, mode, (step, denominator), order)

    for chan, data in result.output:
        print(f"{(chan << 32) | data:09x}")
    clamp = result.first_clamp()
    print(f"{len(link)} words in, {len(result.output)} words out, frame errors {result.frame_errors}, "
          f"overload {int(result.overload)}, first clamp {clamp if clamp else 'none'}", file=sys.stderr)


if __name__ == "__main__":
    main()
