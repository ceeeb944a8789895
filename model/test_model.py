#!/usr/bin/env python3
"""Self-checks of the csip reference model (pytest, or run directly)."""

import cmath
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csip_model as m

# Convergence figure, repeated in the model document
CONVERGENCE_SEED = 1
CONVERGENCE_SLOTS = 40
CONVERGENCE_EARLY = range(4, 8)
CONVERGENCE_LATE = range(32, 36)
CONVERGENCE_FACTOR = 5.0


def random_samples(rng, count, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(count)]


def float_dft(x, scale):
    points = len(x)
    out = []
    for k in range(points):
        total = 0j
        for n, sample in enumerate(x):
            total += complex(*sample) * cmath.exp(-2j * cmath.pi * n * k / points)
        out.append(total / scale)
    return out


def zero_beats():
    return [0] * m.BEATS


# Helpers

def test_rounding_and_saturation():
    assert m.rnd(3, 1) == 2
    assert m.rnd(-3, 1) == -1
    assert m.rnd(-1, 1) == 0
    assert m.rnd(24, 4) == 2
    assert m.rnd(-24, 4) == -1
    assert m.rnd(-25, 4) == -2
    assert m.sat16(40000) == 32767
    assert m.sat16(-40000) == -32768
    assert m.rotate((3, 5), 1) == (5, -3)
    assert m.rotate((3, 5), 3) == (-5, 3)
    assert m.cmul_conj((1, 2), (3, 4)) == (11, -2)
    assert m.unpack_complex(m.pack_complex((-2, 7))) == (-2, 7)


def test_twiddles():
    assert m.T32[0] == (16384, 0)
    assert m.T32[8] == (0, -16384)
    assert m.T16 == [m.T32[2 * i] for i in range(16)]
    for i in range(32):
        exact = 16384 * cmath.exp(-2j * cmath.pi * i / 32)
        assert abs(m.T32[i][0] - exact.real) <= 0.5
        assert abs(m.T32[i][1] - exact.imag) <= 0.5
        assert m.T32[(i + 8) % 32] == m.rotate(m.T32[i], 1)


# Transforms against floating point

def test_beam_dft_against_float():
    rng = random.Random(11)
    worst = 0.0
    for _ in range(300):
        x = random_samples(rng, 16, 2000)
        reference = float_dft(x, 16)
        for got, want in zip(m.beam_dft16(x), reference):
            worst = max(worst, abs(got[0] - want.real), abs(got[1] - want.imag))
    assert worst <= 0.75, worst


def test_delay_dft_against_float():
    rng = random.Random(12)
    worst = 0.0
    for _ in range(200):
        y = random_samples(rng, 32, 1000)
        reference = float_dft(y, 32)
        for got, want in zip(m.delay_dft32(y), reference):
            worst = max(worst, abs(got[0] - want.real), abs(got[1] - want.imag))
    assert worst <= 0.75, worst


def test_plane_wave_keeps_amplitude():
    for beam in (0, 5, 15):
        x = []
        for n in range(16):
            z = 8000 * cmath.exp(2j * cmath.pi * n * beam / 16)
            x.append((int(round(z.real)), int(round(z.imag))))
        y = m.beam_dft16(x)
        assert abs(y[beam][0] - 8000) <= 2 and abs(y[beam][1]) <= 2
        assert all(abs(v[0]) <= 2 and abs(v[1]) <= 2 for k, v in enumerate(y) if k != beam)


def sign_wave(points, k, level):
    x = []
    for n in range(points):
        c = cmath.cos(2 * cmath.pi * n * k / points).real
        s = cmath.sin(2 * cmath.pi * n * k / points).real
        sign = lambda v: 0 if abs(v) < 1e-9 else (1 if v > 0 else -1)
        x.append((level * sign(c), level * sign(s)))
    return x


def test_full_scale_saturates():
    assert m.beam_dft16(sign_wave(16, 2, 32767))[2][0] == 32767
    assert m.beam_dft16(sign_wave(16, 2, -32768))[2][0] == -32768
    assert m.delay_dft32(sign_wave(32, 4, 32767))[4][0] == 32767
    assert m.delay_dft32(sign_wave(32, 4, -32768))[4][0] == -32768
    assert m.beam_dft16([(-32768, -32768)] * 16)[0] == (-32768, -32768)


# Decomposition against a direct sum with the same twiddles

def test_beam_decomposition_exact():
    rng = random.Random(13)
    for _ in range(100):
        x = [(rng.randint(-1000, 1000) << 14, rng.randint(-1000, 1000) << 14) for _ in range(16)]
        sums = m.beam_dft16_sums(x)
        for k in range(16):
            direct = (0, 0)
            for n in range(16):
                direct = m.cadd(direct, m.cmul(m.T16[(n * k) % 16], x[n]))
            assert sums[k] == (direct[0] >> 14, direct[1] >> 14)
            assert direct[0] % (1 << 14) == 0 and direct[1] % (1 << 14) == 0


