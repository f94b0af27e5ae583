"""Bit-exact reference model of the Actinolite-CFR datapath.

The model works on sample indices, not on clock cycles. Each band runs
through the skew delay, the half-band interpolator and the magnitude, then
the composite envelope gives the peaks, each accepted peak plays a window in
a slot, and the gain applies the largest window value with the band's split
weight. The monitors and the split controller close the loop block by block,
with the weight timing of the side path.
"""

from dataclasses import dataclass, field

import numpy as np

# Samples
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767

# Half-band interpolator
HBI_COEFFICIENTS = (-28, 244, -867, 2301, -5651, 20385,
                    20385, -5651, 2301, -867, 244, -28)
HBI_SHIFT = 15
HBI_ODD_DELAY = 5

# Magnitude
CORDIC_ITERATIONS = 12
CORDIC_GUARD_BITS = 2
CORDIC_GAIN_INVERSE = 39797
CORDIC_SHIFT = 18
MAGNITUDE_MAX = 46341

# Envelope, excess and window
THRESHOLD_MAX = 0x1FFFF
EXCESS_ONE = 65536
EXCESS_MAX = 65535
HALF_WINDOW_MAX = 255
WINDOW_TABLE_LENGTH = 256
SLOT_COUNT = 4

# Split weights (Q2.14)
SPLIT_LIMIT = 21
WEIGHT_ONE = 16384
WEIGHT_STEP = 256
WEIGHT_SHIFT = 14
CAP = tuple(2**22 // (64 + k) for k in range(SPLIT_LIMIT + 1))

# Gain (Q1.16)
GAIN_ONE = 65536

# Monitor and split controller
BLOCK_LEN_MIN = 15
BLOCK_LEN_MAX = 65535
ENERGY_SHIFT = 8
ACCUMULATOR_BITS = 40
MANTISSA_SHIFT = 24
LIMIT_SHIFT = 20
LIMIT_DEFAULT = 2621
DEAD_BAND_SHIFT = 6

# Side path latency and weight timing
L_SIDE = 29
L_GAIN = 6
L_LOOP = 12

# Skew
SKEW_MAX = 255

# Register offsets
ADDRESS_CTRL = 0x004
ADDRESS_THRESHOLD = 0x00C
ADDRESS_HALF_WINDOW = 0x010
ADDRESS_SKEW0 = 0x014
ADDRESS_SKEW1 = 0x018
ADDRESS_BLOCK_LEN = 0x01C
ADDRESS_LIMIT0 = 0x020
ADDRESS_LIMIT1 = 0x024
ADDRESS_SPLIT = 0x040
ADDRESS_PEAKS_ACCEPTED = 0x044
ADDRESS_PEAKS_DROPPED = 0x048
ADDRESS_WINDOW = 0x400


def saturate(value):
    return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)


def saturate_int(value):
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


def weights(k):
    return WEIGHT_ONE + WEIGHT_STEP * k, WEIGHT_ONE - WEIGHT_STEP * k


def window_table(half_window):
    """Raised-cosine half window for half length h, zero beyond h."""
    table = []
    for index in range(WINDOW_TABLE_LENGTH):
        if index <= half_window:
            value = 0.5 * (1.0 + np.cos(np.pi * index / (half_window + 1)))
            table.append(int(round(65535 * value)))
        else:
            table.append(0)
    return table


def skew_delay(samples, skew):
    """x_s[t] = x_in[t - d], zero before the line has filled."""
    delayed = np.zeros_like(samples)
    if skew < len(samples):
        delayed[skew:] = samples[:len(samples) - skew]
    return delayed


def interpolate(samples):
    """Two-phase half-band interpolator; samples has shape (ticks, 2) for I and Q."""
    ticks = len(samples)
    coefficients = np.array(HBI_COEFFICIENTS, dtype=np.int64)
    output = np.zeros((2 * ticks, 2), dtype=np.int64)
    for component in range(2):
        column = samples[:, component].astype(np.int64)
        total = np.convolve(column, coefficients)[:ticks]
        output[0::2, component] = saturate((total + 2**(HBI_SHIFT - 1)) >> HBI_SHIFT)
        output[2 * HBI_ODD_DELAY + 1::2, component] = column[:ticks - HBI_ODD_DELAY]
    return output


def magnitude(in_phase, quadrature):
    """CORDIC vectoring magnitude with gain correction, unsigned Q1.15."""
    x = np.abs(np.asarray(in_phase, dtype=np.int64)) << CORDIC_GUARD_BITS
    y = np.abs(np.asarray(quadrature, dtype=np.int64)) << CORDIC_GUARD_BITS
    for iteration in range(CORDIC_ITERATIONS):
        x_shifted = x >> iteration
        y_shifted = y >> iteration
        up = y >= 0
        x, y = (np.where(up, x + y_shifted, x - y_shifted),
                np.where(up, y - x_shifted, y + x_shifted))
    return (x * CORDIC_GAIN_INVERSE + 2**(CORDIC_SHIFT - 1)) >> CORDIC_SHIFT


