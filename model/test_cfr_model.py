"""Properties of the reference model and the committed test vectors."""

import dataclasses
import filecmp
import functools
import os
import pathlib
import subprocess
import sys

import numpy as np
import pytest

import cfr_model as model
import gen_cases

# Half-band coefficients C[0..5] and odd-phase delay as the specification gives them
SPECIFIED_COEFFICIENTS = (-28, 244, -867, 2301, -5651, 20385)
SPECIFIED_ODD_DELAY = 5

# Largest CORDIC error the composite tolerance allows for, in LSB
CORDIC_ERROR_LSB = 2

# Quantisation of the split decision: E'/S' is within 2^-14 of E/S per band
HEADROOM_RESOLUTION = 2.0**-13


@functools.lru_cache(maxsize=None)
def built(name):
    return getattr(gen_cases, name)()


def directed_case_at_zero():
    case = gen_cases.directed_peaks("k_zero", (2621, 2621), gen_cases.DIRECTED_LEVELS, threshold=19661,
                                    half_window=16, spacing=100, seed=81, run_up=240,
                                    block_len=model.BLOCK_LEN_MAX)
    gen_cases.simulate(case)
    return case


def floating_headroom(error, signal, limit):
    return [limit[band] * 2.0**-model.LIMIT_SHIFT - error[band] / signal[band] for band in range(2)]


def floating_step(error, signal, limit):
    """Step the split should take in floating point, or None too close to call.

    The split holds while the headroom difference is within a 64th of the
    summed headroom magnitudes.
    """
    headroom = floating_headroom(error, signal, limit)
    difference = headroom[0] - headroom[1]
    margin = abs(difference) - (abs(headroom[0]) + abs(headroom[1])) * 2.0**-model.DEAD_BAND_SHIFT
    if margin > HEADROOM_RESOLUTION:
        return int(np.sign(difference))
    if margin < -HEADROOM_RESOLUTION:
        return 0
    return None


def weak_band_case(seed, half_window, blocks=100):
    block_size = 16
    ticks = blocks * block_size // 2 + 60
    strong = gen_cases.carrier(seed, ticks, gen_cases.WORKLOAD_DBFS, "16qam")
    weak = np.round(strong * 10 ** (gen_cases.WEAK_BAND_DB / 20)).astype(np.int64)
    settings = gen_cases.settings_for(half_window, threshold=17000, block_len=block_size - 1)
    return model.run(settings, [strong, weak], [gen_cases.always_valid(ticks)] * 2, blocks * block_size)


# Half-band interpolator

@pytest.mark.parametrize("level", [model.SAMPLE_MIN, -12345, -1, 0, 1, 20000, model.SAMPLE_MAX])
def test_hbi_dc_gain_is_one(level):
    samples = np.full((40, 2), level, dtype=np.int64)
    samples[:, 1] = -level if level > model.SAMPLE_MIN else model.SAMPLE_MAX
    output = model.interpolate(samples)
    settled = output[2 * 2 * len(SPECIFIED_COEFFICIENTS):]
    assert (settled[:, 0] == samples[0, 0]).all()
    assert (settled[:, 1] == samples[0, 1]).all()


def test_hbi_impulse_response_is_the_coefficients():
    start = 3
    samples = np.zeros((30, 2), dtype=np.int64)
    samples[start] = (model.SAMPLE_MIN, model.SAMPLE_MIN)
    output = model.interpolate(samples)
    coefficients = SPECIFIED_COEFFICIENTS + SPECIFIED_COEFFICIENTS[::-1]
    even = -output[0::2, 0]
    expected = np.zeros(30, dtype=np.int64)
    expected[start:start + len(coefficients)] = coefficients
    assert (even == expected).all()
    odd = output[1::2, 1]
    expected_odd = np.zeros(30, dtype=np.int64)
    expected_odd[start + SPECIFIED_ODD_DELAY] = model.SAMPLE_MIN
    assert (odd == expected_odd).all()
    assert sum(coefficients) == 32768


