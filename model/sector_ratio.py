#!/usr/bin/env python3
# =============================================================================
# sector_ratio.py : magnitude ratios at a candidate's peak sample
# =============================================================================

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

NOISE_RMS = 3.0
SNR_DB = 18.0
PEAK = 300
THRESH = 0x0200
LEVELS = (0, -3, -6)
ONE_PATH = ((0, 1.0),)
TWO_PATHS = ((0, 1.0), (4, 10.0 ** (-3.0 / 20.0)))
CHANNELS = (("one path", ONE_PATH), ("two paths", TWO_PATHS))
SITE_FREQUENCIES_HZ = (5e3, 10e3, -12e3)
SITES = 400
ABSENT_SNRS_DB = (12, 18, 24, 30)
ABSENT_DRAWS = 30


def ratios_at_peak(real, imag, first, last):
    """M / L of each N_ID_2 at the sample of the largest detected magnitude in [first, last)."""
    table = nr_sync.replica_table()
    magnitude, energy = partition.correlate(partition.scale_to_6bit(real), partition.scale_to_6bit(imag), *table)
    _, best, detected = partition.detect(magnitude, energy, THRESH)
    lead = np.where(detected, best, 0).max(axis=1)
    samples = np.flatnonzero(lead[first:last]) + first
    if len(samples) == 0:
        return None
    peak = samples[np.argmax(lead[samples])]
    return best[peak] / lead[peak]


def site(args):
    paths, frequency, seed = args
    rng = np.random.default_rng(seed)
    nid1 = int(rng.integers(0, 336))
    cells = [channel.Cell(3 * nid1 + nid2, PEAK, frequency, SNR_DB + level, paths=paths)
             for nid2, level in enumerate(LEVELS)]
    real, imag = channel.quantize(channel.received(1000, cells, NOISE_RMS, rng))
    return ratios_at_peak(real, imag, PEAK - 20, PEAK + 30)


def absent(args):
    paths, snr, frequency, seed = args
    rng = np.random.default_rng(seed)
    pci = int(rng.integers(0, 1008))
    cells = [channel.Cell(pci, PEAK, frequency, snr, paths=paths)]
    real, imag = channel.quantize(channel.received(1000, cells, NOISE_RMS, rng))
    ratios = ratios_at_peak(real, imag, 0, 1000)
    if ratios is None:
        return 0.0
    return float(max(ratios[nid2] for nid2 in range(3) if nid2 != pci % 3))


def equal_sectors(args):
    """Largest M^2 / E of a site of three equal sectors."""
    paths, snr, seed = args
    rng = np.random.default_rng(seed)
    nid1 = int(rng.integers(0, 336))
    frequency = nr_sync.BIN_OFFSETS_HZ[int(rng.integers(0, 4))]
    cells = [channel.Cell(3 * nid1 + nid2, PEAK, frequency, snr, paths=paths) for nid2 in range(3)]
    real, imag = channel.quantize(channel.received(1000, cells, NOISE_RMS, rng))
    table = nr_sync.replica_table()
    magnitude, energy = partition.correlate(partition.scale_to_6bit(real), partition.scale_to_6bit(imag), *table)
    window = slice(PEAK - 20, PEAK + 30)
    return float(np.max(magnitude[window].astype(float) ** 2 / np.maximum(energy[window], 1)[:, None]))


def main():
    with ProcessPoolExecutor(max_workers=4) as pool:
        for index, (name, paths) in enumerate(CHANNELS):
            jobs = [(paths, frequency, 100000 * index + 1000 * step + seed)
                    for step, frequency in enumerate(SITE_FREQUENCIES_HZ) for seed in range(SITES)]
            outcomes = [o for o in pool.map(site, jobs, chunksize=20) if o is not None]
            for nid2 in (1, 2):
                values = np.array([o[nid2] for o in outcomes])
                print(f"{name:10s} sector at {LEVELS[nid2]:3d} dB, {len(values)} sites: lowest {values.min():.3f}, "
                      f"1st percentile {np.percentile(values, 1):.3f}, median {np.median(values):.3f}")
            jobs = [(paths, snr, frequency, 200000 + 100000 * index + 1000 * snr + int(frequency / 1e3 + 20) * 40 + draw)
                    for snr in ABSENT_SNRS_DB for frequency in np.arange(-20e3, 20.01e3, 1e3)
                    for draw in range(ABSENT_DRAWS)]
            values = np.array(list(pool.map(absent, jobs, chunksize=20)))
            print(f"{name:10s} absent N_ID_2, {len(values)} sites: highest {values.max():.3f}, "
                  f"99.9th percentile {np.percentile(values, 99.9):.3f}")
            for snr in (18, 24):
                jobs = [(paths, snr, 500000 + 100000 * index + 1000 * snr + seed) for seed in range(SITES)]
                values = np.array(list(pool.map(equal_sectors, jobs, chunksize=20)))
                print(f"{name:10s} three equal sectors at {snr} dB, {SITES} sites: largest M^2/E "
                      f"{values.max():.0f}, median {np.median(values):.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
