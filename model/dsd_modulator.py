# DSD test modulator

import math

import numpy as np

BAND = 20e3
ORDER = 7
NTF_GAIN = 1.25

# The quantizer input stays below about 1 while the loop is stable, so a larger value
# means the loop is losing stability and the stream is no longer a valid DSD signal.
UNSTABLE_LEVEL = 2.0


def zero_frequencies(order, rate):
    nodes = np.polynomial.legendre.leggauss(order)[0]
    return np.sort(nodes[nodes > 1e-12]) * 2 * np.pi * BAND / rate


def flat_poles(order, cutoff):
    # Butterworth poles through the bilinear transform
    a = math.tan(cutoff / 2)
    k = np.arange(order)
    s = a * np.exp(1j * np.pi * (2 * k + order + 1) / (2 * order))
    return (1 + s) / (1 - s)


def design_ntf(order, rate, gain):
    """Zeros and poles of an NTF with optimized in-band zeros and the given out-of-band gain."""
    zeros = [1.0 + 0j] if order % 2 else []
    for w in zero_frequencies(order, rate):
        zeros += [np.exp(1j * w), np.exp(-1j * w)]
    zeros = np.array(zeros)

    # Bisect the pole cutoff, above the band where the gain rises with it
    z = np.exp(1j * np.linspace(1e-5, np.pi, 8001))
    numerator = np.prod(z[:, None] - zeros[None, :], axis=1)
    low, high = 4 * math.pi * BAND / rate, 2.0
    for _ in range(60):
        middle = math.sqrt(low * high)
        peak = np.abs(numerator / np.prod(z[:, None] - flat_poles(order, middle)[None, :], axis=1)).max()
        if peak > gain:
            high = middle
        else:
            low = middle
    return zeros, flat_poles(order, low)


def sections(zeros, poles):
    """Split the NTF into monic sections (b1, b2, a1, a2) of at most second order."""
    upper_zeros = sorted([z for z in zeros if z.imag > 1e-12], key=lambda z: np.angle(z))
    upper_poles = sorted([p for p in poles if p.imag > 1e-12], key=lambda p: np.angle(p))
    real_zeros = [z.real for z in zeros if abs(z.imag) <= 1e-12]
    real_poles = [p.real for p in poles if abs(p.imag) <= 1e-12]
    result = []
    for z, p in zip(upper_zeros, upper_poles):
        result.append((-2 * z.real, abs(z) ** 2, -2 * p.real, abs(p) ** 2))
    for z, p in zip(real_zeros, real_poles):
        result.append((-z, 0.0, -p, 0.0))
    return result


class Modulator:
    """One-bit sigma-delta modulator in error-feedback form, NTF as a cascade of sections."""

    def __init__(self, rate, order=ORDER, gain=NTF_GAIN):
        self.rate = rate
        self.zeros, self.poles = design_ntf(order, rate, gain)
        self.sections = sections(self.zeros, self.poles)
        self.peak = 0.0

    def ntf(self, frequency):
        z = np.exp(2j * np.pi * np.asarray(frequency) / self.rate)
        return np.prod(z[..., None] - self.zeros, axis=-1) / np.prod(z[..., None] - self.poles, axis=-1)

    def run(self, levels):
        """Bits (0 or 1) for the levels (-1..1), one per bit period."""
        count = len(self.sections)
        first = [0.0] * count
        second = [0.0] * count
        coefficients = self.sections
        bits = np.empty(len(levels), np.uint8)
        peak = 0.0
        for n, level in enumerate(levels.tolist() if hasattr(levels, "tolist") else levels):
            # Every section passes its input straight through, so the cascade adds its states
            y = level + sum(first)
            v = 1.0 if y >= 0 else -1.0
            if abs(y) > peak:
                peak = abs(y)
                if peak > UNSTABLE_LEVEL:
                    raise RuntimeError(f"modulator unstable at bit {n}")

            # Run the error through the sections (transposed direct form II)
            signal = v - y
            for k in range(count):
                b1, b2, a1, a2 = coefficients[k]
                out = signal + first[k]
                first[k] = second[k] + b1 * signal - a1 * out
                second[k] = b2 * signal - a2 * out
                signal = out
            bits[n] = v > 0
        self.peak = max(self.peak, peak)
        return bits


def tone(rate, frequency, amplitude, count, phase=0.0, fade=0):
    """Sine of the given peak amplitude, faded in over the first fade samples."""
    n = np.arange(count)
    signal = amplitude * np.sin(2 * np.pi * frequency / rate * n + phase)
    if fade:
        ramp = np.minimum(n / fade, 1.0)
        signal *= 0.5 - 0.5 * np.cos(np.pi * ramp)
    return signal


def pack_words(bits):
    """32-bit words, earliest bit in bit 31."""
    usable = len(bits) // 32 * 32
    groups = np.asarray(bits[:usable], np.uint64).reshape(-1, 32)
    weights = np.uint64(1) << np.arange(31, -1, -1, dtype=np.uint64)
    return [int(word) for word in (groups * weights).sum(axis=1)]


def spectrum_figures(rate, gain):
    """In-band SNR and 20 to 100 kHz noise of a 0 dB SACD tone near 1 kHz, both in dB."""
    length = 1 << 19
    tone_bin = round(1000 * length / rate)
    bits = Modulator(rate, gain=gain).run(tone(rate, tone_bin * rate / length, 0.5, length + 8192, fade=4096))[-length:]
    window = np.kaiser(length, 38)
    power = np.abs(np.fft.rfft((2.0 * bits - 1) * window)) ** 2
    frequency = np.arange(len(power)) * rate / length

    # Leave out the tone's main lobe and scale the rest of the band to its full width
    lobe = np.zeros(len(power), bool)
    lobe[tone_bin - 20:tone_bin + 21] = True
    band = (frequency > 20) & (frequency <= BAND) & ~lobe
    signal = power[lobe].sum()
    noise = power[band].sum() * (BAND - 20) / (band.sum() * rate / length)
    high = power[(frequency > BAND) & (frequency <= 100e3)].sum()
    return 10 * math.log10(signal / noise), 10 * math.log10(high / signal)


def main():
    import sys

    # Check stability up to the top level of the overload search
    top = 0.5 * 10 ** (3.8 / 20)
    failures = []
    for multiple in (64, 128, 256):
        rate = 44100 * multiple
        modulator = Modulator(rate)
        inband = 10 * np.log10(np.mean(np.abs(modulator.ntf(np.linspace(1, BAND, 2000))) ** 2))
        snr, high = spectrum_figures(rate, NTF_GAIN)
        print(f"DSD{multiple}: poles within {np.abs(modulator.poles).max():.4f}, NTF power in band {inband:.1f} dB, "
              f"0 dB SACD tone: SNR {snr:.1f} dB, 20-100 kHz noise {high:.1f} dB", flush=True)
        for frequency in (1000, 10000, 20000):
            modulator = Modulator(rate)
            try:
                modulator.run(tone(rate, frequency, top, int(rate * 0.05), fade=rate // 1000))
                print(f"  {frequency / 1000:g} kHz at {top:.3f} for 50 ms: quantizer input peak {modulator.peak:.2f}", flush=True)
            except RuntimeError as error:
                print(f"  {frequency / 1000:g} kHz at {top:.3f}: {error}", flush=True)
                failures.append(f"DSD{multiple} {frequency / 1000:g} kHz")
    if failures:
        print("unstable: " + ", ".join(failures), flush=True)
        sys.exit(1)
    print("modulator stable at every rate and tone", flush=True)


if __name__ == "__main__":
    main()
