#!/usr/bin/env python3
# =============================================================================
# residual_offset.py : offset left by the bin choice on clean cells
# =============================================================================

import ctypes
import multiprocessing
import os
import sys

# one thread per worker process
os.environ.setdefault("OMP_NUM_THREADS", "1")

# The allocator keeps freed blocks of up to 256 MB rather than returning each
# large temporary to the kernel, which had doubled the run time.
for malloc_option in (-1, -2, -3):
    ctypes.CDLL("libc.so.6").mallopt(malloc_option, 1 << 28)

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

import nr_sync
import partition

STEP_HZ = 250.0
LIMIT_HZ = 20e3
PHASES = 64
AMPLITUDES = (12.0, 24.0, 36.0, 48.0, 60.0)
BIN_SPACING_HZ = 10e3
WORKERS = 14

# search near the bin centres
NEAR_HZ = 2e3
NEAR_STEP_HZ = 10.0
NEAR_LOWEST = 12.0
NEAR_HIGHEST = 60.0
NEAR_STEP_AMPLITUDE = 0.25
NEAR_PHASES = 256
LEVEL_BANDS = (12.0, 16.0, 24.0, 36.0, 60.0)

# refinement around the worst cells
REFINE_SEEDS = 8
REFINE_SPAN_HZ = 20.0
REFINE_STEP_HZ = 1.0
REFINE_SPAN_AMPLITUDE = 1.0
REFINE_STEP_AMPLITUDE = 0.01
REFINE_PHASES = 1024
REFINE_ROUNDS = 16

LAST_PSS_SAMPLE = nr_sync.SYMBOL_LENGTH - 1
FIRST_WINDOW = LAST_PSS_SAMPLE - 24


def clean_cell(nid2, frequency, amplitudes, turn_fractions):
    """Raw 8-bit I and Q of clean cells, one row per amplitude and phase."""
    symbol = nr_sync.ofdm_symbol(nr_sync.pss_sequence(nid2))
    time = np.arange(len(symbol))
    carrier = symbol * np.exp(2j * np.pi * frequency * time / nr_sync.SAMPLE_RATE)
    rotation = np.exp(2j * np.pi * np.asarray(turn_fractions))
    signal = np.asarray(amplitudes)[:, None, None] * rotation[None, :, None] * carrier[None, None, :]
    signal = np.concatenate([signal, np.zeros(signal.shape[:2] + (4,))], axis=-1)
    real = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(np.int64)
    imag = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(np.int64)
    return real, imag


def chosen_bin(nid2, frequency, amplitude, turn_fraction, table):
    """Bin and peak sample of one clean cell by the model's own correlation."""
    real, imag = clean_cell(nid2, frequency, [amplitude], [turn_fraction])
    magnitude, _ = partition.correlate(partition.scale_to_6bit(real[0, 0]), partition.scale_to_6bit(imag[0, 0]), *table)
    own = magnitude[:, 4 * nid2:4 * nid2 + 4]
    peak = int(np.argmax(own.max(axis=1)))
    return int(np.argmax(own[peak])), peak


def chosen_bins_near_peak(nid2, frequency, amplitude, turn_fractions, table):
    """Bins of many phases of one cell, from the windows ending near its last PSS sample.

    The sums are formed in floating point, which holds them exactly, and only
    the windows ending from FIRST_WINDOW on are formed, to keep the search short.
    """
    real, imag = clean_cell(nid2, frequency, [amplitude], turn_fractions)
    pad = np.zeros(real.shape[:2] + (nr_sync.FFT_SIZE - 1,), dtype=np.int64)
    real6 = np.concatenate([pad, partition.scale_to_6bit(real)], axis=-1)[..., FIRST_WINDOW:]
    imag6 = np.concatenate([pad, partition.scale_to_6bit(imag)], axis=-1)[..., FIRST_WINDOW:]
    windows = np.concatenate([sliding_window_view(real6, nr_sync.FFT_SIZE, axis=-1),
                              sliding_window_view(imag6, nr_sync.FFT_SIZE, axis=-1)], axis=-1)
    replica_real = table[0][4 * nid2:4 * nid2 + 4].astype(np.float64).T
    replica_imag = table[1][4 * nid2:4 * nid2 + 4].astype(np.float64).T
    weights = np.block([[replica_real, -replica_imag], [replica_imag, replica_real]])
    sums = np.rint(windows.astype(np.float64) @ weights).astype(np.int64)
    re = np.abs(sums[..., :4])
    im = np.abs(sums[..., 4:])
    magnitude = (np.maximum(re, im) + (np.minimum(re, im) >> 1))[0]
    peak = np.argmax(magnitude.max(axis=-1), axis=-1)
    at_peak = np.take_along_axis(magnitude, peak[:, None, None], axis=-2)[:, 0, :]
    return np.argmax(at_peak, axis=-1)


