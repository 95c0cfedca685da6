# =============================================================================
# top.py : SSS search and candidate schedule of the top
# =============================================================================

from dataclasses import dataclass
from functools import lru_cache

import numpy as np

import nr_sync

CYCLES_PER_SAMPLE = 40
COPY_CYCLES = 512
FETCH_CYCLES = 136
TRANSFORM_CYCLES = 2 * 490
SEARCH_CYCLES = 1524 + 40
QUEUE_SLOTS = 2


@dataclass
class SssResult:
    peak: int
    pci: int
    bin_index: int
    metric: int
    margin: float

    def encode(self):
        return (self.peak & 0xFFFFFF) << 12 | self.pci << 2 | self.bin_index


@lru_cache(maxsize=None)
def sss_hypotheses(nid2):
    return nr_sync.sss_matrix(nid2).astype(float)


# Arithmetic of the search

ESTIMATE_BLOCK = 16
ESTIMATE_BLOCKS = nr_sync.FFT_SIZE // ESTIMATE_BLOCK
WEIGHT_ONE = 64
FACTOR_LIMIT = (1 << 11) - 1
PRODUCT_LIMIT = 8191
METRIC_MAX = (1 << 22) - 1


def floor_complex(value):
    return np.floor(value.real) + 1j * np.floor(value.imag)


def limited(value, low, high):
    return np.clip(value.real, low, high) + 1j * np.clip(value.imag, low, high)


@lru_cache(maxsize=None)
def pss_matrix():
    return np.array([nr_sync.pss_sequence(nid2) for nid2 in range(3)], dtype=np.int64)


@lru_cache(maxsize=None)
def estimate_blocks():
    """Block of each tone, its FFT bin over 16. Block 4 lacks bin 64 and has 15 tones."""
    return nr_sync.TONE_BINS // ESTIMATE_BLOCK


@lru_cache(maxsize=None)
def estimate_weights():
    """(8, 3, 3) integer weights of each block, 16 G^-1 scaled by 64.

    G is the Gram matrix of the three PSS sequences over the block's tones,
    so the weights turn the three block sums into the channels of the three
    N_ID_2, each free of the other two where the channel is flat over the
    block.
    """
    blocks = estimate_blocks()
    weights = np.zeros((ESTIMATE_BLOCKS, 3, 3), dtype=np.int64)
    for b in range(ESTIMATE_BLOCKS):
        d = pss_matrix()[:, blocks == b]
        inverse = np.linalg.inv((d @ d.T).astype(float))
        weights[b] = nr_sync.round_half_up(WEIGHT_ONE * ESTIMATE_BLOCK * inverse)
    return weights


def rotated_window(window, bin_index, offset):
    """Window as the transform sees it for an entry offset samples after the peak.

    Point m takes window sample (m + offset) mod 128, so that the entry's own
    symbol starts at point 0. For a late entry the samples moved across the
    end are its cyclic prefix, taken 128 samples before the points where the
    transform derotates them, and the transform's first stage turns them by
    the bin's rotation over 128 samples. An early entry's moved samples
    belong to the next symbol and are left as they are.
    """
    size = nr_sync.FFT_SIZE
    points = np.roll(np.asarray(window, dtype=complex), -offset)
    if offset > 0:
        turn = np.exp(2j * np.pi * nr_sync.BIN_OFFSETS_HZ[bin_index] * size / nr_sync.SAMPLE_RATE)
        points[size - offset:] *= turn
    return points


def design_tones(pss, sss, bin_index, offset=0):
    """Tones of both symbols at the design's scale.

    Each symbol is rotated to the entry's own timing and derotated from its
    first point. The fetch scales by 64 and the transform halves at each of
    its 7 stages, so a tone is half the DFT of the raw samples. The rounding
    inside the transform is left out.
    """
    k = np.arange(nr_sync.FFT_SIZE)
    turn = np.exp(-2j * np.pi * nr_sync.BIN_OFFSETS_HZ[bin_index] * k / nr_sync.SAMPLE_RATE)
    pss_points = rotated_window(pss, bin_index, offset)
    sss_points = rotated_window(sss, bin_index, offset)
    return nr_sync.tones_of(pss_points * turn) / 2, nr_sync.tones_of(sss_points * turn) / 2