def find_peaks(envelope, threshold, enable=True):
    """Indices j with A[j] > T, A[j] > A[j - 1] and A[j] >= A[j + 1]."""
    if not enable:
        return np.zeros(0, dtype=np.int64)
    previous = np.concatenate(([0], envelope[:-1]))
    following = np.concatenate((envelope[1:], [0]))
    is_peak = (envelope > threshold) & (envelope > previous) & (envelope >= following)
    return np.flatnonzero(is_peak)


def quotient(envelope, magnitude0, magnitude1, threshold, k):
    """Excess before the cap: N / Dv in Q0.16, or one when N >= Dv."""
    weight0, weight1 = weights(k)
    numerator = envelope - threshold
    divisor = (weight0 * magnitude0 + weight1 * magnitude1) >> WEIGHT_SHIFT
    if numerator >= divisor:
        return EXCESS_ONE
    return (numerator * EXCESS_ONE) // divisor


def excess(envelope, magnitude0, magnitude1, threshold, k):
    return min(quotient(envelope, magnitude0, magnitude1, threshold, k), CAP[abs(k)], EXCESS_MAX)


def window_value(excess_value, table_word):
    return (excess_value * table_word + 2**15) >> 16


def gain_factor(weight, reduction):
    product = min((weight * reduction + 2**(WEIGHT_SHIFT - 1)) >> WEIGHT_SHIFT, GAIN_ONE)
    return GAIN_ONE - product


def apply_gain(sample, gain):
    return saturate_int((sample * gain + 2**15) >> 16)


def energy(samples):
    """Per-sample energy (I^2 + Q^2) >> 8 for an array of shape (count, 2)."""
    samples = samples.astype(np.int64)
    return (samples[:, 0]**2 + samples[:, 1]**2) >> ENERGY_SHIFT


def normalise(error, signal):
    shift = ACCUMULATOR_BITS - signal.bit_length()
    return (error << shift) >> MANTISSA_SHIFT, (signal << shift) >> MANTISSA_SHIFT


def split_step(k, error, signal, limit):
    """New k after a block, given (E0, E1), (S0, S1) and (L0, L1).

    The caller checks the enable, that both signal energies are nonzero and
    that the last step has reached the gain.
    """
    error0, signal0 = normalise(error[0], signal[0])
    error1, signal1 = normalise(error[1], signal[1])
    headroom0 = limit[0] * signal0 - (error0 << LIMIT_SHIFT)
    headroom1 = limit[1] * signal1 - (error1 << LIMIT_SHIFT)
    cross0 = headroom0 * signal1
    cross1 = headroom1 * signal0

    # Hold within a 64th of the headroom, where truncation in the monitors
    # decides the sign and would walk k away from a balanced split.
    if abs(cross0 - cross1) << DEAD_BAND_SHIFT <= abs(cross0) + abs(cross1):
        return k
    if cross0 > cross1 and k < SPLIT_LIMIT:
        return k + 1
    if cross0 < cross1 and k > -SPLIT_LIMIT:
        return k - 1
    return k


@dataclass
class Settings:
    threshold: int = THRESHOLD_MAX
    half_window: int = 0
    window: list = field(default_factory=lambda: window_table(0))
    skew: tuple = (0, 0)
    block_len: int = 4095
    limit: tuple = (LIMIT_DEFAULT, LIMIT_DEFAULT)
    enable: bool = True
    slot_count: int = SLOT_COUNT
    # Blocks whose block end sees CTRL.SPLIT_HOLD set, counted from block 0
    held_blocks: frozenset = frozenset()

    @property
    def block_size(self):
        return max(self.block_len, BLOCK_LEN_MIN) + 1


@dataclass
class Peak:
    index: int
    excess: int
    quotient: int
    k: int
    slot: int


@dataclass
class Block:
    end: int
    error: tuple
    signal: tuple
    k: int
    held: bool = False
    proposed: int = 0


@dataclass
class Result:
    settings: Settings
    output_count: int
    interpolated: list
    magnitude: list
    envelope: np.ndarray
    output: list
    gain: list
    reduction: np.ndarray
    gain_k: np.ndarray
    peaks: list
    dropped: list
    blocks: list

    @property
    def final_k(self):
        return self.blocks[-1].k if self.blocks else 0


