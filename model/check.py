#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check.py  Self-check of the reference model and its outputs
# ----------------------------------------------------------------------------

import argparse
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dbe_model as dbe  # noqa: E402
import generate  # noqa: E402

failures = []


def expect(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def check_prbs():
    seeds = dbe.prbs_seeds()
    expect(all(s != 0 for s in seeds) and len(set(seeds)) == len(seeds),
           "PRBS seeds non-zero and distinct")

    state = seeds[2]
    reference = []
    for _ in range(64):
        reference.append(((state >> 22) ^ (state >> 17)) & 1)
        state = dbe.prbs_step(state)
    expect(list(dbe.dither_bits(seeds[2], 8)) == reference, "dither bits follow the PRBS step")

    state = seeds[0]
    for _ in range(dbe.PRBS_PERIOD // dbe.MAX_CHANNELS):
        state = dbe.prbs_step(state)
    expect(state == seeds[1], "seed 1 lies 2^23/5 steps after seed 0")


def check_cic():
    generator = generate.SplitMix(7)
    x = np.array([generator.below(59389) - 32764 for _ in range(8 * 600)], dtype=np.int64)
    x[:800] = -32764
    x[800:1600] = 26621
    fir = dbe.cic_fir(x)
    expect(np.array_equal(fir, dbe.cic_block(x)), "block comb-integrator equals the FIR definition")
    expect(fir.min() >= -(1 << 27) and fir.max() < 1 << 27, "comb-integrator output fits 28 bits")
    expect(dbe.cic_coefficients().sum() == 4096 and len(dbe.cic_coefficients()) == 29,
           "comb-integrator has 29 taps summing to 4096")


def check_halfband():
    taps = dbe.halfband_design()
    odd = [taps[i] for i in range(1, 31, 2) if i != 15]
    expect(taps.sum() == 1 << 17 and taps[15] == 1 << 16 and not any(odd)
           and np.array_equal(taps, taps[::-1]), "half-band taps symmetric, sum 2^17")
    f, response = dbe.halfband_response(taps)
    stop = 20 * np.log10(response[f >= 0.325].max())
    ripple = 20 * np.log10(response[f <= 0.175])
    expect(stop < -70.0, f"half-band stopband {stop:.1f} dB")
    expect(np.abs(ripple).max() < 0.01, f"half-band passband ripple {np.abs(ripple).max():.4f} dB")


def check_level():
    u = np.array([0, (1 << 19) - 1, 1 << 19, -(1 << 19), (1 << 27) - 1, -(1 << 27)])
    expect(list(dbe.level(u)) == [0, 0, 1, 1, 255, 255], "level word and overflow code")


# ----------------------------------------------------------------------------
# Calibration
# ----------------------------------------------------------------------------

def check_calibration(periods, inject_sign, step=4, offset=24):
    cycles = periods * dbe.CAL_PERIOD
    gains = generate.stage2_gains(0)
    modulator = dbe.Modulator(gains, round_trip=generate.ROUND_TRIP, inject_sign=inject_sign)
    dither = dbe.dither_bits(dbe.prbs_seeds()[0], cycles)
    n = generate.sample_index(cycles)
    signal = generate.to_units(0.5 * np.sin(2 * np.pi * n / 5000.0))
    code1, code2 = modulator.run(signal, dither)

    target = modulator.true_weights()
    weights = [int(round(t)) + (offset if p % 2 else -offset) for p, t in enumerate(target)]
    history = []
    for period in range(periods):
        rows = slice(period * dbe.CAL_PERIOD, (period + 1) * dbe.CAL_PERIOD)
        x = np.zeros(cycles * dbe.PHASES, dtype=np.int64)
        x[rows.start * 8:rows.stop * 8] = dbe.recombine(code1[rows], code2[rows], weights)
        acc = dbe.correlate(x, dither, generate.ROUND_TRIP, rows.start)
        weights = dbe.weight_step(weights, acc, step)
        history.append(weights)
        print(f"      period {period}: {weights}")

    settled = np.mean(history[-3:], axis=0)
    error = np.abs(settled - np.array(target))
    print(f"      true weights {[round(t, 1) for t in target]}")
    expect(error.max() <= 10.0,
           f"weights converge from {offset} off at align {generate.ROUND_TRIP} "
           f"(worst error {error.max():.1f})")


# ----------------------------------------------------------------------------
# Committed outputs
# ----------------------------------------------------------------------------

def check_outputs(root):
    with tempfile.TemporaryDirectory() as scratch:
        os.makedirs(os.path.join(scratch, "rtl"))
        taps = dbe.halfband_design()
        generate.write_package(os.path.join(scratch, "rtl", "dbe_pkg.sv"), taps)
        names = [os.path.join("rtl", "dbe_pkg.sv")]
        os.makedirs(os.path.join(scratch, "tests", "cases"))
        for case in generate.CASES:
            generate.write_case(os.path.join(scratch, "tests", "cases"), case, taps)
        for entry in sorted(os.listdir(os.path.join(scratch, "tests", "cases"))):
            names.append(os.path.join("tests", "cases", entry))
        for name in names:
            committed = os.path.join(root, name)
            fresh = os.path.join(scratch, name)
            same = os.path.exists(committed) and open(committed).read() == open(fresh).read()
            expect(same, f"{name} matches the model")


def read_rows(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def four_channel_words(words):
    lanes = [(word >> (16 * lane)) & 0xFFFF for word in words for lane in range(4)]
    times = [lanes[first:first + 4] for first in range(0, len(lanes), 5)]
    return [sum(value << (16 * lane) for lane, value in enumerate(t)) for t in times]


# A copy of the sources for a derived release holds no tests folder, so the
# cases are taken from the nearest folder above the root that holds them
def cases_root(root, folder):
    base = os.path.abspath(root)
    while not os.path.isdir(os.path.join(base, folder)) and os.path.dirname(base) != base:
        base = os.path.dirname(base)
    return base


def check_four_channel(root):
    folder = generate.CASE_FOLDERS[4]
    root = cases_root(root, folder)
    with tempfile.TemporaryDirectory() as scratch:
        taps = dbe.halfband_design()
        os.makedirs(os.path.join(scratch, folder))
        for case in generate.CASES:
            generate.write_case(os.path.join(scratch, folder), case, taps, 4)
        for entry in sorted(os.listdir(os.path.join(scratch, folder))):
            name = os.path.join(folder, entry)
            committed = os.path.join(root, name)
            fresh = os.path.join(scratch, name)
            same = os.path.exists(committed) and open(committed).read() == open(fresh).read()
            expect(same, f"{name} matches the model")

    # Channels 0 to 3 keep their codes, dither seeds and samples at four channels
    five = os.path.join(root, generate.CASE_FOLDERS[5])
    four = os.path.join(root, folder)
    for case in generate.CASES:
        paths = [os.path.join(base, f"{case}_{kind}.hex")
                 for base in (five, four) for kind in ("code1", "code2", "dither", "level", "bb_out")]
        if not all(os.path.exists(p) for p in paths):
            expect(False, f"{case}: both sets present")
            continue
        rows = [read_rows(p) for p in paths]
        same = True
        for index, bits in enumerate((128, 96, 32, 32)):
            same &= [row & ((1 << bits) - 1) for row in rows[index]] == rows[5 + index]
        same &= four_channel_words(rows[4]) == rows[9]
        expect(same, f"{case}: the four-channel case is channels 0 to 3 of the five-channel case")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Check the model and the files it wrote.")
    parser.add_argument("--root", default=root, help="repository root to compare")
    parser.add_argument("--periods", type=int, default=10, help="calibration periods")
    parser.add_argument("--inject-sign", type=int, default=1, choices=(1, -1),
                        help="dither injection sign of the modulator")
    parser.add_argument("--quick", action="store_true", help="skip the calibration run")
    args = parser.parse_args()

    check_prbs()
    check_cic()
    check_halfband()
    check_level()
    if not args.quick:
        check_calibration(args.periods, args.inject_sign)
    check_outputs(args.root)
    check_four_channel(args.root)

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