# Magnitude

def test_cordic_error_bound():
    grid = np.arange(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, 97)
    in_phase, quadrature = np.meshgrid(grid, grid)
    in_phase = np.concatenate((in_phase.ravel(), [model.SAMPLE_MIN, model.SAMPLE_MAX, 0, 1]))
    quadrature = np.concatenate((quadrature.ravel(), [model.SAMPLE_MIN, model.SAMPLE_MAX, 1, 0]))
    magnitude = model.magnitude(in_phase, quadrature)
    error = np.abs(magnitude - np.hypot(in_phase, quadrature))
    assert error.max() < 0.001 * 32768
    assert error.max() <= CORDIC_ERROR_LSB
    assert magnitude.max() == model.MAGNITUDE_MAX


# Gain

def test_gain_is_one_without_reduction():
    workload = built("workload")
    for enable, threshold in ((False, 20000), (True, model.THRESHOLD_MAX)):
        settings = gen_cases.settings_for(96, threshold=threshold, skew=(7, 2), block_len=1023,
                                          enable=enable)
        result = model.run(settings, workload.inputs, workload.valid, 3000)
        assert not result.peaks and not result.dropped
        assert (result.reduction == 0).all()
        for band in range(2):
            assert (result.gain[band] == model.GAIN_ONE).all()
            assert (result.output[band] == result.interpolated[band][:3000]).all()
        if not enable:
            assert all(block.k == 0 for block in result.blocks)


# Excess and output composite

@pytest.mark.parametrize("name, split", [("k_zero", 0),
                                         ("r1_split_b0", model.SPLIT_LIMIT),
                                         ("r1_split_b1", -model.SPLIT_LIMIT)])
def test_composite_at_peaks_is_threshold(name, split):
    case = directed_case_at_zero() if name == "k_zero" else built(name)
    result = case.result
    assert [peak.index for peak in result.peaks] == case.directed
    assert all(peak.k == split for peak in result.peaks)
    outcomes = model.composite_at_peaks(result)
    assert len(outcomes) == len(gen_cases.DIRECTED_LEVELS)
    for outcome in outcomes:
        assert outcome.weights_held and outcome.own_window and not outcome.capped
        assert abs(outcome.composite - case.settings.threshold) <= gen_cases.COMPOSITE_TOLERANCE


def test_end_stop_peak_is_threshold():
    case = built("case_end_stop")
    (peak,) = case.result.peaks
    assert peak.k == model.SPLIT_LIMIT and peak.quotient < model.CAP[model.SPLIT_LIMIT]
    (outcome,) = model.composite_at_peaks(case.result)
    assert abs(outcome.composite - case.settings.threshold) <= gen_cases.COMPOSITE_TOLERANCE


def test_workload_composite_not_above_threshold_with_held_weights():
    case = built("workload")
    checked = 0
    for outcome in model.composite_at_peaks(case.result):
        if outcome.weights_held and not outcome.capped:
            assert outcome.composite <= case.settings.threshold + gen_cases.COMPOSITE_TOLERANCE
            checked += 1
    assert checked > 100


def test_two_peaks_output_at_threshold():
    case = built("r3_two_peaks")
    outcomes = model.composite_at_peaks(case.result)
    threshold = case.settings.threshold
    assert len(outcomes) == 4
    for first, second in zip(outcomes[0::2], outcomes[1::2]):
        assert second.index == first.index + 8
        assert first.own_window
        assert abs(first.composite - threshold) <= gen_cases.COMPOSITE_TOLERANCE
        assert second.composite < threshold


