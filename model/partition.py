# =============================================================================
# partition.py : bit-exact model of one cse_channel partition
# =============================================================================

from dataclasses import dataclass, field

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

import nr_sync

INDEX_MASK = (1 << 24) - 1
CANDIDATE_WINDOW = 16
PENDING_LIMIT = 2
HISTORY_DEPTH = 512
AGC_BLOCK = 256
SSS_OFFSET_MIN = 128
SSS_OFFSET_MAX = 380


# Registers

REGISTER_RESET = {
    0x00: 0x03,
    0x01: 0x00,
    0x02: 0x02,
    0x03: 0x12,
    0x04: 0x01,
    0x05: 0x20,
    0x06: 0x08,
    0x07: 0x20,
    0x08: 0x05,
}

REGISTER_WIDTH = {0x00: 0x03, 0x04: 0x01, 0x07: 0x3F, 0x08: 0x0F}

COMMIT = 0x0F


@dataclass
class Registers:
    ctrl: int = 0x03
    thresh: int = 0x0200
    sss_offset: int = nr_sync.DEFAULT_SSS_OFFSET
    agc_target: int = 0x20
    agc_band: int = 0x08
    gain_init: int = 0x20
    sector_ratio: int = 0x05

    @property
    def search_enable(self):
        return bool(self.ctrl & 1)

    @property
    def agc_enable(self):
        return bool(self.ctrl & 2)

    @classmethod
    def from_writes(cls, writes):
        """Ring writes (address, data) of one node; only committed values count."""
        ring = dict(REGISTER_RESET)
        core = dict(REGISTER_RESET)
        for address, data in writes:
            if address == COMMIT:
                core = dict(ring)
            elif address in ring:
                ring[address] = data & REGISTER_WIDTH.get(address, 0xFF)
        offset = (core[0x04] << 8) | core[0x03]
        return cls(
            ctrl=core[0x00],
            thresh=(core[0x02] << 8) | core[0x01],
            sss_offset=min(SSS_OFFSET_MAX, max(SSS_OFFSET_MIN, offset)),
            agc_target=core[0x05],
            agc_band=core[0x06],
            gain_init=core[0x07],
            sector_ratio=core[0x08],
        )


# Records

@dataclass
class PssReport:
    index: int
    mask: int
    bins: tuple
    magnitudes: tuple

    def encode(self):
        word = (self.index & INDEX_MASK) << 33 | self.mask << 30
        for nid2 in range(3):
            if self.mask >> nid2 & 1:
                entry = self.bins[nid2] << 8 | min(255, self.magnitudes[nid2] >> 8)
                word |= entry << (10 * nid2)
        return word


@dataclass
class Candidate:
    peak: int
    mask: int
    bins: tuple
    formed: int
    copied: int = -1
    offsets: tuple = (0, 0, 0)

    def encode(self):
        word = (self.peak & INDEX_MASK) << 9 | self.mask << 6
        for nid2 in range(3):
            if self.mask >> nid2 & 1:
                word |= self.bins[nid2] << (2 * nid2)
                word |= (self.offsets[nid2] & 0x1F) << (33 + 5 * nid2)
        return word

    def nid2_list(self):
        return [nid2 for nid2 in range(3) if self.mask >> nid2 & 1]


@dataclass
class PartitionResult:
    reports: list = field(default_factory=list)
    candidates: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    unfinished: list = field(default_factory=list)
    gains: list = field(default_factory=list)
    magnitude: np.ndarray = None
    energy: np.ndarray = None


# Datapath

def scale_to_6bit(raw):
    return np.clip((np.asarray(raw, dtype=np.int64) + 2) >> 2, -32, 31)


def correlate(real6, imag6, replica_real, replica_imag):
    """Magnitudes (N, 12) and window energy (N,) after each sample enters."""
    pad = np.zeros(nr_sync.FFT_SIZE - 1, dtype=np.int64)
    xi = sliding_window_view(np.concatenate([pad, real6]), nr_sync.FFT_SIZE)
    xq = sliding_window_view(np.concatenate([pad, imag6]), nr_sync.FFT_SIZE)
    re = xi @ replica_real.T + xq @ replica_imag.T
    im = xq @ replica_real.T - xi @ replica_imag.T
    assert np.all(np.abs(re) < 1 << 17) and np.all(np.abs(im) < 1 << 17)
    big = np.maximum(np.abs(re), np.abs(im))
    small = np.minimum(np.abs(re), np.abs(im))
    energy = np.sum(xi * xi + xq * xq, axis=1)
    return big + (small >> 1), energy


