# Overload limit of DSD tones

import argparse
import math
import os
import sys
import time
from multiprocessing import Pool

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import dsrc_model
import dsd_modulator
import filters
from make_vectors import interleave

# 0 dB SACD is 50% modulation, a sine of half the full-scale amplitude
REFERENCE = 0.5
COARSE_TENTHS = 5
TOP_TENTHS = 38
BOTTOM_TENTHS = -60
FADE_MS = 1.0
SHAPER_LOW_TENTHS = 30
SHAPER_HIGH_TENTHS = 45
MAX_PROCESSES = 8


def input_rate(mode, ratio):
    family = 48000 if ratio == (160, 147) else 44100
    return family * 64 * (1 << mode)


def amplitude(tenths):
    return REFERENCE * 10 ** (tenths / 200)


def channel_streams(mode, ratio, frequency, tenths, milliseconds, gain):
    """Words of eight channels, each the tone at its own starting phase."""
    rate = input_rate(mode, ratio)
    count = int(rate * milliseconds / 1000) // 32 * 32
    streams = []
    for chan in range(dsrc_model.CHANNELS):
        signal = dsd_modulator.tone(rate, frequency, amplitude(tenths), count,
                                    phase=2 * math.pi * chan / dsrc_model.CHANNELS, fade=int(rate * FADE_MS / 1000))
        modulator = dsd_modulator.Modulator(rate, gain=gain)
        try:
            streams.append(dsd_modulator.pack_words(modulator.run(signal)))
        except RuntimeError as error:
            raise RuntimeError(f"mode {mode} {ratio[0]}/{ratio[1]} {frequency:g} Hz {tenths / 10:+.1f} dB: {error}") from None
    return streams