def test_cap_binds_only_above_twice_threshold():
    generator = np.random.RandomState(5)
    bound_above = 0
    for trial in range(4000):
        threshold = int(generator.randint(1000, 46000))
        share = generator.uniform(0, 1)
        envelope = int(threshold * generator.uniform(1.0, 3.0)) + 1
        magnitude0 = min(int(envelope * share), model.MAGNITUDE_MAX)
        magnitude1 = envelope - magnitude0
        for k in (-model.SPLIT_LIMIT, -7, 0, 7, model.SPLIT_LIMIT):
            quotient = model.quotient(envelope, magnitude0, magnitude1, threshold, k)
            if envelope <= 2 * threshold:
                assert quotient <= model.CAP[abs(k)]
            elif quotient > model.CAP[abs(k)]:
                bound_above += 1
                assert model.excess(envelope, magnitude0, magnitude1, threshold, k) == model.CAP[abs(k)]
    assert bound_above > 0

    # the clamp matters: weights of 1.5 and 0.5 would let the cap bind at 1.6 T
    unclamped = 32
    quotient = model.quotient(32000, 0, 32000, 20000, unclamped)
    assert quotient > 2**22 // (64 + unclamped)

    # k never leaves its range
    headroom = ((0, 0), (1 << 30, 1 << 30), (65535, 0))
    assert model.split_step(model.SPLIT_LIMIT, *headroom) == model.SPLIT_LIMIT
    assert model.split_step(-model.SPLIT_LIMIT, (0, 0), (1 << 30, 1 << 30), (0, 65535)) == -model.SPLIT_LIMIT


def test_large_excess_at_split_zero():
    # At k = 0 the divisor is the envelope itself, so e = floor((A - T) / A) in
    # Q0.16, and only CAP[0] may bound it.
    case = built("case_high_excess")
    result = case.result
    threshold = case.settings.threshold
    above = 0
    for peak in result.peaks:
        envelope = int(result.envelope[peak.index])
        assert peak.k == 0
        assert peak.excess == (envelope - threshold) * model.EXCESS_ONE // envelope
        above += peak.excess > model.CAP[16]
    assert above >= 3
    for outcome in model.composite_at_peaks(result):
        assert abs(outcome.composite - threshold) <= gen_cases.COMPOSITE_TOLERANCE



@pytest.mark.parametrize("name,direction", [("case_cap_arms_b0", 1), ("case_cap_arms_b1", -1)])
def test_cap_arms_case_shows_every_table_entry(name, direction):
    case = built(name)
    peaks = case.result.peaks
    assert sorted({direction * peak.k for peak in peaks}) == list(gen_cases.CAP_ARMS)
    # from |k| = 1 on the cap sets every excess; at k = 0 the first peak's quotient lies above CAP[1]
    assert all(peak.quotient > model.CAP[abs(peak.k)] and peak.excess == model.CAP[abs(peak.k)]
               for peak in peaks if peak.k)
    assert peaks[0].k == 0 and peaks[0].quotient > model.CAP[1]

    # the count is zero for the table itself, and not zero for each entry set to its neighbour's value
    assert gen_cases.samples_changed_by_cap(case, model.CAP) == 0
    for arm in gen_cases.CAP_ARMS:
        assert gen_cases.samples_changed_by_cap(case, gen_cases.neighbour_cap(arm)) > 0, f"CAP[{arm}]"

    # the entry of 13 labelled 14: 13 takes the default entry (that of 21), 14 takes the entry of 13
    mislabelled = gen_cases.cap_with({13: model.CAP[model.SPLIT_LIMIT], 14: model.CAP[13]})
    assert gen_cases.samples_changed_by_cap(case, mislabelled) > 0


# Slots

def test_four_slot_clusters():
    case = built("case_four_slots")
    result = case.result
    half_window = case.settings.half_window
    values = gen_cases.slot_values(result)
    assert (values.max(axis=0) == result.reduction).all()

    # every cluster plays all four slots at once
    for first in range(0, len(result.peaks), model.SLOT_COUNT):
        cluster = result.peaks[first:first + model.SLOT_COUNT]
        assert [peak.slot for peak in cluster] == list(range(model.SLOT_COUNT))
        assert cluster[-1].index - cluster[0].index <= 2 * half_window

    # r passes between slots 2 and 3 in steps of a few LSB
    assert gen_cases.slot_near_ties(values).sum() >= 16

    # slot 3 plays windows of different excess, and one first tap sets r alone
    third = [peak for peak in result.peaks if peak.slot == 3]
    assert all(later.excess != earlier.excess for earlier, later in zip(third, third[1:]))
    margins = [values[3, peak.index - half_window] - values[:3, peak.index - half_window].max()
               for peak in third]
    assert max(margins) > 1000