def residual_of(frequency, bin_index):
    return abs(frequency - nr_sync.BIN_OFFSETS_HZ[bin_index])


def coarse_offset(frequency):
    """Residuals and peak samples of one offset on the coarse grid, every N_ID_2."""
    table = nr_sync.replica_table()
    residuals = []
    peaks = set()
    for nid2 in range(3):
        for amplitude in AMPLITUDES:
            for phase in range(PHASES):
                bin_index, peak = chosen_bin(nid2, frequency, amplitude, phase / PHASES, table)
                residuals.append((residual_of(frequency, bin_index), nr_sync.BIN_OFFSETS_HZ[bin_index]))
                peaks.add(peak)
    return frequency, residuals, peaks


def search_offset(job):
    """Worst cell of one offset and N_ID_2, and the worst in each level band."""
    nid2, frequency, amplitudes, phases = job
    table = nr_sync.replica_table()
    fractions = np.arange(phases) / phases
    worst = None
    bands = [0.0] * (len(LEVEL_BANDS) - 1)
    for amplitude in amplitudes:
        bins = chosen_bins_near_peak(nid2, frequency, amplitude, fractions, table)
        residuals = np.abs(frequency - np.array(nr_sync.BIN_OFFSETS_HZ)[bins])
        phase = int(np.argmax(residuals))
        band = min(int(np.searchsorted(LEVEL_BANDS, amplitude, side="right")) - 1, len(bands) - 1)
        bands[band] = max(bands[band], float(residuals[phase]))
        if worst is None or residuals[phase] > worst[0]:
            worst = (float(residuals[phase]), nid2, frequency, float(amplitude), phase, phases, int(bins[phase]))
    return worst, bands


def refine_jobs(cell):
    _, nid2, frequency, amplitude, _, _, _ = cell
    low = max(NEAR_LOWEST, amplitude - REFINE_SPAN_AMPLITUDE)
    high = min(NEAR_HIGHEST, amplitude + REFINE_SPAN_AMPLITUDE)
    amplitudes = np.arange(low, high + REFINE_STEP_AMPLITUDE / 2, REFINE_STEP_AMPLITUDE)
    offsets = np.arange(-REFINE_SPAN_HZ, REFINE_SPAN_HZ + REFINE_STEP_HZ / 2, REFINE_STEP_HZ)
    return [(nid2, frequency + offset, amplitudes, REFINE_PHASES) for offset in offsets]