def stage_peaks(samples):
    """Peak of the CIC output and of every shaper state against its limit, for one channel."""
    interpolator = dsrc_model.Interpolator()
    shaper = dsrc_model.Shaper(dsrc_model.DEFAULT_ORDER)
    u_peak = 0
    state_peaks = [0] * shaper.order
    for w in range(len(samples) // 2):
        for position in range(32):
            if position in (0, 16):
                interpolator.push(samples[2 * w + position // 16])
            u = interpolator.step()
            u_peak = max(u_peak, abs(u))
            shaper.step(u)
            state_peaks = [max(peak, abs(value)) for peak, value in zip(state_peaks, shaper.x)]
    return u_peak / dsrc_model.FULL_SCALE, [peak / limit for peak, limit in zip(state_peaks, shaper.limits)]


def run_level(job):
    case, tenths, options = job
    mode, ratio, frequency = case
    start = time.time()
    streams = channel_streams(mode, ratio, frequency, tenths, options.milliseconds, options.ntf_gain)
    result = dsrc_model.convert(interleave(streams), mode, ratio)

    # Peaks of the FIR output against its gain and of the resampler output against full scale
    x_peaks = [max(abs(v) for v in x) / filters.fir_gain(mode) for x in result.fir]
    y_peaks = [max(abs(v) for v in y) / dsrc_model.FULL_SCALE for y in result.resampled]

    # Follow the first channel to clamp, or else the loudest one, through the CIC and the shaper
    chan = result.first_clamp()[1] if result.overload else y_peaks.index(max(y_peaks))
    u_peak, states = stage_peaks(result.resampled[chan])
    level = dict(tenths=tenths, overload=result.overload, clamps=len(result.clamp_events), x_peak=max(x_peaks),
                 y_peak=max(y_peaks), chan=chan, u_peak=u_peak, states=states, seconds=time.time() - start)
    return case, level


def shaper_level(job):
    """Clamp events of the shaper alone, fed the tone as an exact sine at eight starting phases."""
    frequency, tenths, options = job
    rate = 16 * 16 * 44100
    count = int(rate * options.milliseconds / 1000)
    clamps = 0
    for chan in range(dsrc_model.CHANNELS):
        signal = dsd_modulator.tone(rate, frequency, amplitude(tenths), count,
                                    phase=2 * math.pi * chan / dsrc_model.CHANNELS, fade=int(rate * FADE_MS / 1000))
        shaper = dsrc_model.Shaper(dsrc_model.DEFAULT_ORDER)
        for value in signal.tolist():
            clamps += shaper.step(int(round(value * dsrc_model.FULL_SCALE)))[1]
    return frequency, tenths, clamps


def case_name(case):
    mode, ratio, frequency = case
    return f"mode {mode} {ratio[0]}/{ratio[1]} {frequency / 1000:g} kHz"


def outcome(levels):
    """Highest pass below the lowest overload, and that overload."""
    failed = min((t for t, level in levels.items() if level["overload"]), default=None)
    passed = max((t for t in levels if failed is None or t < failed), default=None)
    return passed, failed


def next_levels(levels):
    """Levels still to run: coarse ones below an overloaded reference, then 0.1 dB steps up to the overload."""
    passed, failed = outcome(levels)
    if passed is None:
        return [t for t in range(-COARSE_TENTHS, BOTTOM_TENTHS - 1, -COARSE_TENTHS) if t not in levels]
    end = failed if failed is not None else TOP_TENTHS + 1
    return [t for t in range(passed + 1, end) if t not in levels]


def main():
    parser = argparse.ArgumentParser(description="Highest DSD tone level without a shaper overload")
    parser.add_argument("--modes", type=int, nargs="+", default=[0, 1, 2])
    parser.add_argument("--tones", type=float, nargs="+", default=[1000.0, 10000.0], help="tone frequencies in Hz")
    parser.add_argument("--milliseconds", type=float, default=20.0, help="length of the input on every channel")
    parser.add_argument("--ntf-gain", type=float, default=dsd_modulator.NTF_GAIN)
    parser.add_argument("--processes", type=int, default=MAX_PROCESSES)
    options = parser.parse_args()
    processes = min(options.processes, MAX_PROCESSES)

    cases = [(mode, ratio, frequency) for frequency in options.tones for mode in options.modes for ratio in filters.RATIOS]
    print(f"{len(cases)} cases, {options.milliseconds:g} ms on each of 8 channels, modulator order "
          f"{dsd_modulator.ORDER} with NTF gain {options.ntf_gain}, {processes} processes", flush=True)
    start = time.time()
    shaper_tenths = range(SHAPER_LOW_TENTHS, SHAPER_HIGH_TENTHS + 1)
    shaper_levels = {frequency: {} for frequency in options.tones}
    levels = {case: {} for case in cases}
    pending = {case: list(range(0, TOP_TENTHS + 1, COARSE_TENTHS)) for case in cases}

    # Run every open level of every case at once, until each case has its limit to 0.1 dB
    with Pool(processes) as pool:
        # Find the shaper's own limit with exact sines at 11.2896 MHz
        jobs = [(frequency, tenths, options) for frequency in options.tones for tenths in shaper_tenths]
        print(f"shaper alone: {len(jobs)} runs", flush=True)
        for frequency, tenths, clamps in pool.imap_unordered(shaper_level, jobs):
            shaper_levels[frequency][tenths] = dict(overload=clamps > 0)
            print(f"shaper alone {frequency / 1000:g} kHz {tenths / 10:+.1f} dB: clamps {clamps}", flush=True)

        round_number = 0
        while any(pending.values()):
            round_number += 1
            jobs = [(case, tenths, options) for case in cases for tenths in pending[case]]
            print(f"round {round_number}: {len(jobs)} runs", flush=True)
            for done, (case, level) in enumerate(pool.imap_unordered(run_level, jobs), 1):
                levels[case][level["tenths"]] = level
                print(f"[{done}/{len(jobs)}] {case_name(case)} {level['tenths'] / 10:+.1f} dB: "
                      f"{'OVERLOAD' if level['overload'] else 'pass'}, clamps {level['clamps']}, x {level['x_peak']:.3f}, "
                      f"y {level['y_peak']:.3f}, u {level['u_peak']:.3f} on channel {level['chan']}, states/limits "
                      + " ".join(f"{v:.2f}" for v in level["states"]) + f" ({level['seconds']:.0f} s)", flush=True)
            pending = {case: next_levels(levels[case]) for case in cases}

    # Summarize every case
    print("\nmode ratio    tone      highest pass         first overload     u peak at overload", flush=True)
    below_reference = []
    for case in cases:
        passed, failed = outcome(levels[case])
        mode, ratio, frequency = case
        pass_text = "none" if passed is None else f"{passed / 10:+.1f} dB ({100 * amplitude(passed):.1f}%)"
        if failed is None:
            fail_text = f"none to {TOP_TENTHS / 10:+.1f} dB"
            peak_text = "-"
        else:
            fail_text = f"{failed / 10:+.1f} dB, {levels[case][failed]['clamps']} clamps"
            peak_text = f"{levels[case][failed]['u_peak']:.3f}"
        print(f"{mode:>4} {ratio[0]}/{ratio[1]:<4} {frequency / 1000:>5g} kHz  {pass_text:<20} {fail_text:<18} {peak_text}", flush=True)
        if passed is None or passed < 0:
            below_reference.append(case_name(case))
    for frequency in options.tones:
        passed, failed = outcome(shaper_levels[frequency])
        pass_text = "none" if passed is None else f"{passed / 10:+.1f} dB ({100 * amplitude(passed):.1f}% of full scale)"
        fail_text = "none" if failed is None else f"{failed / 10:+.1f} dB"
        print(f"shaper alone, exact {frequency / 1000:g} kHz sine: highest pass {pass_text}, first overload {fail_text}",
              flush=True)
    print(f"took {time.time() - start:.0f} s", flush=True)
    if below_reference:
        print("overload below the reference level: " + ", ".join(below_reference), flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
