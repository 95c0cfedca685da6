# =============================================================================
# site_table.py : co-sited sectors through the partition and the search
# =============================================================================

import os
import sys
from concurrent.futures import ProcessPoolExecutor

# One thread a worker, so that four workers use four cores
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import channel
import partition
import top

SITES = 200
NOISE_RMS = 3.0
SNR_DB = 18.0
THRESH = 0x0140
PEAK = 300
ONE_PATH = ((0, 1.0),)
TWO_PATHS = ((0, 1.0), (4, 10.0 ** (-3.0 / 20.0)))
HALF_SAMPLE = ((0, 1.0), (1, 1.0))

CASES = [
    ("One path, 0, -3 and -6 dB", (0, -3, -6), ONE_PATH, 5e3, (0, 0, 0)),
    ("One path, equal sectors", (0, 0, 0), ONE_PATH, 5e3, (0, 0, 0)),
    ("Two paths, 0, -3 and -6 dB", (0, -3, -6), TWO_PATHS, 5e3, (0, 0, 0)),
    ("Two paths, equal sectors", (0, 0, 0), TWO_PATHS, 5e3, (0, 0, 0)),
    ("One path, 0, -3 and -6 dB, 5 kHz residual offset", (0, -3, -6), ONE_PATH, 10e3, (0, 0, 0)),
    ("Two paths, 0, -3 and -6 dB, 5 kHz residual offset", (0, -3, -6), TWO_PATHS, 10e3, (0, 0, 0)),
    ("One path, equal, sectors 0, 2 and 4 samples late", (0, 0, 0), ONE_PATH, 5e3, (0, 2, 4)),
    ("Timing between samples, equal sectors", (0, 0, 0), HALF_SAMPLE, 5e3, (0, 0, 0)),
    ("Timing between samples, 0, -3 and -6 dB", (0, -3, -6), HALF_SAMPLE, 5e3, (0, 0, 0)),
]


def jobs_of(candidate):
    """Transforms that the top runs for a candidate, by either model's rule."""
    if hasattr(top, "candidate_jobs"):
        return len(top.candidate_jobs(candidate))
    return len({candidate.bins[nid2] for nid2 in candidate.nid2_list()})


def site(args):
    """Wrong PCIs, sectors missing from the candidate and the weakest detected sector's phase margin."""
    levels, paths, frequency, delays, seed = args
    rng = np.random.default_rng(seed)
    nid1 = int(rng.integers(0, 336))
    cells = [channel.Cell(3 * nid1 + nid2, PEAK + delay, frequency, SNR_DB + level, paths=paths)
             for nid2, (level, delay) in enumerate(zip(levels, delays))]
    real, imag = channel.quantize(channel.received(1000, cells, NOISE_RMS, rng))
    registers = partition.Registers(ctrl=0x01, thresh=THRESH)
    candidates = [c for c in partition.run(real, imag, registers).candidates if PEAK - 16 < c.peak < PEAK + 16]
    found = {}
    jobs = sum(jobs_of(candidate) for candidate in candidates)
    for candidate in candidates:
        pss, sss = partition.symbol_windows(real, imag, candidate, registers.sss_offset)
        for result in top.candidate_results(candidate, pss, sss):
            found.setdefault(result.pci % 3, result)
    missed = sum(cell.nid2 not in found for cell in cells)
    wrong = sum(cell.nid2 in found and found[cell.nid2].pci != cell.pci for cell in cells)
    detected = [(c, level) for c, level in zip(cells, levels) if c.nid2 in found]
    weakest = min(level for _, level in detected) if detected else None
    margins = [found[c.nid2].margin if found[c.nid2].pci == c.pci else 0.0 for c, level in detected if level == weakest]
    return wrong, min(margins) if margins else 0.0, len(candidates), missed, jobs


def main():
    print(f"{'case':52s} {'wrong':>5s} {'margin':>6s} {'split':>5s} {'missed':>6s} {'jobs':>5s}")
    with ProcessPoolExecutor(max_workers=4) as pool:
        for index, (name, levels, paths, frequency, delays) in enumerate(CASES):
            jobs = [(levels, paths, frequency, delays, 10000 * index + seed) for seed in range(SITES)]
            outcomes = list(pool.map(site, jobs, chunksize=10))
            wrong = sum(o[0] for o in outcomes)
            margin = np.percentile([o[1] for o in outcomes], 5)
            split = sum(o[2] != 1 for o in outcomes)
            missed = sum(o[3] for o in outcomes)
            jobs = sum(o[4] for o in outcomes) / SITES
            print(f"{name:52s} {wrong:5d} {margin:6.2f} {split:5d} {missed:6d} {jobs:5.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
