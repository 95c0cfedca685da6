#!/usr/bin/env python3
# =============================================================================
# two_sites.py : PCIs of two sites that share a candidate window
# =============================================================================

import os
import sys
from concurrent.futures import ProcessPoolExecutor

# One thread a worker, so that workers use one core each
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import channel
import partition
import top

DRAWS = 100
NOISE_RMS = 3.0
SNR_DB = 18.0
PEAK = 300
LEVELS = (0, -3, -6)
TWO_PATHS = ((0, 1.0), (4, 10.0 ** (-3.0 / 20.0)))
SPACINGS = (0, 1, 3, 6, 10, 15)
SECOND_LEVELS_DB = (-3, 3)
BINS_HZ = ((5e3, 5e3), (15e3, -15e3))
RATIOS = (0, 5)


def draw(args):
    """PCIs of both sites found, and PCIs reported that neither site has."""
    spacing, second_level, frequencies, ratio, seed = args
    rng = np.random.default_rng(seed)
    first_nid1, second_nid1 = (int(n) for n in rng.choice(336, 2, replace=False))
    cells = [channel.Cell(3 * first_nid1 + nid2, PEAK, frequencies[0], SNR_DB + level, paths=TWO_PATHS)
             for nid2, level in enumerate(LEVELS)]
    cells += [channel.Cell(3 * second_nid1 + nid2, PEAK + spacing, frequencies[1], SNR_DB + second_level + level,
                           paths=TWO_PATHS) for nid2, level in enumerate(LEVELS)]
    real, imag = channel.quantize(channel.received(1000, cells, NOISE_RMS, rng))
    registers = partition.Registers(sector_ratio=ratio)
    registers.ctrl &= ~0x02
    truth = {cell.pci for cell in cells}
    reported = []
    for candidate in partition.run(real, imag, registers).candidates:
        if PEAK - 16 < candidate.peak < PEAK + 32:
            pss, sss = partition.symbol_windows(real, imag, candidate, registers.sss_offset)
            reported += [result.pci for result in top.candidate_results(candidate, pss, sss)]
    return len(truth & set(reported)), sum(pci not in truth for pci in reported), len(reported)


def main():
    print(f"{'bins, kHz':10s} {'second':>6s} {'spacing':>7s} " +
          " ".join(f"{'ratio ' + str(r) + ': right, wrong of searches':>36s}" for r in RATIOS))
    with ProcessPoolExecutor(max_workers=4) as pool:
        for frequencies in BINS_HZ:
            for second_level in SECOND_LEVELS_DB:
                for spacing in SPACINGS:
                    cells = []
                    for ratio in RATIOS:
                        jobs = [(spacing, second_level, frequencies, ratio, 10000 * spacing + seed)
                                for seed in range(DRAWS)]
                        outcomes = list(pool.map(draw, jobs, chunksize=10))
                        right = sum(o[0] for o in outcomes)
                        wrong = sum(o[1] for o in outcomes)
                        searches = sum(o[2] for o in outcomes)
                        cells.append(f"{right:4d} of {6 * DRAWS}, {wrong:3d} of {searches:3d}")
                    label = f"{frequencies[0] / 1e3:+.0f} {frequencies[1] / 1e3:+.0f}"
                    print(f"{label:10s} {second_level:+4d}dB {spacing:7d} " + " ".join(f"{c:>36s}" for c in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