def test_slot_allocation():
    case = built("workload")
    result = case.result
    reach = 2 * case.settings.half_window
    holder = [None] * case.settings.slot_count
    events = sorted([(peak.index, peak) for peak in result.peaks] +
                    [(index, None) for index in result.dropped], key=lambda event: event[0])
    for index, peak in events:
        busy = [held is not None and index <= held + reach for held in holder]
        if peak is None:
            assert all(busy)
            continue
        assert not busy[peak.slot] and all(busy[:peak.slot])
        holder[peak.slot] = index
    assert result.dropped and max(peak.slot for peak in result.peaks) == case.settings.slot_count - 1


# Split controller

def test_split_direction_matches_floating_headroom():
    generator = np.random.RandomState(9)
    stepped = 0
    held = 0
    for trial in range(20000):
        signal = [int(generator.randint(1, 2**20)) << int(generator.randint(0, 20)) for band in range(2)]
        ratio = 10 ** generator.uniform(-5, -0.5, 2)
        error = [min(int(signal[band] * ratio[band]), signal[band]) for band in range(2)]
        limit = [int(generator.randint(0, 65536)) for band in range(2)]
        step = model.split_step(0, error, signal, limit)
        expected = floating_step(error, signal, limit)
        if expected is not None:
            assert step == expected
            stepped += expected != 0
            held += expected == 0
    assert stepped > 15000 and held > 200


def test_split_holds_on_near_tie():
    # Equal limits and E/S of 320 and 360 in units of 2^-20: band 0 has more
    # headroom by one step of the mantissas, well within a 64th of the sum.
    signal = (1 << 36, 1 << 30)
    limit = (model.LIMIT_DEFAULT, model.LIMIT_DEFAULT)
    for k in (-1, 0, 1):
        near = ((signal[0] >> 20) * 320, (signal[1] >> 20) * 360)
        assert model.split_step(k, near, signal, limit) == k
        clear = ((signal[0] >> 20) * 320, (signal[1] >> 20) * 640)
        assert model.split_step(k, clear, signal, limit) == k + 1


def test_split_direction_in_weak_band_case():
    case = built("r2_weak_band")
    previous = 0
    checked = 0
    for block in case.result.blocks:
        if block.k != previous:
            assert block.signal[0] and block.signal[1]
            headroom = floating_headroom(block.error, block.signal, case.settings.limit)
            difference = headroom[0] - headroom[1]
            if abs(difference) > HEADROOM_RESOLUTION:
                assert block.k - previous == np.sign(difference)
                checked += 1
        previous = block.k
    assert checked >= 2


@pytest.mark.parametrize("name", ["r2_weak_band", "workload", "r1_split_b0", "case_cap_step"])
def test_no_step_before_weights_land(name):
    case = built(name)
    block_size = case.settings.block_size
    landing = 0
    previous = 0
    held = 0
    allowed = 0
    for block in case.result.blocks:
        first = block.end + 1 - block_size
        if first < landing:
            assert block.k == previous, f"block ending at {block.end} steps before the last step landed"
            if model.split_step(previous, block.error, block.signal, case.settings.limit) != previous:
                held += 1
        elif block.signal[0] and block.signal[1]:
            assert block.k == model.split_step(previous, block.error, block.signal, case.settings.limit)
            allowed += 1
        if block.k != previous:
            landing = block.end + model.L_LOOP + model.L_GAIN
        previous = block.k
    assert allowed > 0
    if name != "workload":
        assert held > 0


