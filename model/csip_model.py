#!/usr/bin/env python3
"""Bit-exact reference model of the csip CSI predictor."""

import argparse
import math
import os
import random
import sys

BEATS = 1024
COEFFICIENTS = 512
HISTORY_SLOTS = 12
ORDER = 8
AHEAD = 4
TAPS = 8

ADDR_CTRL = 0x000
ADDR_WINDOW = 0x004
ADDR_STEP = 0x008
ADDR_STATUS = 0x00C
ADDR_ID = 0x010

RESET_MU = 3
ID_BASE = 0x43530001


# Integer helpers

def sat16(value):
    return min(max(value, -32768), 32767)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def r14(z):
    return (rnd(z[0], 14), rnd(z[1], 14))


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a)·b"""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def rotate(z, quarter_turns):
    """(−j)^q · z"""
    q = quarter_turns % 4
    if q == 0:
        return z
    if q == 1:
        return (z[1], -z[0])
    if q == 2:
        return (-z[0], -z[1])
    return (-z[1], z[0])


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_complex(z):
    return ((z[1] & 0xFFFF) << 16) | (z[0] & 0xFFFF)


def unpack_complex(word):
    return (to_signed16(word), to_signed16(word >> 16))


# Twiddles

def twiddles(points=32):
    """T[m] = C[m] − j·S[m], quantized to 14 fraction bits."""
    table = []
    for m in range(points):
        angle = 2.0 * math.pi * m / points
        c = int(math.floor(16384.0 * math.cos(angle) + 0.5))
        s = int(math.floor(16384.0 * math.sin(angle) + 0.5))
        table.append((c, -s))
    return table


T32 = twiddles(32)
T16 = [T32[2 * m] for m in range(16)]


# Port-to-beam DFT

def beam_dft16_sums(x):
    """A[k] of the radix-2² 16-point DFT, before the final 1/16 scaling."""
    h = {}
    for n3 in range(4):
        for k1 in range(2):
            for k2 in range(2):
                g = (0, 0)
                for n1 in range(2):
                    for n2 in range(2):
                        term = x[8 * n1 + 4 * n2 + n3]
                        if n1 * k1:
                            term = (-term[0], -term[1])
                        g = cadd(g, rotate(term, n2 * (k1 + 2 * k2)))
                twiddle = T16[(n3 * (k1 + 2 * k2)) % 16]
                h[(n3, k1, k2)] = r14(cmul(twiddle, g))
    sums = [None] * 16
    for k1 in range(2):
        for k2 in range(2):
            for k3 in range(4):
                a = (0, 0)
                for n3 in range(4):
                    a = cadd(a, rotate(h[(n3, k1, k2)], n3 * k3))
                sums[k1 + 2 * k2 + 4 * k3] = a
    return sums


def beam_dft16(x):
    return [(sat16(rnd(a[0], 4)), sat16(rnd(a[1], 4))) for a in beam_dft16_sums(x)]


# Delay DFT

def delay_dft32_sums(y):
    """D[k] of the two-level radix-2² 32-point DFT, before the final 1/32 scaling."""
    sums = [None] * 32
    for k1 in range(2):
        for k2 in range(2):
            h = []
            for n_inner in range(8):
                g = (0, 0)
                for n1 in range(2):
                    for n2 in range(2):
                        term = y[16 * n1 + 8 * n2 + n_inner]
                        if n1 * k1:
                            term = (-term[0], -term[1])
                        g = cadd(g, rotate(term, n2 * (k1 + 2 * k2)))
                twiddle = T32[(n_inner * (k1 + 2 * k2)) % 32]
                h.append(r14(cmul(twiddle, g)))

            for q1 in range(2):
                for q2 in range(2):
                    h2 = []
                    for m3 in range(2):
                        g2 = (0, 0)
                        for m1 in range(2):
                            for m2 in range(2):
                                term = h[4 * m1 + 2 * m2 + m3]
                                if m1 * q1:
                                    term = (-term[0], -term[1])
                                g2 = cadd(g2, rotate(term, m2 * (q1 + 2 * q2)))
                        twiddle = T32[(4 * m3 * (q1 + 2 * q2)) % 32]
                        h2.append(r14(cmul(twiddle, g2)))
                    for q3 in range(2):
                        if q3:
                            d = csub(h2[0], h2[1])
                        else:
                            d = cadd(h2[0], h2[1])
                        k_inner = q1 + 2 * q2 + 4 * q3
                        sums[k1 + 2 * k2 + 4 * k_inner] = d
    return sums


def delay_dft32(y):
    return [(sat16(rnd(d[0], 5)), sat16(rnd(d[1], 5))) for d in delay_dft32_sums(y)]


# NLMS lane

class NlmsResult:
    def __init__(self, error, power, weights, prediction):
        self.error = error
        self.power = power
        self.weights = weights
        self.prediction = prediction


def nlms_step(history, weights, mu):
    """One slot of one coefficient: history x_0..x_11 (newest first), weights w_0..w_7."""
    acc_e = (0, 0)
    power = 0
    for i in range(ORDER):
        x = history[AHEAD + i]
        acc_e = cadd(acc_e, cmul_conj(weights[i], x))
        power += x[0] * x[0] + x[1] * x[1]
    error = (sat16(history[0][0] - rnd(acc_e[0], 13)),
             sat16(history[0][1] - rnd(acc_e[1], 13)))

    if power == 0:
        updated = list(weights)
    else:
        shift = mu + power.bit_length() - 1 - 13
        updated = []
        for i in range(ORDER):
            u = cmul_conj(error, history[AHEAD + i])
            if shift > 0:
                increment = (rnd(u[0], shift), rnd(u[1], shift))
            elif shift == 0:
                increment = u
            else:
                increment = (u[0] << -shift, u[1] << -shift)
            updated.append((sat16(weights[i][0] + increment[0]),
                            sat16(weights[i][1] + increment[1])))

    acc_p = (0, 0)
    for i in range(ORDER):
        acc_p = cadd(acc_p, cmul_conj(updated[i], history[i]))
    prediction = (sat16(rnd(acc_p[0], 13)), sat16(rnd(acc_p[1], 13)))
    return NlmsResult(error, power, updated, prediction)


# Indices and memory layout

def beat_index(sb, rx, port):
    return (sb * 2 + rx) * 16 + port


def coefficient_index(beam, rx, tap, pol):
    return ((beam * 2 + rx) * 8 + tap) * 2 + pol


def transpose_address(beam, rx, sb):
    """(bank, word address) of a beam sample in T0 to T3."""
    a = (beam * 2 + rx) * 32 + sb
    return (a >> 8, a & 0xFF)


def weight_location(c, k, lanes):
    """(lane, bank, word address) of weight word k (taps 2k, 2k+1) of coefficient c."""
    m = c // lanes
    return (c % lanes, 2 * (m // 128) + (k // 2), (m % 128) * 2 + (k % 2))


def coefficient_beat(slot, c, value):
    return ((slot & 0xFFFF) << 48) | ((c & 0x1FF) << 32) | pack_complex(value)


def pack_beat(pol0, pol1):
    return (pack_complex(pol1) << 32) | pack_complex(pol0)


# Slot transforms

def snapshot_coefficients(beats, d0):
    """512 window coefficients of one snapshot, indexed by c."""
    beams = {}
    for sb in range(32):
        for rx in range(2):
            base = beat_index(sb, rx, 0)
            words = beats[base:base + 16]
            for pol in range(2):
                x = [unpack_complex(word >> (32 * pol)) for word in words]
                beams[(sb, rx, pol)] = beam_dft16(x)

    coefficients = [None] * COEFFICIENTS
    for beam in range(16):
        for rx in range(2):
            for pol in range(2):
                y = [beams[(sb, rx, pol)][beam] for sb in range(32)]
                z = delay_dft32(y)
                for tap in range(TAPS):
                    coefficients[coefficient_index(beam, rx, tap, pol)] = z[(d0 + tap) % 32]
    return coefficients


# Whole block

class SlotResult:
    def __init__(self, slot, d0, mu, coefficients, predictions, fill):
        self.slot = slot
        self.d0 = d0
        self.mu = mu
        self.coefficients = coefficients
        self.predictions = predictions
        self.fill = fill

    @property
    def predicted_slot(self):
        return (self.slot + AHEAD) & 0xFFFF

    def beats(self):
        return [coefficient_beat(self.predicted_slot, c, self.predictions[c])
                for c in range(COEFFICIENTS)]


class Csip:
    """Transaction model driven by accepted beats, settled APB writes and resets."""

    def __init__(self):
        self.frame_err = False
        self.results = []
        self._apb_reset_registers()
        self._main_reset_state()
        self._send_config(restart=False)

    # APB side

    def _apb_reset_registers(self):
        self.reg_enable = 0
        self.reg_d0 = 0
        self.reg_mu = RESET_MU
        self.frame_err = False

    def write(self, addr, data, strb=0xF):
        """APB write; returns pslverr. The configuration is taken to have settled afterwards."""
        restart = False
        if addr == ADDR_CTRL:
            if strb & 1:
                self.reg_enable = data & 1
                restart = (data & 1) == 0
        elif addr == ADDR_WINDOW:
            if strb & 1:
                self.reg_d0 = data & 0x1F
        elif addr == ADDR_STEP:
            if strb & 1:
                self.reg_mu = data & 0xF
        elif addr == ADDR_STATUS:
            if strb & 1 and data & 2:
                self.frame_err = False
            return False
        else:
            return True
        self._send_config(restart)
        return False

    def status(self):
        return ((self.last_slot << 16) | (self.fill << 4) | (int(self.frame_err) << 1))

    def apb_reset(self):
        self._apb_reset_registers()
        self._send_config(restart=False)

    # Main side

    def _main_reset_state(self):
        self.enable = 0
        self.d0 = 0
        self.mu = RESET_MU
        self.beat_count = 0
        self.slot_count = 0
        self.resync = False
        self.restart_pending = True
        self.history = []
        self.weights = [[(0, 0)] * ORDER for _ in range(COEFFICIENTS)]
        self.history_d0 = None
        self.fill = 0
        self.last_slot = 0
        self.slot_beats = []

    def main_reset(self):
        """Reset of the main domain alone while no slot is in flight."""
        self._main_reset_state()
        self._send_config(restart=False)

    def _send_config(self, restart):
        in_slot = self.beat_count > 0
        if in_slot and (not self.reg_enable or restart):
            self.slot_spoiled = True
        if self.reg_enable and not self.enable:
            self.restart_pending = True
        if restart:
            self.restart_pending = True
        self.enable = self.reg_enable
        self.d0 = self.reg_d0
        self.mu = self.reg_mu

    def beat(self, data, last):
        if self.beat_count == 0:
            self.slot_enable = self.enable
            self.slot_d0 = self.d0
            self.slot_mu = self.mu
            self.slot_resync = self.resync
            self.slot_spoiled = False
            self.slot_beats = []
        self.slot_beats.append(data)

        if not last and self.beat_count < BEATS - 1:
            self.beat_count += 1
            return

        framed = last and self.beat_count == BEATS - 1
        if not framed and self.enable:
            self.frame_err = True
            self.restart_pending = True
        if not last:
            self.resync = True
        else:
            self.resync = False

        good = (framed and self.slot_enable and self.enable and not self.slot_spoiled
                and not self.slot_resync)
        if good:
            self._stage_bc(self.slot_count, self.slot_beats, self.slot_d0, self.slot_mu)
        self.slot_beats = []
        self.beat_count = 0
        self.slot_count = (self.slot_count + 1) & 0xFFFF

    def _stage_bc(self, slot, beats, d0, mu):
        coefficients = snapshot_coefficients(beats, d0)

        if self.history_d0 is not None and d0 != self.history_d0:
            self.restart_pending = True
        if self.restart_pending:
            self.history = []
            self.weights = [[(0, 0)] * ORDER for _ in range(COEFFICIENTS)]
            self.history_d0 = None
            self.fill = 0
            self.restart_pending = False
        if self.history_d0 is None:
            self.history_d0 = d0

        self.history.insert(0, coefficients)
        del self.history[HISTORY_SLOTS:]
        self.fill = min(self.fill + 1, HISTORY_SLOTS)
        self.last_slot = slot

        predictions = []
        zero = (0, 0)
        depth = len(self.history)
        for c in range(COEFFICIENTS):
            x = [self.history[k][c] if k < depth else zero for k in range(HISTORY_SLOTS)]
            result = nlms_step(x, self.weights[c], mu)
            self.weights[c] = result.weights
            predictions.append(result.prediction)
        self.results.append(SlotResult(slot, d0, mu, coefficients, predictions, self.fill))


def predict_snapshots(snapshots):
    """Transaction entry: each snapshot is a dict with 'beats', and optionally 'lasts'
    (list of bools, default last on the final beat), 'enable', 'd0', 'mu' (in force at
    beat 0), 'disable_at' and 'restart_at' (beat after which ENABLE drops or a restart
    transfer lands). Returns the SlotResult of every good slot."""
    model = Csip()
    for snapshot in snapshots:
        beats = snapshot['beats']
        lasts = snapshot.get('lasts') or [i == len(beats) - 1 for i in range(len(beats))]
        model.write(ADDR_STEP, snapshot.get('mu', model.reg_mu))
        model.write(ADDR_WINDOW, snapshot.get('d0', model.reg_d0))
        if snapshot.get('enable', 1) != model.reg_enable:
            model.write(ADDR_CTRL, snapshot.get('enable', 1))
        for index, (data, last) in enumerate(zip(beats, lasts)):
            model.beat(data, last)
            if snapshot.get('disable_at') == index:
                model.write(ADDR_CTRL, 0)
            if snapshot.get('restart_at') == index:
                model.write(ADDR_CTRL, 0)
                model.write(ADDR_CTRL, 1)
    return model.results


# Doppler-like channel

class Channel:
    """A few plane waves, each with its own beam, delay, Doppler shift and phases."""

    def __init__(self, rng, d0=0, paths=3, amplitude=6000.0, noise=2.0):
        self.rng = rng
        self.noise = noise
        self.paths = []
        for _ in range(paths):
            self.paths.append({
                'beam': rng.uniform(0.0, 16.0),
                'delay': d0 + rng.uniform(0.5, 6.5),
                'doppler': rng.uniform(-0.06, 0.06),
                'gain': amplitude * rng.uniform(0.4, 1.0),
                'phase': [[rng.uniform(0.0, 2.0 * math.pi) for _ in range(2)] for _ in range(2)],
            })

    def snapshot(self, slot):
        beats = []
        gauss = self.rng.gauss
        for sb in range(32):
            for rx in range(2):
                for port in range(16):
                    samples = []
                    for pol in range(2):
                        re = 0.0
                        im = 0.0
                        for path in self.paths:
                            angle = (2.0 * math.pi * (port * path['beam'] / 16.0
                                                      - sb * path['delay'] / 32.0
                                                      + slot * path['doppler'])
                                     + path['phase'][rx][pol])
                            re += path['gain'] * math.cos(angle)
                            im += path['gain'] * math.sin(angle)
                        re += gauss(0.0, self.noise)
                        im += gauss(0.0, self.noise)
                        samples.append((sat16(int(round(re))), sat16(int(round(im)))))
                    beats.append(pack_beat(samples[0], samples[1]))
        return beats


def prediction_error(results):
    """Normalized error of each slot's prediction against the coefficients four slots on,
    for pairs of good slots four apart in one history; returns {slot: error}."""
    by_slot = {result.slot: result for result in results}
    errors = {}
    for result in results:
        target = by_slot.get((result.slot + AHEAD) & 0xFFFF)
        if target is None or target.fill != min(result.fill + AHEAD, HISTORY_SLOTS):
            continue
        error = 0
        energy = 0
        for predicted, actual in zip(result.predictions, target.coefficients):
            error += (predicted[0] - actual[0]) ** 2 + (predicted[1] - actual[1]) ** 2
            energy += actual[0] ** 2 + actual[1] ** 2
        errors[result.slot] = error / energy if energy else 0.0
    return errors


# Stimulus and expected files

OP_BEAT = 0x0
OP_IDLE = 0x1
OP_WRITE = 0x2
OP_READ = 0x3
OP_DRAIN = 0x4
OP_MAIN_RESET = 0x5
OP_APB_RESET = 0x6
OP_READY = 0x7
OP_FRAMES = 0x8
OP_END = 0xF

SETTLE_CYCLES = 400
STATUS_SETTLE_CYCLES = 600


class Scenario:
    """Builds the harness records and drives the model with the same actions."""

    def __init__(self):
        self.model = Csip()
        self.records = []

    def _record(self, op, aux, data):
        self.records.append((op << 76) | ((aux & 0xFFF) << 64) | (data & ((1 << 64) - 1)))

    def idle(self, cycles):
        self._record(OP_IDLE, 0, cycles)

    def write(self, addr, data, strb=0xF, settle=SETTLE_CYCLES):
        self.model.write(addr, data, strb)
        self._record(OP_WRITE, addr, (strb << 32) | (data & 0xFFFFFFFF))
        if settle:
            self.idle(settle)

    def read(self, addr, expected, mask=0xFFFFFFFF):
        self._record(OP_READ, addr, (mask << 32) | (expected & 0xFFFFFFFF))

    def beat(self, data, last):
        self.model.beat(data, last)
        self._record(OP_BEAT, int(bool(last)), data)

    def snapshot(self, beats, lasts=None, action=None):
        """action: (beat index, callable) run after that beat, e.g. an APB write."""
        if lasts is None:
            lasts = [i == len(beats) - 1 for i in range(len(beats))]
        for index, (data, last) in enumerate(zip(beats, lasts)):
            self.beat(data, last)
            if action is not None and action[0] == index:
                action[1]()

    def frames(self, count):
        """count one-beat frames with snap_last, zero data."""
        for _ in range(count):
            self.model.beat(0, True)
        self._record(OP_FRAMES, 0, count)

    def drain(self):
        self._record(OP_DRAIN, 0, len(self.model.results))

    def check_status(self, fill=True):
        self.drain()
        self.idle(STATUS_SETTLE_CYCLES)
        mask = 0xFFFF0007
        if fill and not self.model.restart_pending:
            mask |= 0xF0
        self.read(ADDR_STATUS, self.model.status(), mask)

    def main_reset(self):
        self.drain()
        self.model.main_reset()
        self._record(OP_MAIN_RESET, 0, 100)
        self.idle(SETTLE_CYCLES)

    def apb_reset(self):
        self.model.apb_reset()
        self._record(OP_APB_RESET, 0, 10)
        self.idle(SETTLE_CYCLES)

    def ready(self, percent):
        self._record(OP_READY, 0, percent)

    def end(self):
        self.drain()
        self._record(OP_END, 0, 0)

    def expected(self):
        lines = []
        for result in self.model.results:
            lines.extend(result.beats())
        return lines

    def save(self, prefix):
        directory = os.path.dirname(prefix)
        if directory:
            os.makedirs(directory, exist_ok=True)
        expected = self.expected()
        with open(prefix + '.stim', 'w') as handle:
            handle.write('// csip stimulus, generated by model/csip_model.py\n')
            for record in self.records:
                handle.write('%020x\n' % record)
        with open(prefix + '.expect', 'w') as handle:
            handle.write('// csip expected beats by slot and c, generated by model/csip_model.py\n')
            for word in expected:
                handle.write('%016x\n' % word)
        with open(prefix + '.meta', 'w') as handle:
            handle.write('// records, slots: generated by model/csip_model.py\n')
            handle.write('%08x\n%08x\n' % (len(self.records), len(self.model.results)))
        return len(self.records), len(self.model.results)


def configure(scenario, enable=1, d0=0, mu=RESET_MU):
    scenario.write(ADDR_STEP, mu, settle=0)
    scenario.write(ADDR_WINDOW, d0, settle=0)
    scenario.write(ADDR_CTRL, enable)


def build_steady(rng, slots, mu=RESET_MU):
    scenario = Scenario()
    d0 = rng.randrange(32)
    channel = Channel(rng, d0=d0)
    scenario.read(ADDR_STATUS, 0, 0x00000003)
    configure(scenario, d0=d0, mu=mu)
    for slot in range(slots):
        scenario.snapshot(channel.snapshot(slot))
    scenario.check_status()
    scenario.end()
    return scenario


def build_mixed(rng, slots):
    """Configuration changes, framing errors and backpressure at seeded places."""
    scenario = Scenario()
    d0 = rng.randrange(32)
    channel = Channel(rng, d0=d0)
    configure(scenario, d0=d0, mu=rng.choice([2, 3, 4]))
    scenario.ready(rng.choice([30, 60, 90]))

    events = ['mu', 'd0', 'early', 'missing', 'disable', 'restart', 'gaps', 'ready']
    rng.shuffle(events)
    # Each restart costs four slots of zero predictions, so events stand six slots apart.
    plan = {}
    spacing = max(6, slots // (len(events) + 1))
    for index, event in enumerate(events):
        slot = (index + 1) * spacing
        if slot < slots:
            plan.setdefault(slot, []).append(event)

    for slot in range(slots):
        beats = channel.snapshot(slot)
        lasts = None
        action = None
        for event in plan.get(slot, []):
            if event == 'mu':
                scenario.write(ADDR_STEP, rng.choice([1, 2, 4, 6]))
            elif event == 'd0':
                d0 = (d0 + rng.randrange(1, 32)) % 32
                scenario.write(ADDR_WINDOW, d0)
            elif event == 'early':
                cut = rng.randrange(1, BEATS - 1)
                beats = beats[:cut + 1]
                lasts = [i == cut for i in range(cut + 1)]
            elif event == 'missing':
                lasts = [False] * BEATS
            elif event == 'disable':
                point = rng.randrange(0, BEATS - 1)
                action = (point, lambda: scenario.write(ADDR_CTRL, 0))
            elif event == 'restart':
                point = rng.randrange(0, BEATS - 1)

                def restart():
                    scenario.write(ADDR_CTRL, 0, settle=0)
                    scenario.write(ADDR_CTRL, 1)
                action = (point, restart)
            elif event == 'gaps':
                scenario.idle(rng.randrange(1, 3000))
            elif event == 'ready':
                scenario.ready(rng.choice([5, 50, 100]))
        scenario.snapshot(beats, lasts, action)
        if scenario.model.reg_enable == 0:
            scenario.idle(200)
            scenario.write(ADDR_CTRL, 1)
        if lasts is not None:
            scenario.check_status()
            scenario.write(ADDR_STATUS, 2)
    scenario.ready(100)
    scenario.check_status()
    scenario.end()
    return scenario


def build_wrap(rng, slots):
    """Single-beat frames while disabled carry the slot count across 2^16."""
    scenario = Scenario()
    d0 = rng.randrange(32)
    channel = Channel(rng, d0=d0)
    configure(scenario, enable=0, d0=d0)
    scenario.frames(65536 - AHEAD - slots // 2)
    scenario.write(ADDR_CTRL, 1)
    for slot in range(slots):
        scenario.snapshot(channel.snapshot(slot))
    scenario.check_status()
    scenario.end()
    return scenario


def build_reset(rng, slots):
    """A reset of each domain alone between slots, with the history refilled after each."""
    scenario = Scenario()
    d0 = rng.randrange(32)
    channel = Channel(rng, d0=d0)
    configure(scenario, d0=d0, mu=2)
    third = max(1, slots // 3)
    for slot in range(slots):
        if slot == third:
            scenario.main_reset()
            scenario.check_status()
        if slot == 2 * third:
            scenario.drain()
            scenario.apb_reset()
            scenario.read(ADDR_STEP, RESET_MU)
            configure(scenario, d0=d0)
        scenario.snapshot(channel.snapshot(slot))
    scenario.check_status()
    scenario.end()
    return scenario


SCENARIOS = {
    'steady': build_steady,
    'mixed': build_mixed,
    'wrap': build_wrap,
    'reset': build_reset,
}


def convergence(seed, slots, mu=RESET_MU):
    """Prediction error by slot of the steady scenario, the one its vectors carry."""
    scenario = build_steady(random.Random(seed), slots, mu)
    return prediction_error(scenario.model.results)


def main(argv=None):
    parser = argparse.ArgumentParser(description='csip reference model')
    commands = parser.add_subparsers(dest='command', required=True)

    vectors = commands.add_parser('vectors', help='write stimulus and expected files')
    vectors.add_argument('--seed', type=int, default=1)
    vectors.add_argument('--slots', type=int, default=20)
    vectors.add_argument('--scenario', choices=sorted(SCENARIOS), default='mixed')
    vectors.add_argument('--out', required=True, help='path prefix of the .stim, .expect and .meta files')

    figure = commands.add_parser('convergence', help='print the prediction error by slot')
    figure.add_argument('--seed', type=int, default=1)
    figure.add_argument('--slots', type=int, default=60)
    figure.add_argument('--mu', type=int, default=RESET_MU)

    args = parser.parse_args(argv)
    if args.command == 'vectors':
        scenario = SCENARIOS[args.scenario](random.Random(args.seed), args.slots)
        records, slots = scenario.save(args.out)
        print('%s: %d records, %d good slots' % (args.out, records, slots))
    else:
        errors = convergence(args.seed, args.slots, args.mu)
        for slot in sorted(errors):
            print('%4d %.6f' % (slot, errors[slot]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
