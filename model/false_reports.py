#!/usr/bin/env python3
# =============================================================================
# false_reports.py : absent N_ID_2 in reports and candidates
# =============================================================================

import argparse
import importlib
import os
import sys
from concurrent.futures import ProcessPoolExecutor

# One thread a worker, so that workers use one core each
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

NOISE_RMS = 3.0
PEAK = 400
LENGTH = 1200
THRESH = 0x0200
ONE_PATH = ((0, 1.0),)
TWO_PATHS = ((0, 1.0), (4, 10.0 ** (-3.0 / 20.0)))
CHANNELS = (("one path", ONE_PATH), ("two paths", TWO_PATHS))
SNRS_DB = (6, 12, 18, 24, 30)

# Sites of two sectors, the second 3 dB weaker, through two equal paths that
# lie 6 or 8 samples apart, where the present sectors' second path raises an
# absent N_ID_2 at the peak the most
EQUAL_PATHS = (("equal, 6 late", ((0, 1.0), (6, 1.0))), ("equal, 8 late", ((0, 1.0), (8, 1.0))))

# Every 2.5 kHz from -20 to +20 kHz: the bin centres, the points between
# them and the band edges
FREQUENCIES_HZ = tuple(np.arange(-20e3, 20.01e3, 2.5e3))
DRAWS = 12
NOISE_DRAWS = 400


def load_model(folder):
    sys.path.insert(0, os.path.abspath(folder))
    return importlib.import_module("channel"), importlib.import_module("partition")


def received(folder, cells, seed, rng):
    channel, partition = load_model(folder)
    real, imag = channel.quantize(channel.received(LENGTH, cells, NOISE_RMS, rng))
    registers = partition.Registers(thresh=THRESH)
    registers.ctrl &= ~0x02
    return partition.run(real, imag, registers)


def one_sector(args):
    """Absent N_ID_2 in PSS reports and candidates, and reports 128 samples early."""
    folder, paths, snr, frequency, sectors, seed = args
    channel, _ = load_model(folder)
    rng = np.random.default_rng(seed)
    nid1 = int(rng.integers(0, 336))
    present = [int(nid2) for nid2 in rng.permutation(3)[:sectors]]
    cells = [channel.Cell(3 * nid1 + nid2, PEAK, frequency, snr - 3 * index, paths=paths)
             for index, nid2 in enumerate(present)]
    result = received(folder, cells, seed, rng)
    absent = [nid2 for nid2 in range(3) if nid2 not in present]
    in_reports = sum(any(r.mask >> nid2 & 1 for nid2 in absent) for r in result.reports)
    in_candidates = sum(any(c.mask >> nid2 & 1 for nid2 in absent) for c in result.candidates)
    early = sum(PEAK - 128 - 8 <= r.index <= PEAK - 128 + 8 for r in result.reports)
    return in_reports, in_candidates, early


def noise_only(args):
    folder, seed = args
    rng = np.random.default_rng(seed)
    result = received(folder, [], seed, rng)
    return len(result.reports), len(result.candidates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.dirname(os.path.abspath(__file__)),
                        help="folder of the reference model to run")
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()

    failures = 0
    print(f"{'channel':14s} {'SNR':>4s} {'sites':>6s} {'reports':>8s} {'candidates':>11s} {'early':>6s}")
    rows = [(name, paths, 1) for name, paths in CHANNELS] + [(name, paths, 2) for name, paths in EQUAL_PATHS]
    with ProcessPoolExecutor(max_workers=arguments.workers) as pool:
        for index, (name, paths, sectors) in enumerate(rows):
            for snr in SNRS_DB:
                jobs = [(arguments.model, paths, snr, frequency, sectors,
                         100000 * index + 1000 * snr + 50 * step + draw)
                        for step, frequency in enumerate(FREQUENCIES_HZ) for draw in range(DRAWS)]
                outcomes = list(pool.map(one_sector, jobs, chunksize=8))
                reports = sum(o[0] for o in outcomes)
                candidates = sum(o[1] for o in outcomes)
                early = sum(o[2] for o in outcomes)
                verdict = ""
                if reports or candidates or early:
                    failures += 1
                    verdict = "FAIL"
                print(f"{name:14s} {snr:4d} {len(jobs):6d} {reports:8d} {candidates:11d} {early:6d} {verdict}")

        outcomes = list(pool.map(noise_only, [(arguments.model, 900000 + seed) for seed in range(NOISE_DRAWS)]))
        reports = sum(o[0] for o in outcomes)
        candidates = sum(o[1] for o in outcomes)
        verdict = ""
        if reports or candidates:
            failures += 1
            verdict = "FAIL"
        print(f"noise only, {NOISE_DRAWS} draws of {LENGTH} samples: {reports} reports, {candidates} candidates {verdict}")
    print(f"rows failing: {failures} of {len(rows) * len(SNRS_DB) + 1}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