def channel_estimate(pss_tones):
    """(3, 127) channel of each N_ID_2 at each tone, as the design forms it.

    The block sums of Y_pss(k) d_pss(k) for each N_ID_2 are divided by 16
    (floor) and limited to 12 bits. Each block's three sums are combined by
    its weights, divided by 64 with rounding and limited to 12 bits again.
    """
    blocks = estimate_blocks()
    sums = np.zeros((3, ESTIMATE_BLOCKS), dtype=complex)
    for b in range(ESTIMATE_BLOCKS):
        tones = blocks == b
        sums[:, b] = pss_matrix()[:, tones] @ pss_tones[tones]
    held = limited(floor_complex(sums / ESTIMATE_BLOCK), -FACTOR_LIMIT - 1, FACTOR_LIMIT)
    combined = np.einsum("bij,jb->ib", estimate_weights(), held)
    rounding = (WEIGHT_ONE // 2) * (1 + 1j)
    estimate = limited(floor_complex((combined + rounding) / WEIGHT_ONE), -FACTOR_LIMIT - 1, FACTOR_LIMIT)
    return estimate[:, blocks]


def equalized(pss_tones, sss_tones, nid2):
    """Z(k) = Y_sss(k) conj(h(k)) over 64 (floor), limited to +/-8191."""
    h = channel_estimate(pss_tones)[nid2]
    return limited(floor_complex(sss_tones * np.conj(h) / 64), -PRODUCT_LIMIT, PRODUCT_LIMIT)


def search(pss_tones, sss_tones, nid2):
    """N_ID_1 with the largest |re| + |im|, lowest on a tie, and the 336 accumulators."""
    accumulator = sss_hypotheses(nid2) @ equalized(pss_tones, sss_tones, nid2)
    metric = np.abs(accumulator.real) + np.abs(accumulator.imag)
    return int(np.argmax(metric)), accumulator


def design_metric(pss, sss, bin_index, nid2, nid1, offset=0):
    """Metric of one hypothesis as the design reports it, from the raw symbols."""
    pss_tones, sss_tones = design_tones(pss, sss, bin_index, offset)
    accumulator = sss_hypotheses(nid2)[nid1] @ equalized(pss_tones, sss_tones, nid2)
    return min(METRIC_MAX, int(round(abs(accumulator.real) + abs(accumulator.imag))))


def phase_margin(accumulator, winner):
    """Smallest ratio of the winner's metric to the runner-up's over a common phase.

    The metric |re| + |im| is not phase invariant, and the phase that the
    derotation starts from is the implementation's, so the margin is taken
    at the worst of 16 phases across its period of pi / 2.
    """
    margin = np.inf
    for step in range(16):
        rotated = accumulator * np.exp(1j * np.pi * step / 32)
        metric = np.abs(rotated.real) + np.abs(rotated.imag)
        runner_up = np.max(np.delete(metric, winner))
        margin = min(margin, metric[winner] / runner_up if runner_up > 0 else np.inf)
    return margin


# Entries whose offsets lie within this many samples of a job's share it
JOB_SPREAD = 2


def candidate_jobs(candidate):
    """(bin, offset, N_ID_2 list) of each job, in the order of the lowest N_ID_2 that each serves.

    The lowest N_ID_2 not yet served leads a job at its own bin and offset,
    and every other one with that bin and an offset within JOB_SPREAD of
    the lead's joins it.
    """
    remaining = candidate.nid2_list()
    jobs = []
    while remaining:
        lead = remaining[0]
        members = [nid2 for nid2 in remaining if candidate.bins[nid2] == candidate.bins[lead]
                   and abs(candidate.offsets[nid2] - candidate.offsets[lead]) <= JOB_SPREAD]
        jobs.append((candidate.bins[lead], candidate.offsets[lead], members))
        remaining = [nid2 for nid2 in remaining if nid2 not in members]
    return jobs


def job_offset(candidate, nid2):
    """Offset of the job that searches nid2."""
    return next(offset for _, offset, members in candidate_jobs(candidate) if nid2 in members)


def candidate_results(candidate, pss, sss):
    """One result per N_ID_2 of the candidate, by job and by N_ID_2 within a job."""
    results = []
    for bin_index, offset, members in candidate_jobs(candidate):
        tones = design_tones(pss, sss, bin_index, offset)
        for nid2 in members:
            results.append(search_result(candidate, tones, nid2, bin_index))
    return results


def search_result(candidate, tones, nid2, bin_index):
    nid1, accumulator = search(*tones, nid2)
    metric = min(METRIC_MAX, int(round(abs(accumulator[nid1].real) + abs(accumulator[nid1].imag))))
    margin = phase_margin(accumulator, nid1)
    return SssResult((candidate.peak + candidate.offsets[nid2]) & 0xFFFFFF, 3 * nid1 + nid2, bin_index, metric, float(margin))


def service_cycles(candidate):
    jobs = len(candidate_jobs(candidate))
    return FETCH_CYCLES + TRANSFORM_CYCLES * jobs + SEARCH_CYCLES * len(candidate.nid2_list())


def schedule(channel_candidates, fast=False):
    """One engine serving the channels round robin.

    The slow schedule neither hides the fetch nor frees a slot before the
    search ends. The fast one hides the fetch behind the previous search
    and frees the slot once it is fetched. Takes per channel the candidates
    in copy order and returns per channel the (ready, start, release) cycles
    of each candidate.
    """
    channels = len(channel_candidates)
    timing = [[None] * len(c) for c in channel_candidates]
    next_index = [0] * channels
    clock = 0
    last = channels - 1

    def ready(channel):
        i = next_index[channel]
        if i >= len(channel_candidates[channel]):
            return None
        copied = channel_candidates[channel][i].copied * CYCLES_PER_SAMPLE + COPY_CYCLES
        previous = timing[channel][i - 1][2] if i > 0 else 0
        return max(copied, previous)

    while any(ready(c) is not None for c in range(channels)):
        waiting = [c for c in range(channels) if ready(c) is not None and ready(c) <= clock]
        if not waiting:
            clock = min(ready(c) for c in range(channels) if ready(c) is not None)
            continue
        order = [(last + 1 + j) % channels for j in range(channels)]
        channel = next(c for c in order if c in waiting)
        i = next_index[channel]
        candidate = channel_candidates[channel][i]
        service = service_cycles(candidate)
        if fast:
            start = max(ready(channel), clock - FETCH_CYCLES)
            release = start + FETCH_CYCLES
            clock = start + service
        else:
            start = clock
            release = clock + service
            clock = release
        timing[channel][i] = (ready(channel), start, release)
        next_index[channel] += 1
        last = channel
    return timing


def held_slots(channel_candidates, timing):
    """Per channel, the candidates copied while the slot before them was still held."""
    held = []
    for channel, candidates in enumerate(channel_candidates):
        held.append([candidates[i] for i in range(1, len(candidates))
                     if timing[channel][i - 1][2] > candidates[i].copied * CYCLES_PER_SAMPLE])
    return held


def blocked_copies(channel_candidates, timing):
    """Copies that would find every queue slot held."""
    blocked = []
    for channel, candidates in enumerate(channel_candidates):
        for i in range(QUEUE_SLOTS, len(candidates)):
            if timing[channel][i - QUEUE_SLOTS][2] > candidates[i].copied * CYCLES_PER_SAMPLE:
                blocked.append((channel, candidates[i]))
    return blocked


def back_to_back(channel_candidates, timing):
    """Searches that start as the previous one ends, on the fast schedule."""
    runs = sorted((t[1], service_cycles(channel_candidates[c][i]))
                  for c, per_channel in enumerate(timing) for i, t in enumerate(per_channel))
    count = 0
    for (start, service), (next_start, _) in zip(runs, runs[1:]):
        count += next_start == start + service - FETCH_CYCLES
    return count