def test_weak_band_case_has_equal_relative_error():
    case = built("r2_weak_band")
    scale = 10 ** (gen_cases.WEAK_BAND_DB / 20)
    assert (case.inputs[1] == np.round(case.inputs[0] * scale)).all()
    assert case.settings.limit[0] == case.settings.limit[1]
    blocks = case.result.blocks[:100]
    assert len(blocks) == 100
    assert sum(1 for block in blocks if block.error[0] and block.error[1]) >= 50


def test_weak_band_within_one_step():
    blocks = built("r2_weak_band").result.blocks[:100]
    assert all(abs(block.k) <= 1 for block in blocks)


@pytest.mark.parametrize("seed", [42, 43, 44, 45])
def test_weak_band_within_one_step_with_long_window(seed):
    blocks = weak_band_case(seed, 64).blocks
    assert len(blocks) == 100
    assert all(abs(block.k) <= 1 for block in blocks)
    assert any(block.k for block in blocks)


def test_no_negative_gain_across_step_while_capped():
    case = built("case_cap_step")
    result = case.result
    half_window = case.settings.half_window
    (peak,) = result.peaks
    assert peak.quotient > model.CAP[abs(peak.k)]
    span = slice(peak.index - half_window, peak.index + half_window + 1)
    assert len(set(result.gain_k[span].tolist())) > 1
    saturated = 0
    for sample in range(span.start, span.stop):
        weight = model.weights(int(result.gain_k[sample]))[0]
        if (weight * int(result.reduction[sample]) + 2**13) >> model.WEIGHT_SHIFT > model.GAIN_ONE:
            saturated += 1
    assert saturated > 0
    for band in range(2):
        assert ((result.gain[band] >= 0) & (result.gain[band] <= model.GAIN_ONE)).all()
        reference = result.interpolated[band][:result.output_count]
        output = result.output[band]
        assert (np.abs(output) <= np.abs(reference)).all()
        assert (output * reference >= 0).all()


@pytest.mark.parametrize("band", [0, 1])
def test_gain_saturates_after_steps_under_capped_window(band):
    case = built(f"case_weight_cap_b{band}")
    result = case.result
    direction = 1 - 2 * band
    (peak,) = result.peaks
    assert peak.k == 17 * direction and peak.excess == model.CAP[17]
    saturated = gen_cases.saturated_samples(result, band)
    assert len(saturated) >= 40
    assert (direction * result.gain_k[saturated] > 17).all()
    assert (result.gain[band][saturated] == 0).all()
    assert not len(gen_cases.saturated_samples(result, 1 - band))
    for sample in saturated:
        weight = model.weights(int(result.gain_k[sample]))[band]
        assert weight * int(result.reduction[sample]) > 2**30


# Weight timing

@pytest.mark.parametrize("name", ["r2_weak_band", "r1_split_b0"])
def test_gain_weight_timing(name):
    result = built(name).result
    previous = 0
    changes = 0
    for block in result.blocks:
        if block.k != previous and block.end + 18 < result.output_count:
            assert result.gain_k[block.end + 17] == previous
            assert result.gain_k[block.end + 18] == block.k
            changes += 1
        previous = block.k
    assert changes >= 2


@pytest.mark.parametrize("half_window, offset", [(16, 0), (15, -1)])
def test_divisor_weight_timing(half_window, offset):
    # k climbs one step every third block, and the peak's divisor sample
    # j - h - 28 falls on the first sample with the new weights or on the one before.
    ticks = 200
    block = 6
    settings = gen_cases.settings_for(half_window, threshold=9830, block_len=15, limit=(6711, 1258))
    inputs = [gen_cases.carrier(seed, ticks, gen_cases.BACKGROUND_DBFS, "qpsk") for seed in (91, 92)]
    change = 16 * block + 15 + 18
    index = change + offset + half_window + 28
    tick = (index - 1) // 2 - 5
    inputs[0][tick] = gen_cases.polar(0.5, 0.7)
    result = model.run(settings, inputs, [gen_cases.always_valid(ticks)] * 2, 2 * ticks)
    (peak,) = result.peaks
    assert peak.index == index
    before, after = result.blocks[block - 1].k, result.blocks[block].k
    assert before != after
    assert peak.k == (after if offset == 0 else before)