def agc_gains(raw_real, raw_imag, registers):
    gain = registers.gain_init
    upper = 64 * (registers.agc_target + registers.agc_band)
    lower = 64 * (registers.agc_target - registers.agc_band)
    gains = []
    for block in range(len(raw_real) // AGC_BLOCK):
        span = slice(block * AGC_BLOCK, (block + 1) * AGC_BLOCK)
        power = int(np.sum(raw_real[span] ** 2 + raw_imag[span] ** 2)) // AGC_BLOCK
        if registers.agc_enable:
            if power > upper:
                gain = max(0, gain - 1)
            elif power < lower:
                gain = min(63, gain + 1)
        gains.append(gain)
    return gains


# Detection and candidates

def detect(magnitude, energy, thresh):
    """Best bin, its magnitude and the detection flag, each (N, 3) by N_ID_2."""
    per_nid2 = magnitude.reshape(len(magnitude), 3, 4)
    best_bin = np.argmax(per_nid2, axis=2)
    best = np.take_along_axis(per_nid2, best_bin[:, :, None], axis=2)[:, :, 0]
    return best_bin, best, best * best > energy[:, None] * thresh


def sector_test(best, detected, ratio):
    """N_ID_2 mask of the sector test at one sample, and the lead magnitude.

    The lead is the largest magnitude that passed THRESH. Every N_ID_2 with
    16 M > SECTOR_RATIO x lead passes; a ratio of 0 passes none.
    """
    lead = max(int(best[i]) for i in range(3) if detected[i])
    if ratio == 0:
        return 0, lead
    return sum(1 << i for i in range(3) if 16 * int(best[i]) > ratio * lead), lead


def reports_and_candidates(best_bin, best, detected, sss_offset, result, ratio=0):
    pending = []
    window_start = None
    kept = None

    for n in range(len(detected)):

        # copy once the last SSS sample is taken
        for candidate in [c for c in pending if c.peak + sss_offset == n]:
            candidate.copied = n
            pending.remove(candidate)
            result.candidates.append(candidate)

        # PSS report and window maxima
        if detected[n].any():
            mask = sum(1 << i for i in range(3) if detected[n, i])
            result.reports.append(PssReport(n, mask, tuple(int(b) for b in best_bin[n]),
                                            tuple(int(m) for m in best[n])))
            if window_start is None:
                window_start = n
                kept = [None, None, None]
                largest = -1
            # sector test at the sample that holds the window's largest so far
            passed, lead = sector_test(best[n], detected[n], ratio)
            if lead > largest:
                largest = lead
                sector_mask = passed
            for nid2 in range(3):
                if detected[n, nid2] and (kept[nid2] is None or best[n, nid2] > kept[nid2][0]):
                    kept[nid2] = (int(best[n, nid2]), int(best_bin[n, nid2]), n)

        # window close
        if window_start is not None and n == window_start + CANDIDATE_WINDOW - 1:
            entries = [entry for entry in kept if entry is not None]
            largest = max(entry[0] for entry in entries)
            peak = min(entry[2] for entry in entries if entry[0] == largest)
            # co-sited sectors share the carrier, so a sector found by the
            # sector test takes the bin of the entry that gives the peak
            lead_bin = next(entry[1] for entry in entries if entry[0] == largest and entry[2] == peak)
            for i in range(3):
                if kept[i] is None and sector_mask >> i & 1:
                    kept[i] = (None, lead_bin, peak)
            mask = sum(1 << i for i in range(3) if kept[i] is not None)
            bins = tuple(kept[i][1] if kept[i] is not None else 0 for i in range(3))
            offsets = tuple(kept[i][2] - peak if kept[i] is not None else 0 for i in range(3))
            candidate = Candidate(peak, mask, bins, formed=n, offsets=offsets)
            if len(pending) >= PENDING_LIMIT:
                result.dropped.append(candidate)
            else:
                pending.append(candidate)
            window_start = None

    result.unfinished = pending
    return result


def run(raw_real, raw_imag, registers=None, table=None):
    """Reports, candidates (in copy order), drops and gain words of one channel.

    Queue slots are assumed to free before each copy needs one, which the
    caller checks against a schedule of the top.
    """
    registers = registers or Registers()
    replica_real, replica_imag = table if table is not None else nr_sync.replica_table()
    raw_real = np.asarray(raw_real, dtype=np.int64)
    raw_imag = np.asarray(raw_imag, dtype=np.int64)
    result = PartitionResult()
    result.gains = agc_gains(raw_real, raw_imag, registers)

    magnitude, energy = correlate(scale_to_6bit(raw_real), scale_to_6bit(raw_imag), replica_real, replica_imag)
    result.magnitude = magnitude
    result.energy = energy
    if not registers.search_enable:
        return result

    best_bin, best, detected = detect(magnitude, energy, registers.thresh)
    return reports_and_candidates(best_bin, best, detected, registers.sss_offset, result, registers.sector_ratio)


def symbol_windows(raw_real, raw_imag, candidate, sss_offset):
    """Raw 8-bit PSS and SSS symbols of a candidate as complex arrays."""
    samples = np.asarray(raw_real) + 1j * np.asarray(raw_imag)
    start = candidate.peak - (nr_sync.FFT_SIZE - 1)
    assert start >= 0
    pss = samples[start:start + nr_sync.FFT_SIZE]
    sss = samples[start + sss_offset:start + sss_offset + nr_sync.FFT_SIZE]
    return pss, sss


def pass_schedule(lanes):
    """Hypothesis lists of each correlator pass."""
    per_pass = 2 * lanes
    passes = -(-nr_sync.HYPOTHESES // per_pass)
    schedule = []
    for p in range(passes):
        count = min(per_pass, nr_sync.HYPOTHESES - per_pass * p)
        schedule.append(list(range(per_pass * p, per_pass * p + count)))
    return schedule
