# Noise shaper stability and SNR

import math
import sys

import numpy as np

from dsrc_model import Shaper, FULL_SCALE

RATE = 11.2896e6
BAND = 20e3

# Tones on FFT bins of the 2**18 record, about 1, 5.3, 10, 15 and 19 kHz
TONE_BINS = (23, 123, 232, 348, 441)


def run(order, samples):
    shaper = Shaper(order)
    bits = np.empty(len(samples), np.int8)
    clamps = 0
    last_clamp = -1
    peak = 0
    for n, u in enumerate(samples):
        bits[n], clamp = shaper.step(u)
        if clamp:
            clamps += 1
            last_clamp = n
        peak = max(peak, max(abs(v) for v in shaper.x))
    return bits, clamps, peak, last_clamp


def inband_snr(bits, tone_bin):
    length = len(bits)
    window = np.kaiser(length, 30)
    power = np.abs(np.fft.rfft((2.0 * bits - 1) * window)) ** 2
    band_bin = int(BAND * length / RATE)
    guard = 12

    # Skip DC and the tone's main lobe, then scale the noise to the whole band
    counted = np.r_[guard:tone_bin - guard, tone_bin + guard + 1:band_bin + 1]
    signal = power[tone_bin - guard:tone_bin + guard + 1].sum()
    noise = power[counted].sum() * (band_bin + 1) / len(counted)
    return 10 * math.log10(signal / noise)


def main():
    orders = [int(arg) for arg in sys.argv[1:]] or [5, 6, 7, 8]
    length = 1 << 18
    settle = 4096
    failures = []

    for order in orders:
        print(f"order {order}", flush=True)

        # Check DC inputs up to 0.65 of full scale
        for level in (0.5, -0.5, 0.6, -0.6, 0.65, -0.65):
            u = int(level * FULL_SCALE)
            bits, clamps, peak, _ = run(order, [u] * 40000)
            density = 2 * bits[20000:].mean() - 1
            print(f"  dc {level:+.2f}  density {density:+.4f}  clamps {clamps}  peak 2^{math.log2(peak):.2f}", flush=True)
            if clamps:
                failures.append(f"order {order} dc {level:+.2f}")

        # Overload with DC, then return to zero
        for level in (0.8, -0.8, 1.0, -1.0):
            u = min(int(level * FULL_SCALE), FULL_SCALE - 1)
            bits, clamps, peak, last_clamp = run(order, [u] * 30000 + [0] * 30000)
            loaded = 2 * bits[15000:30000].mean() - 1
            after = 2 * bits[45000:].mean() - 1
            release = max(last_clamp - 30000, 0)
            print(f"  overload {level:+.2f}  density {loaded:+.4f}  clamps {clamps}  last clamp +{release}  density after {after:+.4f}", flush=True)
            if release > 1000:
                failures.append(f"order {order} overload {level:+.2f}")

        # Measure the in-band SNR of -6 dBFS sines across the band
        amplitude = FULL_SCALE / 2
        for tone_bin in TONE_BINS:
            tone = tone_bin * RATE / length
            samples = [int(round(amplitude * math.sin(2 * math.pi * tone * n / RATE))) for n in range(length + settle)]
            bits, clamps, peak, _ = run(order, samples)
            snr = inband_snr(bits[settle:], tone_bin)
            print(f"  sine {tone:.1f} Hz -6 dBFS  snr {snr:.1f} dB  clamps {clamps}  peak 2^{math.log2(peak):.2f}", flush=True)
            if clamps:
                failures.append(f"order {order} sine {tone:.1f} Hz")

    if failures:
        print("failed: " + ", ".join(failures), flush=True)
        sys.exit(1)
    print("all shaper checks passed", flush=True)


if __name__ == "__main__":
    main()
