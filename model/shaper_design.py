# Noise shaper coefficient design

import itertools
import math
import os
import sys
from multiprocessing import Pool

# Keep BLAS to one thread, because each of the two workers would otherwise take every core
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

FULL_SCALE = 1 << 23
RATE = 11.2896e6
BAND = 20e3
ORDERS = (5, 6, 7, 8)

# Out-of-band gain of the target NTF and the most that rounding may give.
# Order 7 aims 0.05 below its limit, because at 0.02 below the search found
# no rounding with its poles inside POLE_LIMIT.
TARGET_GAIN = {5: 1.276, 6: 1.327, 7: 1.274, 8: 1.262}
GAIN_LIMIT = {5: 1.296, 6: 1.347, 7: 1.324, 8: 1.282}

# In-band NTF power that a rounded loop must stay below (dB, linear model)
INBAND_LIMIT = {5: -138.0, 6: -157.0, 7: -168.0, 8: -183.0}
POLE_LIMIT = 0.99

# Integrator gains c_k as shifts before scaling, c_1 is always 1
START_SHIFTS = {
    5: [0, -1, -3, -3, -5],
    6: [0, -2, -3, -3, -4, -5],
    7: [0, -2, -3, -3, -4, -5, -5],
    8: [0, -2, -4, -4, -4, -4, -4, -6],
}

# Widest state and sum registers allowed
STATE_BITS_LIMIT = 27
SUM_BITS_LIMIT = {5: 28, 6: 29, 7: 28, 8: 29}

LIMIT_MARGIN = 1.5
LIMIT_STEP = FULL_SCALE // 4
SWEEPS = 2
SEARCH_LENGTH = 4000
FINAL_LENGTH = 40000
RELEASE_CYCLES = 1000


def two_digit_values(low=-26, high=2):
    values = set()
    for a in range(low, high + 1):
        values.add(2.0 ** a)
        for b in range(low, a):
            values.add(2.0 ** a + 2.0 ** b)
            values.add(2.0 ** a - 2.0 ** b)
    return np.array(sorted(values))


TWO_DIGIT = two_digit_values()

# Feedback candidates, two digits at most five binary places apart
SHORT_DIGIT = np.array(sorted({2.0 ** a + sign * 2.0 ** (a - d) for a in range(-16, 3) for d in range(1, 6) for sign in (1, -1)}
                              | {2.0 ** a for a in range(-16, 3)}))


def bracket(value):
    magnitude = abs(value)
    i = np.searchsorted(TWO_DIGIT, magnitude)
    return [math.copysign(TWO_DIGIT[j], value) for j in (i - 1, i) if 0 <= j < len(TWO_DIGIT)]


def digits(value):
    """Split a value of at most two signed powers of two into (sign, exponent) terms."""
    if value == 0:
        return []
    sign = 1 if value > 0 else -1
    magnitude = abs(value)
    for a in sorted(range(-40, 8), key=lambda e: abs(2.0 ** e - magnitude)):
        rest = magnitude - 2.0 ** a
        if rest == 0:
            return [(sign, a)]
        e = math.log2(abs(rest))
        if e == int(e):
            return [(sign, a), (sign if rest > 0 else -sign, int(e))]
    raise ValueError(f"{value} is not two signed powers of two")


# Target NTF

def legendre_frequencies(order):
    nodes = np.polynomial.legendre.leggauss(order)[0]
    return np.sort(nodes[nodes > 1e-12]) * 2 * np.pi * BAND / RATE


def flat_poles(order, cutoff):
    # Butterworth poles through the bilinear transform
    a = math.tan(cutoff / 2)
    k = np.arange(order)
    s = a * np.exp(1j * np.pi * (2 * k + order + 1) / (2 * order))
    return (1 + s) / (1 - s)


def target_poles(order, gain):
    zeros = [1.0] if order % 2 else []
    for w in legendre_frequencies(order):
        zeros += [np.exp(1j * w), np.exp(-1j * w)]
    zeros = np.array(zeros)
    z = np.exp(1j * np.linspace(0, np.pi, 4001))
    numerator = np.prod(z[:, None] - zeros[None, :], axis=1)
    low, high = 1e-4, 2.0
    for _ in range(60):
        middle = math.sqrt(low * high)
        peak = np.abs(numerator / np.prod(z[:, None] - flat_poles(order, middle)[None, :], axis=1)).max()
        if peak > gain:
            high = middle
        else:
            low = middle
    return flat_poles(order, low)


# Loop structure

def resonators(order):
    first = 1 if order % 2 else 0
    return [(j, j + 1) for j in range(first, order, 2)]


