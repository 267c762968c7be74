# Reference model tests

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import toa_model as model  # noqa: E402

TEMPLATE = model.leading_edge_template()


def clean_reply(seed, count, amplitude, delay, echoes=None, noise=0.0, mode_ac=None):
    rng = random.Random(seed)
    if mode_ac is None:
        pulses = model.mode_s_pulses([int(rng.random() < 0.5) for _ in range(56)])
    else:
        pulses = model.mode_ac_pulses(mode_ac)
    return model.synthesize_reply(rng, pulses, count, amplitude, delay, noise=noise, echoes=echoes,
                                  timestamp=123456, tag=5, channel=3, lead=6.0 + 6.0 * rng.random())


def fit_reply(reply, template=TEMPLATE, config=gen_cases.DEFAULT_CONFIG):
    results, leftover = model.stream_results([reply.descriptor], reply.beats, template, config)
    assert leftover == 0
    return results[0]


def reply_points(reply):
    pulses = model.Capture(reply.beats).take(reply.descriptor)
    points = []
    fractions = []
    for offset, samples in pulses:
        pulse_points, fraction = model.interpolate(samples, offset)
        points.append(pulse_points)
        fractions.append(fraction)
    return points, fractions


# Interpolator

def test_phase_zero_is_identity():
    assert model.COEFFICIENTS[0] == (0, 0, 0, 16384, 0, 0, 0, 0)
    rng = random.Random(11)
    for _ in range(50):
        samples = [int(rng.random() * 65536) for _ in range(16)]
        points, _ = model.interpolate(samples, 0)
        for step in range(3):
            assert points[8 * step] == samples[6 + step] >> 1


def test_rows_sum_to_unity():
    for row in model.COEFFICIENTS:
        assert sum(row) == 16384
    for level in (0, 1, 1000, 48283, 65535):
        points, _ = model.interpolate([level] * 16, 0)
        assert points == [level >> 1] * 24


def test_interpolator_range():
    positive = max(sum(tap for tap in row if tap > 0) for row in model.COEFFICIENTS)
    assert positive == 22238

    # Drive the positive taps of each phase to the largest unsaturated sample
    for phase, row in enumerate(model.COEFFICIENTS):
        window = [0] * 16
        for tap, coefficient in enumerate(row):
            window[6 - 3 + tap] = 48283 if coefficient > 0 else 0
        assert not model.point_saturates(window), f"phase {phase} saturates at 48283"

    # Saturate a full-scale edge (0, A/2, A)
    edge = [0] * 7 + [32767] + [65535] * 8
    assert model.point_saturates(edge)
    points, _ = model.interpolate(edge, 0)
    assert max(points) == 32767

    # Find the most negative point, full scale on the negative taps of phase 4
    lowest = min(sum(tap for tap in row if tap < 0) * 65535 >> 15 for row in model.COEFFICIENTS)
    assert lowest == -11708


def test_offset_fraction_and_window_buffer():
    _, fraction = model.interpolate([0] * 16, 0x1234)
    assert fraction == 0x34
    words = model.window_buffer(list(range(-5, 43)), 1)
    assert len(words) == 24
    assert words[256] == (0xFFFB | 0xFFFC << 16)
    assert words[256 + 23] == (41 | 42 << 16)


# Fit

def test_clean_reply_converges():
    cases = [(1, 16, 20000.0, 17.0, None), (2, 16, 6000.0, -33.0, None), (3, 9, 35000.0, 40.0, None),
             (4, 4, 12000.0, -5.0, ["A1", "B2"]), (5, 16, 48283.0, 0.0, None), (6, 1, 15000.0, -22.0, None)]
    for seed, count, amplitude, delay, codes in cases:
        reply = clean_reply(seed, count, amplitude, delay, mode_ac=codes)
        _, outcome = fit_reply(reply)
        assert abs(outcome.tau - delay) <= 1, f"seed {seed}: tau {outcome.tau} against delay {delay}"
        assert abs(outcome.amplitude - amplitude / 2) <= 0.01 * amplitude / 2
        assert not outcome.saturated and not outcome.multipath


def test_clean_quality_is_small_and_not_negative():
    for seed in range(8):
        reply = clean_reply(seed, 16, 4000.0 + 4000.0 * seed, 5.0 * seed - 20.0)
        _, outcome = fit_reply(reply)
        assert 0 <= outcome.quality <= 16, f"seed {seed}: quality {outcome.quality}"

        # Compare R with its sum of squares over the points
        points, fractions = reply_points(reply)
        values = [model.template_entry(word) for word in TEMPLATE]
        for record in outcome.passes:
            if not record.solve.info:
                continue
            energy = model.residual_energy(record.sums, record.solve.amplitude, record.solve.step)
            total = 0
            for pulse, fraction in enumerate(fractions):
                for k, y in enumerate(points[pulse]):
                    s, slope = values[model.template_position(k, fraction, record.tau)]
                    amplitude = record.solve.amplitude
                    total += record.weights[pulse] * ((y << 17) - 8 * amplitude * s
                                                      + amplitude * record.solve.step * slope) ** 2
            assert energy == total >= 0


