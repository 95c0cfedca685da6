#!/usr/bin/env python3
# =============================================================================
# residual_offset.py : offset left by the bin choice on clean cells
# =============================================================================

import sys

import numpy as np

import nr_sync
import partition

STEP_HZ = 250.0
LIMIT_HZ = 20e3
PHASES = 64
AMPLITUDES = (12.0, 24.0, 36.0, 48.0, 60.0)
BIN_SPACING_HZ = 10e3


def chosen_bins(nid2, frequency, table):
    """Bin reported at the peak sample of each phase and amplitude."""
    symbol = nr_sync.ofdm_symbol(nr_sync.pss_sequence(nid2))
    time = np.arange(len(symbol))
    pad = np.zeros(4, dtype=complex)
    bins = []
    for amplitude in AMPLITUDES:
        for phase in range(PHASES):
            turn = 2.0 * np.pi * (frequency * time / nr_sync.SAMPLE_RATE + phase / PHASES)
            signal = np.concatenate([amplitude * symbol * np.exp(1j * turn), pad])
            real = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(np.int64)
            imag = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(np.int64)
            magnitude, _ = partition.correlate(partition.scale_to_6bit(real), partition.scale_to_6bit(imag), *table)
            own = magnitude[:, 4 * nid2:4 * nid2 + 4]
            peak = int(np.argmax(own.max(axis=1)))
            bins.append(int(np.argmax(own[peak])))
    return bins


def main():
    table = nr_sync.replica_table()
    frequencies = np.arange(-LIMIT_HZ, LIMIT_HZ + STEP_HZ / 2, STEP_HZ)
    worst = (0.0, None, None)
    over = 0
    cells = 0
    rows = []
    for frequency in frequencies:
        residuals = []
        for nid2 in range(3):
            for bin_index in chosen_bins(nid2, frequency, table):
                residual = abs(frequency - nr_sync.BIN_OFFSETS_HZ[bin_index])
                residuals.append(residual)
                if residual > worst[0]:
                    worst = (residual, frequency, nr_sync.BIN_OFFSETS_HZ[bin_index])
        residuals = np.array(residuals)
        over += int(np.sum(residuals > BIN_SPACING_HZ / 2))
        cells += len(residuals)
        rows.append((frequency, residuals.max()))

    print("cell offset (kHz)  largest residual (kHz)")
    for frequency, largest in rows:
        if largest > BIN_SPACING_HZ / 2:
            print(f"{frequency / 1e3:17.2f}  {largest / 1e3:22.2f}")
    print(f"cells: {cells} ({len(frequencies)} offsets, 3 N_ID_2, {PHASES} phases, {len(AMPLITUDES)} amplitudes)")
    print(f"largest residual: {worst[0] / 1e3:.2f} kHz, a cell at {worst[1] / 1e3:+.2f} kHz "
          f"reported in the {worst[2] / 1e3:+.0f} kHz bin")
    print(f"residual over 5 kHz: {over} cells, {100.0 * over / cells:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