def resonator_gains(order, shifts):
    gains = []
    for (j, j1), w in zip(resonators(order), legendre_frequencies(order)):
        # Delaying resonator has its zeros at 1 +- j*sqrt(g*c)
        ideal = w * w / 2.0 ** shifts[j1]
        gains.append(TWO_DIGIT[np.argmin(np.abs(TWO_DIGIT - ideal))])
    return gains


def state_matrix(order, shifts, gains):
    a = np.eye(order)
    for k in range(1, order):
        a[k, k - 1] = 2.0 ** shifts[k]
    for (j, j1), g in zip(resonators(order), gains):
        a[j, j1] = -g
    return a


def solve_sum(a, feedback, denominator):
    """Ks and p so that the closed loop has the given denominator (degree L+1, monic)."""
    order = len(a)
    characteristic = np.poly(a)
    adjugate = [np.eye(order)]
    for j in range(1, order):
        adjugate.append(a @ adjugate[-1] + characteristic[j] * np.eye(order))

    system = np.zeros((order + 1, order + 1))
    system[:, 0] = characteristic
    for j in range(order):
        system[1 + j, 1:] = adjugate[j] @ feedback
    rhs = denominator[1:] - np.r_[characteristic[1:], 0.0]
    solution = np.linalg.solve(system, rhs)
    return solution[0], solution[1:]


def loop_matrices(a, feedback, weights):
    # Closed loop on (x, s) for every row of weights = (Ks, p_1..p_L)
    order = len(a)
    count = len(weights)
    m = np.zeros((count, order + 1, order + 1))
    m[:, :order, :order] = a
    m[:, :order, order] = -feedback
    m[:, order, :order] = weights[:, 1:]
    m[:, order, order] = -weights[:, 0]
    return m


def response_basis(a, feedback, w):
    # NTF = 1 / (1 + basis . (Ks, p))
    order = len(a)
    z = np.exp(1j * w)
    right = np.broadcast_to(feedback.astype(complex), (len(z), order))[..., None]
    r = np.linalg.solve(z[:, None, None] * np.eye(order) - a, right)[..., 0]
    return (np.hstack([np.ones((len(z), 1)), r]) / z[:, None]).T


WIDE = np.linspace(1e-4, np.pi, 700)
INBAND = np.linspace(1e-6, 2 * np.pi * BAND / RATE, 300)


def realize(order, a, feedback, denominator):
    """Round Ks and p to two digits, keeping the rounding with the best NTF."""
    ks, p = solve_sum(a, feedback, denominator)
    choices = np.array(list(itertools.product(*([bracket(ks)] + [bracket(v) for v in p]))))

    gain = np.abs(1 / (1 + choices @ response_basis(a, feedback, WIDE))).max(1)
    inband = 10 * np.log10(np.mean(np.abs(1 / (1 + choices @ response_basis(a, feedback, INBAND))) ** 2, 1))
    radius = np.abs(np.linalg.eigvals(loop_matrices(a, feedback, choices))).max(1)

    miss = (np.maximum(gain - GAIN_LIMIT[order], 0) + np.maximum(inband - INBAND_LIMIT[order], 0) / 100
            + np.maximum(radius - POLE_LIMIT, 0))
    best = np.lexsort((inband, miss))[0]
    return dict(a=a, feedback=feedback, ks=choices[best][0], p=choices[best][1:], gain=gain[best],
                inband=inband[best], radius=radius[best], miss=miss[best])


# Float loop, many candidates at once

def simulate(loops, u, limits=None):
    count = len(loops)
    order = len(loops[0]["a"])
    a = np.stack([loop["a"] for loop in loops])
    feedback = np.stack([loop["feedback"] for loop in loops])
    p = np.stack([loop["p"] for loop in loops])
    p0 = np.array([loop["p0"] for loop in loops])
    ks = np.array([loop["ks"] for loop in loops])
    limit = np.full((count, order), np.inf) if limits is None else np.asarray(limits, float)

    x = np.zeros((count, order))
    s = np.zeros(count)
    peak = np.zeros((count, order))
    last_clamp = np.full(count, -1)
    for n, value in enumerate(u):
        d = np.where(s >= 0, 1.0, -1.0)
        flag = np.abs(x) > limit
        s = (x * p).sum(1) + p0 * value - ks * d
        following = np.einsum("nij,nj->ni", a, x) - feedback * d[:, None]
        following[:, 0] += value
        last_clamp[flag.any(1)] = n
        x = np.where(flag, np.sign(x) * np.where(np.isfinite(limit), limit, 0), following)
        peak = np.maximum(peak, np.abs(x))
    return peak, last_clamp


