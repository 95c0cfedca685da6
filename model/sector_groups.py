#!/usr/bin/env python3
# =============================================================================
# sector_groups.py : co-sited sectors with one or several N_ID_1
# =============================================================================

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

# One thread a worker, so that workers use one core each
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import channel
import nr_sync
import partition
import top

NOISE_RMS = 3.0
SNR_DB = 18.0
PEAK = 300
LEVELS = (0, -3, -6)
ONE_PATH = ((0, 1.0),)
BIN_CENTRES = (-15e3, -5e3, 5e3, 15e3)

# The draw of model run sector_table at a bin centre on one path, registers
# at reset but for the AGC, which is off. Only the N_ID_1 of the sectors
# differs between the two rows.
GROUPS = (("one for all three", False), ("drawn for each sector", True))


def site(args):
    """Per sector of one site: in its candidate, right PCI found, wrong PCI found."""
    each, seed = args
    rng = np.random.default_rng(seed)
    if each:
        groups = [int(n) for n in rng.choice(336, 3, replace=False)]
    else:
        groups = [int(rng.integers(0, 336))] * 3
    frequency = BIN_CENTRES[int(rng.integers(0, 4))]
    cells = [channel.Cell(3 * nid1 + nid2, PEAK, frequency, SNR_DB + level, paths=ONE_PATH)
             for nid2, (nid1, level) in enumerate(zip(groups, LEVELS))]
    real, imag = channel.quantize(channel.received(1000, cells, NOISE_RMS, rng))
    registers = partition.Registers()
    registers.ctrl &= ~0x02
    candidates = [c for c in partition.run(real, imag, registers).candidates
                  if PEAK - 16 < c.peak < PEAK + 16]
    in_candidate = [any(c.mask >> cell.nid2 & 1 for c in candidates) for cell in cells]
    reported = set()
    for candidate in candidates:
        pss, sss = partition.symbol_windows(real, imag, candidate, registers.sss_offset)
        reported.update(result.pci for result in top.candidate_results(candidate, pss, sss))
    right = [cell.pci in reported for cell in cells]
    wrong = [any(pci % 3 == cell.nid2 and pci != cell.pci for pci in reported) for cell in cells]
    return in_candidate, right, wrong


def cross_sums():
    """Sums over the 127 tones of another sector's SSS against a sector's own, by N_ID_1 shared or not."""
    matrices = [nr_sync.sss_matrix(nid2) for nid2 in range(3)]
    shared = set()
    apart = set()
    for own in range(3):
        for other in range(3):
            if other == own:
                continue
            sums = matrices[other] @ matrices[own].T
            shared.update(int(value) for value in np.diag(sums))
            apart.update(int(value) for value in sums[~np.eye(336, dtype=bool)])
    return sorted(shared), sorted(apart)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sites", type=int, default=20000)
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()

    shared, apart = cross_sums()
    print(f"another sector's SSS against the right N_ID_1, of 127: shared N_ID_1 {shared}, different N_ID_1 {apart}")

    print(f"{'N_ID_1 of the sectors':24s} {'sector':>6s} {'missing':>8s} {'no PCI':>7s} {'wrong':>6s}")
    with ProcessPoolExecutor(max_workers=arguments.workers) as pool:
        for index, (label, each) in enumerate(GROUPS):
            jobs = [(each, 100000 * index + seed) for seed in range(arguments.sites)]
            outcomes = list(pool.map(site, jobs, chunksize=50))
            for sector, level in enumerate(LEVELS):
                missing = sum(not o[0][sector] for o in outcomes)
                no_pci = sum(not o[1][sector] for o in outcomes)
                wrong = sum(o[2][sector] for o in outcomes)
                print(f"{label:24s} {level:4d}dB {missing:8d} {no_pci:7d} {wrong:6d}")
    print(f"{arguments.sites} sites a row, one path, strongest sector {SNR_DB:.0f} dB over noise of "
          f"{NOISE_RMS:.0f} units, cells at a bin centre")
    return 0


if __name__ == "__main__":
    sys.exit(main())