def test_delay_decomposition_exact():
    # The two quantized twiddles do not multiply to a third one, so the direct sum uses
    # their product and takes the remaining quarter turns from n·k.
    rng = random.Random(14)
    for _ in range(60):
        y = [(rng.randint(-100, 100) << 28, rng.randint(-100, 100) << 28) for _ in range(32)]
        sums = m.delay_dft32_sums(y)
        for k in range(32):
            k1, k2, q1, q2 = k & 1, (k >> 1) & 1, (k >> 2) & 1, (k >> 3) & 1
            direct = (0, 0)
            for n in range(32):
                m3 = n & 1
                inner = n & 7
                first = (inner * (k1 + 2 * k2)) % 32
                second = (4 * m3 * (q1 + 2 * q2)) % 32
                turns = ((n * k - first - second) % 32)
                assert turns % 8 == 0
                weight = m.cmul(m.T32[first], m.T32[second])
                direct = m.cadd(direct, m.rotate(m.cmul(weight, y[n]), turns // 8))
            assert sums[k] == (direct[0] >> 28, direct[1] >> 28)
            assert direct[0] % (1 << 28) == 0 and direct[1] % (1 << 28) == 0


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) // (1 << shift)


def r14(z):
    return (round_shift(z[0], 14), round_shift(z[1], 14))


def sign_of(n1, k1):
    return -1 if n1 * k1 else 1


def scaled(z, sign):
    return (sign * z[0], sign * z[1])


def test_beam_impulse_rounding():
    # One nonzero sample meets exactly one R14, so the result follows the formula directly.
    rng = random.Random(18)
    for _ in range(200):
        n = rng.randrange(16)
        value = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        x = [(0, 0)] * 16
        x[n] = value
        n1, n2, n3 = n >> 3, (n >> 2) & 1, n & 3
        sums = m.beam_dft16_sums(x)
        out = m.beam_dft16(x)
        for k in range(16):
            k1, k2, k3 = k & 1, (k >> 1) & 1, k >> 2
            g = m.rotate(scaled(value, sign_of(n1, k1)), n2 * (k1 + 2 * k2))
            h = r14(m.cmul(m.T16[(n3 * (k1 + 2 * k2)) % 16], g))
            want = m.rotate(h, n3 * k3)
            assert sums[k] == want
            assert out[k] == (m.sat16(round_shift(want[0], 4)), m.sat16(round_shift(want[1], 4)))
    assert m.beam_dft16([(8, -8)] + [(0, 0)] * 15) == [(1, 0)] * 16


def test_delay_impulse_rounding():
    rng = random.Random(19)
    for _ in range(200):
        n = rng.randrange(32)
        value = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        y = [(0, 0)] * 32
        y[n] = value
        n1, n2, inner = n >> 4, (n >> 3) & 1, n & 7
        m1, m2, m3 = inner >> 2, (inner >> 1) & 1, inner & 1
        sums = m.delay_dft32_sums(y)
        out = m.delay_dft32(y)
        for k in range(32):
            k1, k2, q1, q2, q3 = k & 1, (k >> 1) & 1, (k >> 2) & 1, (k >> 3) & 1, k >> 4
            g = m.rotate(scaled(value, sign_of(n1, k1)), n2 * (k1 + 2 * k2))
            h = r14(m.cmul(m.T32[(inner * (k1 + 2 * k2)) % 32], g))
            g2 = m.rotate(scaled(h, sign_of(m1, q1)), m2 * (q1 + 2 * q2))
            h2 = r14(m.cmul(m.T32[(4 * m3 * (q1 + 2 * q2)) % 32], g2))
            want = scaled(h2, sign_of(m3, q3))
            assert sums[k] == want
            assert out[k] == (m.sat16(round_shift(want[0], 5)), m.sat16(round_shift(want[1], 5)))
    assert m.delay_dft32([(16, -16)] + [(0, 0)] * 31) == [(1, 0)] * 32


# NLMS

def history_of(x0, older, depth=m.HISTORY_SLOTS):
    history = [x0, (0, 0), (0, 0), (0, 0)] + [older] * m.ORDER
    return history[:depth]


def test_nlms_example():
    history = history_of((2048, 0), (4096, 0))
    result = m.nlms_step(history, [(0, 0)] * m.ORDER, 3)
    assert result.error == (2048, 0)
    assert result.power == 1 << 27
    assert result.weights == [(64, 0)] * m.ORDER
    assert result.prediction == (144, 0)


def test_nlms_no_update_without_power():
    weights = [(100 * i, -7) for i in range(m.ORDER)]
    history = [(1000, -1000)] + [(0, 0)] * 11
    result = m.nlms_step(history, weights, 3)
    assert result.power == 0
    assert result.weights == weights
    assert result.error == (1000, -1000)


def test_nlms_left_shift_and_saturation():
    history = [(5, 0), (0, 0), (0, 0), (0, 0), (1, 0)] + [(0, 0)] * 7
    result = m.nlms_step(history, [(0, 0)] * m.ORDER, 3)
    assert result.power == 1
    assert result.weights[0] == (5 << 10, 0)
    assert result.weights[1:] == [(0, 0)] * 7

    weights = [(32000, -32000)] + [(0, 0)] * 7
    history = [(30000, 30000), (0, 0), (0, 0), (0, 0), (1, 0)] + [(0, 0)] * 7
    result = m.nlms_step(history, weights, 0)
    assert result.weights[0] == (32767, -32768)


def test_nlms_update_against_float():
    rng = random.Random(15)
    for _ in range(300):
        mu = rng.randrange(0, 8)
        history = random_samples(rng, 12, rng.choice([30, 3000, 30000]))
        weights = random_samples(rng, 8, 4000)
        result = m.nlms_step(history, weights, mu)
        acc = sum(complex(*w).conjugate() * complex(*x) for w, x in zip(weights, history[4:]))
        error = complex(*history[0]) - acc / 8192
        assert abs(result.error[0] - max(min(error.real, 32767), -32768)) <= 0.5
        assert abs(result.error[1] - max(min(error.imag, 32767), -32768)) <= 0.5
        scale = 8192.0 / (1 << (mu + result.power.bit_length() - 1))
        for w, x, new in zip(weights, history[4:], result.weights):
            want = complex(*w) + complex(*x) * complex(*result.error).conjugate() * scale
            assert abs(new[0] - max(min(want.real, 32767), -32768)) <= 0.5
            assert abs(new[1] - max(min(want.imag, 32767), -32768)) <= 0.5
        acc = sum(complex(*w).conjugate() * complex(*x) for w, x in zip(result.weights, history))
        assert abs(result.prediction[0] - max(min(acc.real / 8192, 32767), -32768)) <= 0.5
        assert abs(result.prediction[1] - max(min(acc.imag / 8192, 32767), -32768)) <= 0.5


def test_convergence_on_doppler_channel():
    errors = m.convergence(CONVERGENCE_SEED, CONVERGENCE_SLOTS)
    early = sum(errors[s] for s in CONVERGENCE_EARLY) / len(CONVERGENCE_EARLY)
    late = sum(errors[s] for s in CONVERGENCE_LATE) / len(CONVERGENCE_LATE)
    print('convergence: early %.4f late %.4f factor %.2f' % (early, late, early / late))
    assert early / late >= CONVERGENCE_FACTOR


# Framing, slot count and restarts

def enabled_model(d0=0, mu=3):
    model = m.Csip()
    model.write(m.ADDR_STEP, mu)
    model.write(m.ADDR_WINDOW, d0)
    model.write(m.ADDR_CTRL, 1)
    return model


def send(model, beats, lasts=None):
    if lasts is None:
        lasts = [i == len(beats) - 1 for i in range(len(beats))]
    for data, last in zip(beats, lasts):
        model.beat(data, last)


def test_slot_numbers_and_beats():
    model = enabled_model()
    for _ in range(3):
        send(model, zero_beats())
    assert [r.slot for r in model.results] == [0, 1, 2]
    beats = model.results[2].beats()
    assert len(beats) == m.COEFFICIENTS
    assert beats[5] >> 48 == 6
    assert (beats[5] >> 32) & 0xFFFF == 5


def test_missing_last_resynchronizes():
    model = enabled_model()
    for slot in range(24):
        lasts = None
        if slot == 20:
            lasts = [False] * m.BEATS
        send(model, zero_beats(), lasts)
    slots = [r.slot for r in model.results]
    assert 20 not in slots and 21 not in slots and 22 in slots
    assert model.results[slots.index(22)].predicted_slot == 26
    assert model.frame_err
    assert model.results[slots.index(22)].fill == 1


def test_early_last_drops_and_counts():
    model = enabled_model()
    send(model, zero_beats())
    lasts = [False] * m.BEATS
    lasts[499] = True
    send(model, zero_beats()[:500], lasts[:500])
    send(model, zero_beats())
    assert [r.slot for r in model.results] == [0, 2]
    assert model.frame_err
    assert model.results[-1].fill == 1


def test_disabled_slots_are_counted_without_error():
    model = enabled_model()
    send(model, zero_beats())
    model.write(m.ADDR_CTRL, 0)
    send(model, zero_beats()[:10], [False] * 9 + [True])
    send(model, zero_beats(), [False] * m.BEATS)
    model.write(m.ADDR_CTRL, 1)
    send(model, zero_beats())
    assert not model.frame_err
    assert [r.slot for r in model.results] == [0]


def test_disable_and_restart_mid_slot():
    model = enabled_model()
    send(model, zero_beats())
    send(model, zero_beats()[:100], [False] * 100)
    model.write(m.ADDR_CTRL, 0)
    send(model, zero_beats()[100:])
    model.write(m.ADDR_CTRL, 1)
    send(model, zero_beats()[:100], [False] * 100)
    model.write(m.ADDR_CTRL, 0)
    model.write(m.ADDR_CTRL, 1)
    send(model, zero_beats()[100:])
    send(model, zero_beats())
    assert [(r.slot, r.fill) for r in model.results] == [(0, 1), (3, 1)]


def test_resets_restart_history():
    model = enabled_model(d0=2, mu=5)
    send(model, zero_beats())
    send(model, zero_beats())
    model.apb_reset()
    send(model, zero_beats())
    assert model.reg_mu == m.RESET_MU
    model.write(m.ADDR_WINDOW, 2)
    model.write(m.ADDR_CTRL, 1)
    send(model, zero_beats())
    model.main_reset()
    send(model, zero_beats())
    assert [(r.slot, r.fill, r.mu) for r in model.results] == [(0, 1, 5), (1, 2, 5), (3, 1, 3), (0, 1, 3)]


def test_d0_change_restarts_and_mu_travels():
    model = enabled_model(d0=4)
    send(model, zero_beats())
    send(model, zero_beats())
    model.write(m.ADDR_STEP, 6)
    send(model, zero_beats())
    model.write(m.ADDR_WINDOW, 9)
    send(model, zero_beats())
    assert [(r.slot, r.fill, r.d0, r.mu) for r in model.results] == \
        [(0, 1, 4, 3), (1, 2, 4, 3), (2, 3, 4, 6), (3, 1, 9, 6)]


def test_slot_count_wraps():
    model = enabled_model()
    model.write(m.ADDR_CTRL, 0)
    for _ in range(65534):
        model.beat(0, True)
    model.write(m.ADDR_CTRL, 1)
    send(model, zero_beats())
    send(model, zero_beats())
    assert [(r.slot, r.predicted_slot) for r in model.results] == [(65534, 2), (65535, 3)]


def test_history_window_and_index():
    rng = random.Random(16)
    beats = [rng.getrandbits(64) & 0x0FFF0FFF0FFF0FFF for _ in range(m.BEATS)]
    d0 = 29
    coefficients = m.snapshot_coefficients(beats, d0)
    beam, rx, tap, pol = 6, 1, 5, 1
    y = []
    for sb in range(32):
        x = [m.unpack_complex(beats[m.beat_index(sb, rx, n)] >> (32 * pol)) for n in range(16)]
        y.append(m.beam_dft16(x)[beam])
    want = m.delay_dft32(y)[(d0 + tap) % 32]
    assert coefficients[m.coefficient_index(beam, rx, tap, pol)] == want


def test_predict_snapshots_matches_beat_model():
    rng = random.Random(17)
    channel = m.Channel(rng)
    snapshots = [{'beats': channel.snapshot(n), 'd0': 0, 'mu': 2} for n in range(5)]
    snapshots[3]['disable_at'] = 10
    results = m.predict_snapshots(snapshots)
    assert [r.slot for r in results] == [0, 1, 2, 4]
    assert results[-1].fill == 1


def test_weight_layout():
    for lanes in (2, 4, 6):
        seen = set()
        for c in range(m.COEFFICIENTS):
            for k in range(4):
                lane, bank, address = m.weight_location(c, k, lanes)
                assert address < 256
                assert (lane, bank, address) not in seen
                seen.add((lane, bank, address))
        banks = {bank for _, bank, _ in seen}
        assert banks == set(range({2: 4, 4: 2, 6: 2}[lanes]))


def test_vector_files():
    scenario = m.SCENARIOS['mixed'](random.Random(3), 12)
    with tempfile.TemporaryDirectory() as directory:
        prefix = os.path.join(directory, 'x')
        records, slots = scenario.save(prefix)
        with open(prefix + '.stim') as handle:
            stim = [line for line in handle if not line.startswith('//')]
        with open(prefix + '.expect') as handle:
            expect = [line for line in handle if not line.startswith('//')]
    assert len(stim) == records and all(len(line) == 21 for line in stim)
    assert len(expect) == 512 * slots and all(len(line) == 17 for line in expect)
    assert int(stim[-1], 16) >> 76 == m.OP_END


def run_all():
    passed = 0
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith('test_') and callable(function):
            try:
                function()
                passed += 1
            except Exception as error:
                failed += 1
                print('FAIL %s: %r' % (name, error))
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(run_all())
