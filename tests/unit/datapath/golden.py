#!/usr/bin/env python3
"""Integer golden of the beam and delay DFTs, with the stimulus and checks of the unit benches."""

import argparse
import math
import random
import sys


def sat16(value):
    return min(max(value, -32768), 32767)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def twiddle(m):
    angle = 2.0 * math.pi * m / 32
    return (round(16384 * math.cos(angle)), round(16384 * math.sin(angle)))


def times_twiddle(m, value):
    # T32[m] = C - jS, rounded by R14
    c, s = twiddle(m % 32)
    re = value[0] * c + value[1] * s
    im = value[1] * c - value[0] * s
    return (rnd(re, 14), rnd(im, 14))


def times_minus_j(power, value):
    re, im = value
    for _ in range(power % 4):
        re, im = im, -re
    return (re, im)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sign(power, value):
    return value if power % 2 == 0 else (-value[0], -value[1])


# Beam DFT

def beam_dft16(x):
    hidden = {}
    for n3 in range(4):
        for k1 in range(2):
            for k2 in range(2):
                g = (0, 0)
                for n1 in range(2):
                    for n2 in range(2):
                        term = times_minus_j(n2 * (k1 + 2 * k2), x[8 * n1 + 4 * n2 + n3])
                        g = add(g, sign(n1 * k1, term))
                hidden[(n3, k1, k2)] = times_twiddle(2 * ((n3 * (k1 + 2 * k2)) % 16), g)
    result = []
    for k in range(16):
        k1, k2, k3 = k % 2, (k // 2) % 2, k // 4
        a = (0, 0)
        for n3 in range(4):
            a = add(a, times_minus_j(n3 * k3, hidden[(n3, k1, k2)]))
        result.append((sat16(rnd(a[0], 4)), sat16(rnd(a[1], 4))))
    return result


# Delay DFT

def delay_dft32(y):
    hidden = {}
    for n in range(8):
        for k1 in range(2):
            for k2 in range(2):
                g = (0, 0)
                for n1 in range(2):
                    for n2 in range(2):
                        term = times_minus_j(n2 * (k1 + 2 * k2), y[16 * n1 + 8 * n2 + n])
                        g = add(g, sign(n1 * k1, term))
                hidden[(n, k1, k2)] = times_twiddle((n * (k1 + 2 * k2)) % 32, g)
    result = [None] * 32
    for k1 in range(2):
        for k2 in range(2):
            second = {}
            for m3 in range(2):
                for q1 in range(2):
                    for q2 in range(2):
                        g = (0, 0)
                        for m1 in range(2):
                            for m2 in range(2):
                                term = times_minus_j(m2 * (q1 + 2 * q2),
                                                     hidden[(4 * m1 + 2 * m2 + m3, k1, k2)])
                                g = add(g, sign(m1 * q1, term))
                        second[(m3, q1, q2)] = times_twiddle((4 * m3 * (q1 + 2 * q2)) % 32, g)
            for q1 in range(2):
                for q2 in range(2):
                    for q3 in range(2):
                        d = add(second[(0, q1, q2)], sign(q3, second[(1, q1, q2)]))
                        k = k1 + 2 * k2 + 4 * (q1 + 2 * q2 + 4 * q3)
                        result[k] = (sat16(rnd(d[0], 5)), sat16(rnd(d[1], 5)))
    return result


# Word packing

def pack_part(value):
    return value & 0xFFFF


def unpack_part(word):
    return word - 0x10000 if word & 0x8000 else word


def pack_word(pol0, pol1):
    return (pack_part(pol1[1]) << 48) | (pack_part(pol1[0]) << 32) | \
           (pack_part(pol0[1]) << 16) | pack_part(pol0[0])


def unpack_word(word):
    parts = [unpack_part((word >> (16 * i)) & 0xFFFF) for i in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3])


# Stimulus