def run(settings, inputs, valid, output_count):
    """Run both bands for output samples y[0] .. y[output_count - 1].

    inputs[b] holds (I, Q) of each input tick and valid[b] marks the ticks
    that carry a sample; other ticks write zero. Samples after the last
    input tick are zero.
    """
    half_window = settings.half_window
    length = output_count + half_window + 2
    ticks = (length + 1) // 2

    interpolated = []
    magnitudes = []
    for band in range(2):
        written = np.zeros((ticks, 2), dtype=np.int64)
        count = min(ticks, len(inputs[band]))
        written[:count] = np.where(np.asarray(valid[band][:count])[:, None],
                                   np.asarray(inputs[band][:count], dtype=np.int64), 0)
        band_samples = interpolate(skew_delay(written, settings.skew[band]))
        interpolated.append(band_samples)
        magnitudes.append(magnitude(band_samples[:, 0], band_samples[:, 1]))
    envelope = magnitudes[0] + magnitudes[1]
    candidates = find_peaks(envelope, settings.threshold, settings.enable)

    block_size = settings.block_size
    output = [np.zeros((output_count, 2), dtype=np.int64) for band in range(2)]
    gain = [np.zeros(output_count, dtype=np.int64) for band in range(2)]
    reduction = np.zeros(output_count, dtype=np.int64)
    gain_k = np.zeros(output_count, dtype=np.int64)
    slot_peak = [None] * settings.slot_count
    playing = []
    peaks = []
    dropped = []
    blocks = []
    k = 0
    landing = 0
    pending = []
    next_candidate = 0

    for sample in range(output_count):
        # weights in force at the gain
        while pending and pending[0][0] <= sample:
            gain_k[sample:] = pending.pop(0)[1]

        # peaks whose first tap reaches this sample
        while next_candidate < len(candidates) and candidates[next_candidate] <= sample + half_window:
            index = int(candidates[next_candidate])
            next_candidate += 1
            weight_sample = index - half_window - L_SIDE + 1
            divisor_k = int(gain_k[weight_sample]) if weight_sample >= 0 else 0
            free = [slot for slot in range(settings.slot_count)
                    if slot_peak[slot] is None or index > slot_peak[slot] + 2 * half_window]
            if not free:
                dropped.append(index)
                continue
            arguments = (int(envelope[index]), int(magnitudes[0][index]),
                         int(magnitudes[1][index]), settings.threshold, divisor_k)
            peak = Peak(index, excess(*arguments), quotient(*arguments), divisor_k, free[0])
            slot_peak[free[0]] = index
            peaks.append(peak)
            playing.append(peak)

        # combine
        playing = [peak for peak in playing if peak.index + half_window >= sample]
        value = 0
        for peak in playing:
            distance = abs(sample - peak.index)
            if distance <= half_window:
                value = max(value, window_value(peak.excess, settings.window[distance]))
        reduction[sample] = value

        # gain
        for band in range(2):
            factor = gain_factor(weights(int(gain_k[sample]))[band], value)
            gain[band][sample] = factor
            for component in range(2):
                output[band][sample, component] = apply_gain(
                    int(interpolated[band][sample, component]), factor)

        # monitors and split
        if (sample + 1) % block_size == 0:
            first = sample + 1 - block_size
            error = []
            signal = []
            for band in range(2):
                reference = interpolated[band][first:sample + 1]
                difference = reference - output[band][first:sample + 1]
                error.append(int(energy(difference).sum()) & (2**ACCUMULATOR_BITS - 1))
                signal.append(int(energy(reference).sum()) & (2**ACCUMULATOR_BITS - 1))
            # A block with samples gained before the last step landed would
            # count that step's evidence again, and makes no step.
            proposed = k
            if settings.enable and signal[0] and signal[1] and first >= landing:
                proposed = split_step(k, error, signal, settings.limit)

            # A held block makes no step. It changes no k, so the landing
            # sample stays where the last step put it.
            held = len(blocks) in settings.held_blocks
            if proposed != k and not held:
                landing = sample + L_LOOP + L_GAIN
                k = proposed
            blocks.append(Block(sample, tuple(error), tuple(signal), k, held, proposed))
            pending.append((sample + L_LOOP + L_GAIN, k))

    return Result(settings, output_count, interpolated, magnitudes, envelope, output,
                  gain, reduction, gain_k, peaks, dropped, blocks)


@dataclass
class PeakOutcome:
    index: int
    excess: int
    composite: int
    capped: bool
    weights_held: bool
    own_window: bool


def composite_at_peaks(result):
    """Output composite envelope M(y0) + M(y1) at each accepted peak.

    The flags tell whether the cap bound, whether the gain used the same
    weights as the divisor, and whether the peak's own centre tap set r.
    """
    outcomes = []
    settings = result.settings
    for peak in result.peaks:
        if not 0 <= peak.index < result.output_count:
            continue
        composite = 0
        for band in range(2):
            sample = result.output[band][peak.index]
            composite += int(magnitude(sample[0:1], sample[1:2])[0])
        own = window_value(peak.excess, settings.window[0])
        outcomes.append(PeakOutcome(
            index=peak.index,
            excess=peak.excess,
            composite=composite,
            capped=peak.quotient > CAP[abs(peak.k)],
            weights_held=int(result.gain_k[peak.index]) == peak.k,
            own_window=int(result.reduction[peak.index]) == own))
    return outcomes