def main():
    pool = multiprocessing.Pool(WORKERS)
    table = nr_sync.replica_table()

    # coarse grid over the whole range
    frequencies = np.arange(-LIMIT_HZ, LIMIT_HZ + STEP_HZ / 2, STEP_HZ)
    worst = (0.0, None, None)
    over = 0
    cells = 0
    rows = []
    peaks = set()
    for frequency, residuals, offset_peaks in pool.map(coarse_offset, frequencies):
        peaks |= offset_peaks
        for residual, bin_hz in residuals:
            if residual > worst[0]:
                worst = (residual, frequency, bin_hz)
        values = np.array([residual for residual, _ in residuals])
        over += int(np.sum(values > BIN_SPACING_HZ / 2))
        cells += len(values)
        rows.append((frequency, values.max()))

    print("cell offset (kHz)  largest residual (kHz)")
    for frequency, largest in rows:
        if largest > BIN_SPACING_HZ / 2:
            print(f"{frequency / 1e3:17.2f}  {largest / 1e3:22.2f}")
    print(f"cells: {cells} ({len(frequencies)} offsets, 3 N_ID_2, {PHASES} phases, {len(AMPLITUDES)} amplitudes)")
    print(f"largest residual: {worst[0] / 1e3:.2f} kHz, a cell at {worst[1] / 1e3:+.2f} kHz "
          f"reported in the {worst[2] / 1e3:+.0f} kHz bin")
    print(f"residual over 5 kHz: {over} cells, {100.0 * over / cells:.1f}%")
    print(f"peak samples: {sorted(peaks)} (last PSS sample {LAST_PSS_SAMPLE})")
    if peaks != {LAST_PSS_SAMPLE}:
        print("error: a peak away from the last PSS sample, so the search below does not hold")
        return 1

    # A residual over 8 kHz needs a cell within 2 kHz of a bin centre that is
    # reported in the nearer neighbouring bin, so the search for the largest
    # one covers those ranges closely and then refines around its worst cells.
    amplitudes = np.arange(NEAR_LOWEST, NEAR_HIGHEST + NEAR_STEP_AMPLITUDE / 2, NEAR_STEP_AMPLITUDE)
    offsets = np.arange(-NEAR_HZ, NEAR_HZ + NEAR_STEP_HZ / 2, NEAR_STEP_HZ)
    jobs = [(nid2, centre + offset, amplitudes, NEAR_PHASES)
            for centre in nr_sync.BIN_OFFSETS_HZ for offset in offsets for nid2 in range(3)]
    results = pool.map(search_offset, jobs, chunksize=4)
    found = sorted((cell for cell, _ in results), key=lambda cell: cell[0], reverse=True)
    bands = np.max([band for _, band in results], axis=0)
    print(f"near-centre search: {len(jobs) * len(amplitudes) * NEAR_PHASES} cells "
          f"({NEAR_STEP_HZ:.0f} Hz, {NEAR_STEP_AMPLITUDE} RMS, {NEAR_PHASES} phases), "
          f"largest residual {found[0][0] / 1e3:.3f} kHz")
    print("amplitude (RMS)  largest residual (kHz)")
    for low, high, largest in zip(LEVEL_BANDS[:-1], LEVEL_BANDS[1:], bands):
        print(f"{low:6.0f} to {high:3.0f}  {largest / 1e3:22.3f}")

    # climb from the worst cells until a round finds nothing larger
    seeds = found[:REFINE_SEEDS]
    best = found[0]
    searched = 0
    settled = False
    for search_round in range(REFINE_ROUNDS):
        jobs = [job for seed in seeds for job in refine_jobs(seed)]
        searched += sum(len(job[2]) * job[3] for job in jobs)
        refined = sorted((cell for cell, _ in pool.map(search_offset, jobs)), key=lambda cell: cell[0], reverse=True)
        if refined[0][0] <= best[0]:
            settled = True
            break
        best = refined[0]
        seeds = [best]
    pool.close()

    residual, nid2, frequency, amplitude, phase, phases, bin_index = best
    print(f"refined search: {searched} cells in {search_round + 1} rounds "
          f"({REFINE_STEP_HZ:.0f} Hz, {REFINE_STEP_AMPLITUDE} RMS, {REFINE_PHASES} phases)")
    real, imag = clean_cell(nid2, frequency, [amplitude], [phase / phases])
    print(f"largest residual: {residual / 1e3:.3f} kHz, N_ID_2 {nid2} at {frequency / 1e3:+.3f} kHz, "
          f"{amplitude:.2f} RMS (largest components {np.abs(real).max()} and {np.abs(imag).max()}), "
          f"{phase}/{phases} turn, reported in the {nr_sync.BIN_OFFSETS_HZ[bin_index] / 1e3:+.0f} kHz bin")

    if not settled:
        print(f"error: the refined search still grew after {REFINE_ROUNDS} rounds")
        return 1

    model_bin, peak = chosen_bin(nid2, frequency, amplitude, phase / phases, table)
    print(f"model correlation of that cell: bin {model_bin}, peak sample {peak}")
    if model_bin != bin_index or peak != LAST_PSS_SAMPLE:
        print("error: the search and the model's correlation differ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
