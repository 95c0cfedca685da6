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


def design_tones(pss, sss, bin_index):
    """Tones of both symbols at the design's scale.

    Each symbol is derotated from its own first sample. The fetch scales by
    64 and the transform halves at each of its 7 stages, so a tone is half
    the DFT of the raw samples. The rounding inside the transform is left
    out.
    """
    k = np.arange(nr_sync.FFT_SIZE)
    turn = np.exp(-2j * np.pi * nr_sync.BIN_OFFSETS_HZ[bin_index] * k / nr_sync.SAMPLE_RATE)
    return nr_sync.tones_of(pss * turn) / 2, nr_sync.tones_of(sss * turn) / 2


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


def design_metric(pss, sss, bin_index, nid2, nid1):
    """Metric of one hypothesis as the design reports it, from the raw symbols."""
    pss_tones, sss_tones = design_tones(pss, sss, bin_index)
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


def candidate_results(candidate, pss, sss):
    """One result per N_ID_2 of the candidate, ascending N_ID_2."""
    tones = {}
    results = []
    for nid2 in candidate.nid2_list():
        bin_index = candidate.bins[nid2]
        if bin_index not in tones:
            tones[bin_index] = design_tones(pss, sss, bin_index)
        nid1, accumulator = search(*tones[bin_index], nid2)
        metric = min(METRIC_MAX, int(round(abs(accumulator[nid1].real) + abs(accumulator[nid1].imag))))
        margin = phase_margin(accumulator, nid1)
        results.append(SssResult(candidate.peak, 3 * nid1 + nid2, bin_index, metric, float(margin)))
    return results


def service_cycles(candidate):
    bins = len({candidate.bins[nid2] for nid2 in candidate.nid2_list()})
    return FETCH_CYCLES + TRANSFORM_CYCLES * bins + SEARCH_CYCLES * len(candidate.nid2_list())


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