# Split hold

def hold_stream_run(held_blocks):
    """The split_hold stream without its writes, and with the given blocks held."""
    plan = gen_cases.HoldPlan("hold_test", 211, 2400, [], initial=1)
    settings = dataclasses.replace(plan.case.settings, held_blocks=frozenset(held_blocks))
    return model.run(settings, plan.case.inputs, plan.case.valid, 2 * 2400)


def test_held_block_makes_no_step():
    free = hold_stream_run(())
    steps = [number for number in range(len(free.blocks)) if gen_cases.would_step(free.blocks, number)]
    assert len(steps) >= 4
    held = hold_stream_run(range(steps[1], steps[1] + 3))
    for number in range(steps[1], steps[1] + 3):
        assert held.blocks[number].held and held.blocks[number].k == held.blocks[steps[1] - 1].k
        assert gen_cases.would_step(held.blocks, number)

    # everything before the first held block end is as without the hold
    last = free.blocks[steps[1]].end
    for band in range(2):
        assert (held.output[band][:last + 18] == free.output[band][:last + 18]).all()
    assert [block.k for block in held.blocks[:steps[1]]] == [block.k for block in free.blocks[:steps[1]]]


def test_monitors_run_on_while_held():
    result = hold_stream_run(range(100))
    block_size = result.settings.block_size
    assert all(block.k == 0 and block.held for block in result.blocks)
    assert (result.gain_k == 0).all()
    assert sum(gen_cases.would_step(result.blocks, number) for number in range(len(result.blocks))) >= 10
    for block in result.blocks:
        first = block.end + 1 - block_size
        for band in range(2):
            reference = result.interpolated[band][first:block.end + 1]
            difference = reference - result.output[band][first:block.end + 1]
            assert block.error[band] == int(model.energy(difference).sum())
            assert block.signal[band] == int(model.energy(reference).sum())
    assert len({block.error for block in result.blocks}) > len(result.blocks) // 2


def test_held_block_does_not_restart_settling():
    free = hold_stream_run(())
    step = next(number for number in range(1, len(free.blocks)) if gen_cases.would_step(free.blocks, number))

    # the block after a step makes no step, held or not; the next one steps at once
    assert not gen_cases.would_step(free.blocks, step + 1)
    held = hold_stream_run([step + 1])
    assert held.blocks[step + 2].k == held.blocks[step + 1].k + 1

    # released after held blocks that would have stepped, the first free block steps
    held = hold_stream_run([step + 2, step + 3])
    assert held.blocks[step + 3].k == held.blocks[step + 1].k
    assert held.blocks[step + 4].k == held.blocks[step + 3].k + 1
    assert not gen_cases.would_step(held.blocks, step + 5)


def test_write_decides_block_on_its_side_of_the_boundary():
    events = [gen_cases.HoldEvent(4, 3, "first"), gen_cases.HoldEvent(6, 1, "after"),
              gen_cases.HoldEvent(9, 2, "loop"), gen_cases.HoldEvent(11, 0, "mid"),
              gen_cases.HoldEvent(12, gen_cases.CORE_RESET, "mid")]
    schedule = gen_cases.ctrl_schedule(1, events, 14)
    assert schedule == [1, 1, 1, 1, 3, 3, 3, 1, 1, 1, 2, 0, 0, 0]
    with pytest.raises(AssertionError):
        gen_cases.ctrl_schedule(1, events + [gen_cases.HoldEvent(10, 3, "first")], 14)