def random_sample(rng, style):
    if style == "extreme":
        return (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
    if style == "small":
        return (rng.randint(-64, 64), rng.randint(-64, 64))
    if style == "ties":
        # odd multiples of 2^13 times an odd twiddle land exactly halfway in R14
        return (8192 * rng.randint(-4, 3), 8192 * rng.randint(-4, 3))
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def random_style(rng):
    return rng.choice(("full", "full", "extreme", "small", "ties"))


def beam_scenario(rng, snapshots):
    """Beats with gaps, long stalls and abandoned snapshots, one entry a cycle."""
    cycles = []

    def idle(count):
        cycles.extend([None] * count)

    for number in range(snapshots):
        mode = rng.choice(("burst", "gaps", "sparse", "abandon"))
        style = random_style(rng)
        stop = 1024
        if mode == "abandon":
            stop = rng.randint(1, 1023)
        for beat in range(stop):
            if mode == "gaps" and rng.random() < 0.3:
                idle(rng.randint(1, 4))
            if mode == "sparse" and rng.random() < 0.1:
                idle(rng.randint(1, 40))
            if mode == "abandon" and rng.random() < 0.05:
                idle(rng.randint(1, 30))
            word = pack_word(random_sample(rng, style), random_sample(rng, style))
            cycles.append((beat, word))
        if rng.random() < 0.5:
            idle(rng.choice((0, 1, 5, 17, 40, 80)))
    return cycles


def expected_frames(cycles):
    """Frames that complete, in order, as lists of (addr, word, last)."""
    frames = []
    current = []
    for entry in cycles:
        if entry is None:
            continue
        beat, word = entry
        if beat % 16 == 0:
            current = []
        current.append((beat, word))
        if beat % 16 == 15 and len(current) == 16:
            frames.append(frame_output(current))
            current = []
    return frames


def frame_output(frame):
    tag = frame[0][0] // 16
    subband, rx = tag // 2, tag % 2
    pols = [unpack_word(word) for _, word in frame]
    beams0 = beam_dft16([p[0] for p in pols])
    beams1 = beam_dft16([p[1] for p in pols])
    words = []
    for beam in range(16):
        addr = (beam * 2 + rx) * 32 + subband
        words.append((addr, pack_word(beams0[beam], beams1[beam])))
    return words, tag == 63


def write_beam(args):
    rng = random.Random(args.seed)
    cycles = beam_scenario(rng, args.snapshots)
    with open(args.out + "/beam_in.hex", "w") as handle:
        for entry in cycles:
            if entry is None:
                handle.write("0" * 19 + "\n")
            else:
                beat, word = entry
                handle.write("%03x%016x\n" % ((1 << 10) | beat, word))
    frames = expected_frames(cycles)
    with open(args.out + "/beam_expected.txt", "w") as handle:
        for words, last in frames:
            for addr, word in words:
                handle.write("%03x %016x\n" % (addr, word))
    print("beam: %d cycles, %d complete frames" % (len(cycles), len(frames)))


def check_beam(args):
    expected = []
    with open(args.out + "/beam_expected.txt") as handle:
        for line in handle:
            addr, word = line.split()
            expected.append((int(addr, 16), int(word, 16)))
    observed = []
    with open(args.out + "/beam_out.txt") as handle:
        for line in handle:
            addr, word, last = line.split()
            observed.append((int(addr, 16), int(word, 16), int(last)))
    errors = 0
    if len(observed) != len(expected):
        print("beam: %d words written, %d expected" % (len(observed), len(expected)))
        errors += 1
    frames = min(len(observed), len(expected)) // 16
    for frame in range(frames):
        want = sorted(expected[16 * frame:16 * frame + 16])
        got_words = observed[16 * frame:16 * frame + 16]
        got = sorted((addr, word) for addr, word, _ in got_words)
        if want != got:
            errors += 1
            if errors < 10:
                print("beam: frame %d differs" % frame)
                for w, g in zip(want, got):
                    if w != g:
                        print("  expected %03x %016x, got %03x %016x" % (w + g))
                        break
        lasts = [last for _, _, last in got_words]
        want_last = [1 if i == 15 and want[0][0] % 64 == 63 else 0 for i in range(16)]
        if lasts != want_last:
            errors += 1
            if errors < 10:
                print("beam: frame %d has out_last %s" % (frame, lasts))
    print("beam: %d frames compared, %d errors" % (frames, errors))
    return errors


# Delay DFT

def write_delay(args):
    rng = random.Random(args.seed)
    with open(args.out + "/delay_in.hex", "w") as stimulus, \
            open(args.out + "/delay_expected.txt", "w") as expected:
        for slot in range(args.slots):
            d0 = rng.randint(0, 31)
            style = random_style(rng)
            stimulus.write("%02x\n" % d0)
            words = [pack_word(random_sample(rng, style), random_sample(rng, style))
                     for _ in range(1024)]
            for word in words:
                stimulus.write("%016x\n" % word)
            for frame in range(32):
                pols = [unpack_word(words[frame * 32 + sb]) for sb in range(32)]
                taps0 = delay_dft32([p[0] for p in pols])
                taps1 = delay_dft32([p[1] for p in pols])
                for tap in range(8):
                    delay = (d0 + tap) % 32
                    expected.write("%02x %016x\n" % (frame * 8 + tap,
                                                     pack_word(taps0[delay], taps1[delay])))
    print("delay: %d slots" % args.slots)


def check_delay(args):
    expected = []
    with open(args.out + "/delay_expected.txt") as handle:
        for line in handle:
            addr, word = line.split()
            expected.append((int(addr, 16), int(word, 16)))
    observed = []
    with open(args.out + "/delay_out.txt") as handle:
        for line in handle:
            fields = line.split()
            observed.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16)))
    errors = 0
    slots = len(expected) // 256
    for slot in range(slots):
        want = sorted(expected[256 * slot:256 * slot + 256])
        got = sorted((addr, word) for number, addr, word in observed if number == slot)
        if want != got:
            errors += 1
            print("delay: slot %d differs (%d words)" % (slot, len(got)))
            for w, g in zip(want, got):
                if w != g:
                    print("  expected %02x %016x, got %02x %016x" % (w + g))
                    break
    extra = [entry for entry in observed if entry[0] >= slots]
    if extra:
        errors += 1
        print("delay: %d words outside a slot" % len(extra))
    print("delay: %d slots compared, %d errors" % (slots, errors))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("beam", "check-beam", "delay", "check-delay"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snapshots", type=int, default=6)
    parser.add_argument("--slots", type=int, default=4)
    parser.add_argument("--out", default=".")
    args = parser.parse_args()
    if args.command == "beam":
        write_beam(args)
    elif args.command == "delay":
        write_delay(args)
    elif args.command == "check-beam":
        sys.exit(1 if check_beam(args) else 0)
    else:
        sys.exit(1 if check_delay(args) else 0)


if __name__ == "__main__":
    main()