def test_strong_echo_sets_multipath():
    echoes = {pulse: model.Echo(0.7, 0.6) for pulse in (1, 4, 6)}
    reply = clean_reply(21, 8, 20000.0, 0.0, echoes=echoes)
    (_, beat1), outcome = fit_reply(reply)
    assert outcome.flags == 0b1010010, f"flags {outcome.flags:#x}"
    assert (beat1 >> 53) & 1 == 1
    assert (beat1 >> 32) & 0xFFFF == outcome.flags

    # Flag a faint echo whose weight falls only to 1/4
    echoes = {pulse: model.Echo(0.03, 1.0) for pulse in (1, 4, 6)}
    reply = clean_reply(21, 8, 20000.0, 0.0, echoes=echoes)
    _, outcome = fit_reply(reply)
    assert 1 in outcome.passes[-1].codes
    assert outcome.flags == 0b1010010, f"flags {outcome.flags:#x}"


def test_zero_weights_keep_tau_and_amplitude():
    empty = dict.fromkeys("aceuvg", 0)
    step = model.solve(empty, 37, 9000)
    assert not step.info and step.tau == 37 and step.amplitude == 9000

    # Drive a single pulse to weight 0 with a strong echo
    reply = clean_reply(31, 1, 20000.0, 12.0, echoes={0: model.Echo(0.8, 1.0)})
    _, outcome = fit_reply(reply)
    zero_passes = [index for index, record in enumerate(outcome.passes) if not any(record.weights)]
    assert zero_passes, "no pass ran with every weight 0"
    for index in zero_passes:
        record = outcome.passes[index]
        assert not record.solve.info
        kept = outcome.passes[index + 1] if index + 1 < model.PASSES else outcome
        assert (kept.tau, kept.amplitude) == (record.tau, record.amplitude)
    assert outcome.no_information


def test_tau_saturates():
    for delay, limit in ((-190.0, -132), (175.0, 132)):
        reply = clean_reply(41, 16, 20000.0, delay)
        (_, beat1), outcome = fit_reply(reply)
        assert outcome.tau == limit and outcome.saturated
        assert (beat1 >> 55) & 1 == 1


def test_no_solve_reports_defaults():
    reply = clean_reply(51, 5, 0.0, 0.0)
    (beat0, beat1), outcome = fit_reply(reply)
    assert beat0 & ((1 << 54) - 1) == reply.descriptor.timestamp * 64
    assert beat1 & 0xFFFFFFFF == 0xFFFF0000
    assert (beat1 >> 56) & 1 == 1


# Framing and result beats

def test_malformed_answers():
    template = TEMPLATE
    for count in (0, 17, 31):
        descriptor = model.Descriptor(timestamp=77, count=count, tag=3, channel=9)
        beat0, beat1 = model.reply_result(descriptor.word(), [], template)
        assert beat0 == 77 * 64 | 3 << 54 | 9 << 58
        assert beat1 == 0xFFFF << 16 | count << 48 | 1 << 54 | 3 << 57 | 1 << 63

    # Break the framing with a wrong header index
    reply = clean_reply(61, 4, 20000.0, 0.0)
    beats = list(reply.beats)
    beats[9] = (1, beats[9][1] ^ 1 << 17)
    _, beat1 = model.reply_result(reply.descriptor.word(), beats, template)
    assert (beat1 >> 54) & 1 == 1 and beat1 & 0xFFFFFFFF == 0xFFFF0000


def test_capture_drops_beats_before_pulse_zero():
    reply = clean_reply(71, 3, 20000.0, 8.0)
    stale = [model.header_beat(100, 0, reply.descriptor.tag ^ 1)] + model.sample_beats(list(range(16)))
    stale.append(model.header_beat(200, 1, reply.descriptor.tag))
    clean_beats = model.reply_result(reply.descriptor, reply.beats, TEMPLATE)
    assert model.reply_result(reply.descriptor, stale + reply.beats, TEMPLATE) == clean_beats


def test_time_wraps():
    reply = clean_reply(81, 6, 20000.0, -30.0)
    reply.descriptor.timestamp = 0
    (beat0, _), outcome = fit_reply(reply)
    assert outcome.tau < 0
    assert beat0 & ((1 << 54) - 1) == (1 << 54) + outcome.tau


def test_committed_cases_are_current():
    try:
        gen_cases.compare(gen_cases.DEFAULT_OUTPUT)
    except SystemExit as stop:
        raise AssertionError("tests/cases differs from model/gen_cases.py") from stop


def test_reset_weights_leave_clean_replies_unflagged():
    rng = random.Random(77)
    for seed in range(24):
        noise = 0.0 if seed % 2 == 0 else 10.0 + 50.0 * rng.random()
        reply = clean_reply(seed, 16, 4000.0 + 36000.0 * rng.random(), -64.0 + 128.0 * rng.random(), noise=noise)
        (_, beat), _ = fit_reply(reply, config=model.Config())
        assert not (beat >> 53) & 1, f"clean reply {seed} flagged at the reset weight settings"
        assert not (beat >> 56) & 1, f"clean reply {seed} lost information at the reset weight settings"


def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} model tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