def test_signals(length):
    n = np.arange(length)
    signals = [np.full(length, 0.65), np.full(length, -0.65)]
    signals += [0.5 * np.sin(2 * np.pi * f / RATE * n) for f in (1000.0, 5297.2, 10000.0, 15000.0, 19000.0)]
    return signals


def measure(loops, length=SEARCH_LENGTH):
    peaks = np.zeros((len(loops), len(loops[0]["a"])))
    for u in test_signals(length):
        peak, _ = simulate(loops, u)
        peaks = np.maximum(peaks, np.nan_to_num(peak, nan=np.inf))
    for loop, peak in zip(loops, peaks):
        loop["peak"] = peak
        loop["weight"] = float((np.abs(loop["p"]) * peak).sum()) if peak.max() < 50 else np.inf
    return loops


# Feedback search

def design(order):
    log = lambda text: print(f"order {order}: {text}", flush=True)
    shifts = START_SHIFTS[order]
    gains = resonator_gains(order, shifts)
    a = state_matrix(order, shifts, gains)
    denominator = np.real(np.poly(np.r_[target_poles(order, TARGET_GAIN[order]), 0.0]))

    # Start from b_k = c_k / 8, b_1 = 1 keeps the DC gain at exactly 1
    feedback = np.array([1.0] + [2.0 ** shifts[k] / 8 for k in range(1, order)])
    best = realize(order, a, feedback, denominator)
    best["p0"] = best["ks"]
    best = measure([best])[0]
    log(f"start, sum weight {best['weight']:.2f}, miss {best['miss']:.3f}")

    # Change one b_k at a time, keep the loop with the lowest sum weight
    for sweep in range(SWEEPS):
        for k in range(1, order):
            scale = 2.0 ** shifts[k]
            values = SHORT_DIGIT[(SHORT_DIGIT >= scale / 64) & (SHORT_DIGIT <= scale * 2)]
            trials = []
            for value in np.r_[values, -values]:
                trial_feedback = best["feedback"].copy()
                trial_feedback[k] = value
                trial = realize(order, a, trial_feedback, denominator)
                trial["p0"] = trial["ks"]
                trials.append(trial)
            top = min(measure(trials), key=lambda loop: (loop["miss"], loop["weight"]))
            if (top["miss"], top["weight"]) < (best["miss"], best["weight"]):
                best = top
            log(f"sweep {sweep + 1}, b{k + 1} = {best['feedback'][k]:+.6f}, sum weight {best['weight']:.2f}, "
                f"gain {best['gain']:.3f}, in-band {best['inband']:.1f} dB, poles {best['radius']:.4f}")

    if best["miss"] > 0:
        raise SystemExit(f"order {order}: no rounding meets the NTF limits")

    # Take the peaks for the limits from longer runs
    best = measure([best], FINAL_LENGTH)[0]
    return scale_loop(order, best, shifts, gains, log)


# Scaling, limits and widths

def scale_loop(order, loop, shifts, gains, log):
    # Scale every state but x1 by a power of two so that its peak is 1 to 2 of full scale
    power = [0] + [int(math.floor(math.log2(2.0 / peak))) for peak in loop["peak"][1:]]
    scaled_shifts = [0] + [shifts[k] + power[k] - power[k - 1] for k in range(1, order)]
    scaled_gains = [g * 2.0 ** (power[j] - power[j1]) for (j, j1), g in zip(resonators(order), gains)]
    feedback = loop["feedback"] * 2.0 ** np.array(power)
    p = loop["p"] * 2.0 ** -np.array(power, float)
    peak = loop["peak"] * 2.0 ** np.array(power, float)

    # Place every limit a margin above the peak, on a quarter of full scale
    limits = [int(math.ceil(LIMIT_MARGIN * v * FULL_SCALE / LIMIT_STEP)) * LIMIT_STEP for v in peak]
    result = dict(order=order, shifts=scaled_shifts, gains=scaled_gains, feedback=feedback, p=p, ks=loop["ks"],
                  p0=loop["p0"], limits=limits, gain=loop["gain"], inband=loop["inband"], radius=loop["radius"])
    result["a"] = state_matrix(order, scaled_shifts, scaled_gains)

    # Check that the clamp releases after overload
    for level in (0.8, -0.8, 1.0, -1.0):
        u = np.r_[np.full(20000, level), np.zeros(20000)]
        _, last = simulate([result], u, [np.array(limits) / FULL_SCALE])
        release = max(last[0] - 20000, 0)
        log(f"overload {level:+.1f}, last clamp {release} cycles after the input returns to 0")
        if release > RELEASE_CYCLES:
            raise SystemExit(f"order {order}: clamp does not release after overload")

    # Size the state and sum registers so that no value can wrap
    state_bound, sum_bound = bounds(result)
    result["state_bits"] = int(math.floor(math.log2(max(state_bound)))) + 2
    result["sum_bits"] = int(math.floor(math.log2(sum_bound))) + 2
    log(f"largest state bound 2^{math.log2(max(state_bound)):.2f} ({result['state_bits']} bits), "
        f"sum bound 2^{math.log2(sum_bound):.2f} ({result['sum_bits']} bits)")
    if result["state_bits"] > STATE_BITS_LIMIT or result["sum_bits"] > SUM_BITS_LIMIT[order]:
        raise SystemExit(f"order {order}: bounds exceed the state or sum width")
    return result


