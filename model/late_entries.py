# =============================================================================
# late_entries.py : PCIs of candidate entries away from the peak
# =============================================================================

import os
import sys
from concurrent.futures import ProcessPoolExecutor

# One thread a worker, so that four workers use four cores
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import channel
import nr_sync
import partition
import top

DRAWS = 100
NOISE_RMS = 3.0
LEAD_SNR_DB = 18.0
ENTRY_SNR_DB = 17.0
THRESH = 0x0140
PEAK = 300
CHANNELS = {"one path": ((0, 1.0),), "two paths": ((0, 1.0), (4, 10.0 ** (-3.0 / 20.0)))}
REQUIRED = range(0, 10)


def draw(args):
    """One candidate: a cell at PEAK and one of another N_ID_2, 1 dB weaker, at PEAK + delay.

    The stronger cell gives the candidate's peak, so the weaker one is the
    entry under test, late for a positive delay and early for a negative one.
    Returns (entry found in the candidate, its offset, its PCI right, the
    leading cell's PCI right).
    """
    delay, paths, seed = args
    rng = np.random.default_rng(seed)
    lead_nid2, entry_nid2 = rng.permutation(3)[:2]
    lead_pci = 3 * int(rng.integers(0, 336)) + int(lead_nid2)
    entry_pci = 3 * int(rng.integers(0, 336)) + int(entry_nid2)
    lead_bin, entry_bin = rng.integers(0, 4, size=2)
    cells = [channel.Cell(lead_pci, PEAK, nr_sync.BIN_OFFSETS_HZ[lead_bin], LEAD_SNR_DB, paths=paths),
             channel.Cell(entry_pci, PEAK + delay, nr_sync.BIN_OFFSETS_HZ[entry_bin], ENTRY_SNR_DB, paths=paths)]
    real, imag = channel.quantize(channel.received(1000, cells, NOISE_RMS, rng))
    registers = partition.Registers(ctrl=0x01, thresh=THRESH)
    result = partition.run(real, imag, registers)
    candidate = next((c for c in result.candidates if PEAK - 16 < c.peak < PEAK + 16), None)
    if candidate is None or not candidate.mask >> entry_nid2 & 1:
        return False, None, False, False
    pss, sss = partition.symbol_windows(real, imag, candidate, registers.sss_offset)
    found = {r.pci % 3: r.pci for r in top.candidate_results(candidate, pss, sss)}
    offset = candidate.offsets[int(entry_nid2)] if hasattr(candidate, "offsets") else None
    return True, offset, found.get(int(entry_nid2)) == entry_pci, found.get(int(lead_nid2)) == lead_pci


def measure(delays, draws=DRAWS):
    rows = {}
    with ProcessPoolExecutor(max_workers=4) as pool:
        for name, paths in CHANNELS.items():
            for delay in delays:
                jobs = [(delay, paths, 1000 * (delay + 20) + seed) for seed in range(draws)]
                outcomes = list(pool.map(draw, jobs, chunksize=10))
                rows[name, delay] = outcomes
    return rows


def main():
    delays = list(range(-15, 16))
    rows = measure(delays)
    failures = 0
    print(f"{'channel':10s} {'delay':>5s} {'found':>5s} {'wrong':>5s} {'lead wrong':>10s}")
    for (name, delay), outcomes in rows.items():
        found = [o for o in outcomes if o[0]]
        wrong = sum(not o[2] for o in found)
        lead_wrong = sum(not o[3] for o in found)
        required = delay in REQUIRED
        verdict = ""
        if required and (wrong or lead_wrong or len(found) < len(outcomes)):
            failures += 1
            verdict = "FAIL"
        print(f"{name:10s} {delay:5d} {len(found):5d} {wrong:5d} {lead_wrong:10d} {verdict}")
    print(f"required rows (delays 0 to 9) failing: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
