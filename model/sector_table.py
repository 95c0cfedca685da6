#!/usr/bin/env python3
# =============================================================================
# sector_table.py : weaker sectors of a site at the usage thresholds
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

SITES = 200
NOISE_RMS = 3.0
SNR_DB = 18.0
PEAK = 300
LEVELS = (0, -3, -6)
ONE_PATH = ((0, 1.0),)
TWO_PATHS = ((0, 1.0), (4, 10.0 ** (-3.0 / 20.0)))
CHANNELS = (("one path", ONE_PATH), ("two paths", TWO_PATHS))

# Cells at a bin centre drawn at random, and anywhere within +/-20 kHz.
# Off the centres the search itself loses weak sectors (Ocalyn-CSE Design
# Specification, Section 3.3), so those rows are listed and not judged.
BIN_CENTRES = (-15e3, -5e3, 5e3, 15e3)

# THRESH at the usage floor and at its reset value, with the other
# registers at their reset values but for the AGC, which is off. The rows at
# 0x0400, the reset value of release 1.2.2, are listed and not judged.
THRESHOLDS = (("0x0200", 0x0200), ("reset", None), ("0x0400", 0x0400))


def load_model(folder):
    sys.path.insert(0, os.path.abspath(folder))
    return (importlib.import_module("channel"), importlib.import_module("partition"),
            importlib.import_module("top"))


MODEL = None


def site(args):
    """Per sector of one site: N_ID_2 in the candidate, and its PCI in an SSS result."""
    folder, paths, thresh, centred, seed = args
    channel, partition, top = load_model(folder)
    rng = np.random.default_rng(seed)
    nid1 = int(rng.integers(0, 336))
    if centred:
        frequency = BIN_CENTRES[int(rng.integers(0, 4))]
    else:
        frequency = float(rng.uniform(-20e3, 20e3))
    cells = [channel.Cell(3 * nid1 + nid2, PEAK, frequency, SNR_DB + level, paths=paths)
             for nid2, level in enumerate(LEVELS)]
    real, imag = channel.quantize(channel.received(1000, cells, NOISE_RMS, rng))
    registers = partition.Registers()
    registers.ctrl &= ~0x02
    if thresh is not None:
        registers.thresh = thresh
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.dirname(os.path.abspath(__file__)),
                        help="folder of the reference model to run")
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()

    print(f"{'frequency':10s} {'channel':10s} {'THRESH':7s} {'sector':>6s} {'missing':>8s} {'no PCI':>7s} {'wrong':>6s}")
    failures = 0
    judged = 0
    with ProcessPoolExecutor(max_workers=arguments.workers) as pool:
        for centred in (True, False):
            for index, (name, paths) in enumerate(CHANNELS):
                for label, thresh in THRESHOLDS:
                    jobs = [(arguments.model, paths, thresh, centred, 1000 * index + seed)
                            for seed in range(SITES)]
                    outcomes = list(pool.map(site, jobs, chunksize=10))
                    for sector, level in enumerate(LEVELS):
                        missing = sum(not o[0][sector] for o in outcomes)
                        no_pci = sum(not o[1][sector] for o in outcomes)
                        wrong = sum(o[2][sector] for o in outcomes)
                        judge = centred and label != "0x0400"
                        verdict = "" if judge else "listed"
                        if judge:
                            judged += 1
                            if missing or no_pci or wrong:
                                failures += 1
                                verdict = "FAIL"
                        frequency = "bin centre" if centred else "+/-20 kHz"
                        print(f"{frequency:10s} {name:10s} {label:7s} {level:4d}dB {missing:8d} {no_pci:7d} "
                              f"{wrong:6d} {verdict}")
    print(f"rows failing: {failures} of {judged} judged, {SITES} sites a row")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