@pytest.mark.parametrize("name", ["split_hold", "split_hold_reset"])
def test_hold_cases_follow_their_writes(name):
    case = built(name)
    result = case.result
    initial = 3 if 0 in case.settings.held_blocks else 1
    schedule = gen_cases.ctrl_schedule(initial, case.events, len(result.blocks))
    previous = 0
    for number, block in enumerate(result.blocks):
        assert block.held == bool(schedule[number] & 2)
        if block.held:
            assert block.k == previous
        elif gen_cases.would_step(result.blocks, number):
            assert block.k == block.proposed
        previous = block.k
    assert sum(block.held and gen_cases.would_step(result.blocks, number)
               for number, block in enumerate(result.blocks)) >= 6


def test_split_hold_boundaries_cover_both_phases():
    case = built("split_hold")
    result = case.result
    kinds = {}
    for event in case.events:
        if event.timing in ("first", "after"):
            kinds.setdefault((event.action, event.timing), set()).add(event.block % 2)
            assert gen_cases.would_step(result.blocks, event.block)
    assert kinds == {(3, "first"): {0, 1}, (1, "first"): {0, 1}, (3, "after"): {0, 1}, (1, "after"): {0, 1}}


def test_hold_from_block_zero_keeps_split_at_zero():
    case = built("split_hold_reset")
    blocks = case.result.blocks
    released = case.events[0].block
    assert all(block.held and block.k == 0 for block in blocks[:released])
    assert all(gen_cases.would_step(blocks, number) for number in range(released))
    assert blocks[released].k == 1
    setup = dict(gen_cases.register_writes(case.settings))
    assert setup[model.ADDRESS_CTRL] == 3


# Committed vectors

def test_generator_reproduces_committed_files(tmp_path):
    committed = gen_cases.REPOSITORY / "tests" / "cases"
    script = pathlib.Path(gen_cases.__file__)
    subprocess.run([sys.executable, str(script), "--output", str(tmp_path)], check=True,
                   capture_output=True)
    new = sorted(builder.__name__ for builder in gen_cases.NEW_CASES)
    names = sorted(builder.__name__ for builder in gen_cases.CASES + gen_cases.NEW_CASES)
    assert sorted(path.name for path in committed.iterdir()) == names
    for name in names:
        generated = sorted(path.name for path in (tmp_path / name).iterdir())
        assert sorted(path.name for path in (committed / name).iterdir()) == generated
        match, mismatch, errors = filecmp.cmpfiles(committed / name, tmp_path / name, generated,
                                                   shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors}"
        header = gen_cases.NEW_HEADER if name in new else gen_cases.HEADER
        for path in (committed / name).iterdir():
            assert path.read_text().startswith(header + "\n")


def test_only_new_leaves_locked_cases_alone(tmp_path):
    script = pathlib.Path(gen_cases.__file__)
    subprocess.run([sys.executable, str(script), "--only-new", "--output", str(tmp_path)], check=True,
                   capture_output=True)
    assert sorted(path.name for path in tmp_path.iterdir()) == sorted(
        builder.__name__ for builder in gen_cases.NEW_CASES)
    refused = subprocess.run([sys.executable, str(script), "--only-new", "--output", str(tmp_path), "workload"],
                             capture_output=True)
    assert refused.returncode != 0


def test_copy_writes_into_the_checkout(tmp_path):
    # The patched copy lies in the build folder, which may be a link out of the checkout
    copy = tmp_path / "model"
    copy.mkdir()
    for name in ("cfr_model.py", "gen_cases.py"):
        (copy / name).write_text((pathlib.Path(gen_cases.__file__).parent / name).read_text())
    command = [sys.executable, "-c", "import gen_cases; print(gen_cases.REPOSITORY)"]
    environment = {**os.environ, "PYTHONPATH": str(copy)}
    found = subprocess.run(command, cwd=gen_cases.REPOSITORY, env=environment, capture_output=True, text=True,
                           check=True)
    assert pathlib.Path(found.stdout.strip()) == gen_cases.REPOSITORY
    assert (gen_cases.REPOSITORY / "design.json").is_file()
    outside = subprocess.run(command, cwd=tmp_path, env=environment, capture_output=True, text=True)
    assert outside.returncode != 0
