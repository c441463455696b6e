#!/usr/bin/env python3
"""Known-answer checks of the reference model against floating point."""

import argparse
import math
import random
import sys

import os

import numpy as np

import bfw_model as model

LIMIT = 2.0**-13
rsqrt_table = model.RSQRT_TABLE
recip_table = model.RECIP_TABLE


def test_operators():
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -2
    assert model.rnd(-6, 2) == -1
    assert model.rnd(-7, 0) == -7
    assert model.sat16(40000) == 32767
    assert model.sat16(-32768) == -32767
    assert model.sat32(-2**31) == -(2**31 - 1)
    assert model.mag(-1) == 0
    assert model.mag(-32768) == 32767
    assert model.bitlen(0) == 0
    assert model.bitlen(32768) == 16
    assert model.expo([32767, -32768, 0]) == 0
    assert model.expo([-32769]) == 1
    assert model.expo([5, 2**30]) == 16


def test_tables():
    assert len(model.RSQRT_TABLE) == 96
    assert len(model.RECIP_TABLE) == 64
    for k, value in enumerate(model.RSQRT_TABLE):
        assert value == math.floor(2**15 / math.sqrt(1 + (k + 0.5) / 32) + 0.5)
    for k, value in enumerate(model.RECIP_TABLE):
        assert value == math.floor(2**15 / (1 + (k + 0.5) / 64) + 0.5)


def rsqrt_pieces(table):
    # m depends on F only through k and P, so it is constant between steps of P. The worst
    # error over all F therefore lies at the two ends of one of these pieces.
    points = []
    for k, y0 in enumerate(table):
        low = (k + 32) << 25
        high = (k + 33) << 25
        y2 = model.rnd(y0 * y0, 15)
        points += [low, high - 1]
        for step in range((low * y2) >> 30, (((high - 1) * y2) >> 30) + 2):
            edge = -(-((2 * step + 1) << 29) // y2)
            for f in (edge - 1, edge):
                if low <= f < high:
                    points.append(f)
    return points


def rsqrt_error(n, table):
    m, t = model.rsqrt(n, table)
    return abs(m * 2.0**-15 * 2.0**-t * math.sqrt(n) - 1)


def test_rsqrt_accuracy():
    worst = max(rsqrt_error(f, rsqrt_table) for f in rsqrt_pieces(rsqrt_table))
    assert worst < LIMIT, "rsqrt error 2^%.2f" % math.log2(worst)

    rng = random.Random(1)
    inputs = [1, 2, 3, 2**38 - 1] + [rng.randrange(1, 2**38) for _ in range(20000)]
    for t in range(19):
        inputs += [4**t - 1, 4**t, 4**t + 1, 2 * 4**t]
    worst = max(rsqrt_error(n, rsqrt_table) for n in inputs if 0 < n < 2**38)
    assert worst < LIMIT, "rsqrt error 2^%.2f" % math.log2(worst)
    assert model.rsqrt(0, rsqrt_table) == (0, 0)


def test_recip_accuracy():
    worst = 0.0
    for x in range(1, 2**15):
        m, t = model.recip(x, recip_table)
        assert m <= 32767
        worst = max(worst, abs(m * 2.0**-15 * 2.0**-t * x - 1))
    assert worst < LIMIT, "recip error 2^%.2f" % math.log2(worst)


def test_beats():
    rng = random.Random(2)
    snapshot = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(32)]
    beats = model.snapshot_to_beats(snapshot)
    assert model.beats_to_snapshots(beats) == [snapshot]
    assert model.snapshot_to_beats([(1, -1), (-32768, 2)] + [(0, 0)] * 30)[0] == 0x0002_8000_FFFF_0001


def to_complex(vector, scale):
    return np.array([complex(re, im) for re, im in vector]) / scale


def clean_user(rng, snaps, powers, noise):
    paths = []
    for _ in powers:
        step = rng.uniform(-3, 3)
        paths.append(np.exp(1j * step * np.arange(32)))
    snapshots = []
    for _ in range(snaps):
        x = sum(math.sqrt(p) * complex(rng.gauss(0, 1), rng.gauss(0, 1)) * path for p, path in zip(powers, paths))
        x = x + noise * np.array([complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(32)])
        snapshots.append(x)
    peak = max(max(abs(v.real), abs(v.imag)) for x in snapshots for v in x)
    return [[(round(v.real * 12000 / peak), round(v.imag * 12000 / peak)) for v in x] for x in snapshots]


def test_eigenvectors():
    rng = random.Random(3)
    snapshots = clean_user(rng, 8, [1.0, 0.2], 0.01)
    _, trace = model.run_job(snapshots, 1, 2, 8, 8, 0x1000, rsqrt_table, recip_table)
    user = trace["users"][0]
    r = np.array([[complex(*value) for value in row] for row in user["R16"]])
    r = (r + r.conj().T) / 2
    values, vectors = np.linalg.eigh(r)
    order = np.argsort(values)[::-1]
    for column in range(2):
        q = to_complex(user["Q"][column], 2**15)
        assert abs(np.linalg.norm(q) - 1) < 1e-3, "column %d norm %.6f" % (column, np.linalg.norm(q))
        overlap = abs(np.vdot(vectors[:, order[column]], q)) / np.linalg.norm(q)
        assert overlap > 1 - 1e-6, "column %d overlap %.6f" % (column, overlap)


def test_zero_forcing():
    rng = random.Random(4)
    snapshots = []
    for _ in range(4):
        snapshots += clean_user(rng, 8, [1.0, 0.5, 0.1], 0.05)
    alpha = 0x1000
    _, trace = model.run_job(snapshots, 4, 2, 8, 4, alpha, rsqrt_table, recip_table)
    q = np.array([to_complex(column, 2**15) for column in trace["Q"]]).T
    gram = q.conj().T @ q + alpha / 8192 * np.eye(q.shape[1])
    assert np.linalg.cond(gram) < 10
    expected = q @ np.linalg.inv(gram)
    w = np.array([to_complex(row, 2**12) for row in trace["W"]])
    error = np.max(np.abs(w - expected))
    assert error < 1e-3, "W error %.2e" % error


def test_rtl_tables():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl", "bfw_norm.sv")
    with open(path) as handle:
        assert model.format_sv_tables() in handle.read(), "tables in rtl/bfw_norm.sv are stale"


def test_zero_job():
    beats, trace = model.run_job([[(0, 0)] * 32] * 4, 2, 2, 2, 1, 0, rsqrt_table, recip_table)
    assert beats == [(27, 0)] * 64
    assert trace["D"] == [1, 1, 1, 1]


TESTS = [test_operators, test_tables, test_rsqrt_accuracy, test_recip_accuracy, test_beats,
         test_eigenvectors, test_zero_forcing, test_rtl_tables, test_zero_job]


def corrupt(table, index, delta):
    changed = list(table)
    changed[index] += delta
    return tuple(changed)


def main():
    global rsqrt_table, recip_table
    parser = argparse.ArgumentParser(description="reference model self-test")
    parser.add_argument("--corrupt", metavar="TABLE:INDEX:DELTA",
                        help="run with one table entry changed (rsqrt or recip), to see the checks fail")
    args = parser.parse_args()
    if args.corrupt:
        name, index, delta = args.corrupt.split(":")
        if name == "rsqrt":
            rsqrt_table = corrupt(rsqrt_table, int(index), int(delta))
        else:
            recip_table = corrupt(recip_table, int(index), int(delta))

    failed = 0
    for test in TESTS:
        try:
            test()
            print("PASS %s" % test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(TESTS) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
