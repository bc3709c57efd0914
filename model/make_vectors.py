# Test vector generator

import math
import os
import sys

import dsrc_model
import filters

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
ORDER = 7
STEP_WORD = 12
STEP_PATTERN = 0xDDDDDDDD
SPEED_WORDS = 32


def modulate(levels):
    """One-bit stream of the given levels (-1..1) from the model's order-7 shaper."""
    shaper = dsrc_model.Shaper(7)
    words = []
    for w in range(len(levels) // 32):
        word = 0
        for level in levels[32 * w:32 * w + 32]:
            bit, _ = shaper.step(int(round(level * dsrc_model.FULL_SCALE)))
            word = (word << 1) | bit
        words.append(word)
    return words


def channel_signal(chan, count):
    """A distinct DC level plus a sine for every channel."""
    level = (chan - 3.5) * 0.06
    period = 211 + 37 * chan
    levels = [level + 0.1 * math.sin(2 * math.pi * i / period) for i in range(32 * count)]
    return modulate(levels)


def interleave(channel_words):
    link = []
    for w in range(len(channel_words[0])):
        for chan in range(dsrc_model.CHANNELS):
            link.append((chan, channel_words[chan][w]))
    return link


def write_words(path, words):
    with open(path, "w") as handle:
        for chan, data in words:
            handle.write(f"{(chan << 32) | data:09x}\n")


def write_image(path, image, digits):
    with open(path, "w") as handle:
        for value in image:
            handle.write(f"{value:0{digits}x}\n")


def ratio_name(ratio):
    return f"{ratio[0]}_{ratio[1]}"


def step_delay(result, chan, mode, ratio):
    words = [data for c, data in result.output if c == chan]
    bits = [(word >> (31 - p)) & 1 for word in words for p in range(32)]
    total = sum(2 * bit - 1 for bit in bits[:256])
    n = 255
    while total < 64:
        n += 1
        if n >= len(bits):
            return None, None
        total += (2 * bits[n] - 1) - (2 * bits[n - 256] - 1)
    rate = filters.DECIMATION[mode]
    step = 512 * STEP_WORD * ratio[1] / (rate * ratio[0])
    return n, n - 127.5 - step


def main():
    os.makedirs(CASES, exist_ok=True)
    summary = []

    def emit(name, link, mode, ratio, note=""):
        print(f"scenario {name}: mode {mode}, ratio {ratio[0]}/{ratio[1]}", flush=True)
        result = dsrc_model.convert(link, mode, ratio, ORDER)
        write_words(os.path.join(CASES, f"stim_{name}.hex"), link)
        write_words(os.path.join(CASES, f"exp_{name}.hex"), result.output)
        clamp = result.first_clamp()
        clamp_text = f"{clamp[0]} {clamp[2]}" if clamp else "- -"
        summary.append(f"{name} {mode} {ratio[0]} {ratio[1]} {ORDER} {len(link)} {len(result.output)} "
                       f"{int(result.overload)} {int(result.frame_errors > 0)} {clamp_text} {note}".rstrip())
        print(f"  {len(link)} words in, {len(result.output)} words out, overload {int(result.overload)}, "
              f"frame errors {result.frame_errors}, first clamp {clamp_text}", flush=True)
        return result

    # Write the memory images
    for mode in range(3):
        print(f"image tables_mode{mode}.hex", flush=True)
        write_image(os.path.join(CASES, f"tables_mode{mode}.hex"), filters.table_image(mode), 4)
    print("image coef.hex", flush=True)
    write_image(os.path.join(CASES, "coef.hex"), filters.coefficient_image(), 16)

    # Give every channel its own signal in every mode and ratio
    signals = [channel_signal(chan, SPEED_WORDS) for chan in range(dsrc_model.CHANNELS)]
    for mode in range(3):
        for ratio in filters.RATIOS:
            emit(f"m{mode}_{ratio_name(ratio)}", interleave(signals), mode, ratio)

    # Step from the idle pattern to +0.5 DC on every channel
    step_words = {0: 32, 1: 40, 2: 48}
    for mode in range(3):
        for ratio in filters.RATIOS:
            words = [dsrc_model.IDLE_WORD] * STEP_WORD + [STEP_PATTERN] * (step_words[mode] - STEP_WORD)
            name = f"step_m{mode}_{ratio_name(ratio)}"
            result = dsrc_model.convert(interleave([words] * dsrc_model.CHANNELS), mode, ratio, ORDER)
            crossing, delay = step_delay(result, 0, mode, ratio)
            for chan in range(1, dsrc_model.CHANNELS):
                assert step_delay(result, chan, mode, ratio)[0] == crossing
            if crossing is None:
                sys.exit(f"{name}: no threshold crossing in the expected output")
            emit(name, interleave([words] * dsrc_model.CHANNELS), mode, ratio, f"crossing {crossing} delay {delay:.2f}")

    # Overload channel 2 only, its first clamp falls on the last bit of a burst
    quiet = [dsrc_model.IDLE_WORD] * 28
    loud = [dsrc_model.IDLE_WORD] * 4 + [0xF7FFFFFF] * 24
    channels = [quiet] * dsrc_model.CHANNELS
    channels[2] = loud
    result = emit("overload", interleave(channels), 2, (147, 160))
    assert result.first_clamp()[1] == 2
    assert result.first_clamp()[2] == 31

    # Send a long block of channel-0 words between good frames
    good = [channel_signal(chan, 40) for chan in range(dsrc_model.CHANNELS)]
    link = interleave([words[:4] for words in good])
    link += [(0, word) for word in channel_signal(0, 128)]
    link += interleave([words[4:] for words in good])
    emit("frame_error", link, 1, (160, 160))

    with open(os.path.join(CASES, "scenarios.txt"), "w") as handle:
        handle.write("# name mode N D order words_in words_out overload frame_error first_clamp_word first_clamp_bit notes\n")
        for line in summary:
            handle.write(line + "\n")
    print(f"wrote {len(summary)} scenarios to {os.path.normpath(CASES)}", flush=True)


if __name__ == "__main__":
    main()