def state_terms(result, k):
    terms = [(s, "u" if k == 0 else f"x{k}", e) for s, e in digits(2.0 ** result["shifts"][k])]
    for (j, j1), g in zip(resonators(result["order"]), result["gains"]):
        if j == k:
            terms += [(-s, f"x{j1 + 1}", e) for s, e in digits(g)]
    return terms


def sum_terms(result):
    terms = []
    for k, value in enumerate(result["p"]):
        terms += [(s, f"x{k + 1}", e) for s, e in digits(value)]
    terms += [(s, "u", e) for s, e in digits(result["p0"])]
    return terms


def bounds(result):
    """Largest state and sum magnitudes, every state at its limit plus one step."""
    order = result["order"]
    limits = result["limits"]
    largest = list(limits)
    for _ in range(4 * order):
        previous = list(largest)
        for k in range(order):
            step = abs(result["feedback"][k]) * FULL_SCALE
            for sign, name, exponent in state_terms(result, k):
                source = FULL_SCALE if name == "u" else previous[int(name[1:]) - 1]
                step += source * 2.0 ** exponent + 1
            largest[k] = limits[k] + step
    total = abs(result["ks"]) * FULL_SCALE
    for sign, name, exponent in sum_terms(result):
        source = FULL_SCALE if name == "u" else largest[int(name[1:]) - 1]
        total += source * 2.0 ** exponent + 1
    return largest, total


# Table text

def table_entry(result):
    order = result["order"]
    states = []
    for k in range(order):
        states.append(f"            ({state_terms(result, k)!r}, {int(round(result['feedback'][k] * FULL_SCALE))}),")
    return "\n".join([
        f"    {order}: {{",
        f"        \"limits\": {result['limits']!r},",
        f"        \"state_bits\": {result['state_bits']},",
        f"        \"sum_bits\": {result['sum_bits']},",
        f"        \"sum\": {sum_terms(result)!r},",
        f"        \"sum_feedback\": {int(round(result['ks'] * FULL_SCALE))},",
        "        \"states\": [",
        *states,
        "        ],",
        "    },",
    ])


HEADER = '''# Noise shaper coefficients

# Generated by model/shaper_design.py. To change it, edit the script and run
# it with --write.
# Every term is (sign, operand, shift). It adds sign * (operand >>> -shift) for
# a negative shift and sign * (operand << shift) otherwise. Each state also
# subtracts its feedback constant times the decision (+1 or -1), and the sum
# subtracts "sum_feedback" times the decision.

FULL_SCALE = 1 << 23
DEFAULT_ORDER = 7

SHAPER = {
'''


def main():
    write = "--write" in sys.argv[1:]
    orders = [int(arg) for arg in sys.argv[1:] if arg.isdigit()] or list(ORDERS)

    # Design the orders two at a time
    with Pool(2) as pool:
        results = pool.map(design, orders)

    for result in results:
        order = result["order"]
        print(f"order {order}: gain {result['gain']:.3f}, in-band {result['inband']:.1f} dB, "
              f"poles within {result['radius']:.4f}, {len(sum_terms(result))} sum operands", flush=True)
    text = HEADER + "\n".join(table_entry(result) for result in results) + "\n}\n"

    if write:
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "shaper_table.py")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"wrote {path}", flush=True)
        return

    # Compare against the table in use
    from shaper_table import SHAPER
    namespace = {}
    exec(text, namespace)
    for result in results:
        order = result["order"]
        same = namespace["SHAPER"][order] == SHAPER.get(order)
        print(f"order {order}: {'matches' if same else 'differs from'} model/shaper_table.py", flush=True)
    if not all(namespace["SHAPER"][r["order"]] == SHAPER.get(r["order"]) for r in results):
        print(text)
        sys.exit(1)


if __name__ == "__main__":
    main()
