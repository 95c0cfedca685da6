# =============================================================================
# channel.py : received signal, impairments and 8-bit quantization
# =============================================================================

from dataclasses import dataclass

import numpy as np

import nr_sync


@dataclass
class Cell:
    pci: int
    peak: int
    frequency_hz: float = 0.0
    snr_db: float = 5.0
    sss_offset: int = nr_sync.DEFAULT_SSS_OFFSET
    phase: float = None
    pbch: bool = True
    paths: tuple = ((0, 1.0),)

    @property
    def nid1(self):
        return self.pci // 3

    @property
    def nid2(self):
        return self.pci % 3


def received(length, cells, noise_rms, rng):
    """Complex samples at 3.84 Msps: AWGN plus each cell's burst.

    noise_rms is the RMS of each noise component in 8-bit units. A cell's
    SNR is the mean power of its symbols over the noise power in the full band.
    """
    noise_power = 2.0 * noise_rms ** 2
    signal = noise_rms * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    time = np.arange(length)
    for cell in cells:
        burst, peak_in_burst = nr_sync.ssb_burst(cell.nid1, cell.nid2, rng, cell.sss_offset, cell.pbch)
        start = cell.peak - peak_in_burst
        assert start >= 0 and start + len(burst) <= length
        amplitude = np.sqrt(noise_power * 10.0 ** (cell.snr_db / 10.0))
        phase = rng.uniform(0.0, 2.0 * np.pi) if cell.phase is None else cell.phase
        span = time[start:start + len(burst)]
        rotation = np.exp(1j * (2.0 * np.pi * cell.frequency_hz * span / nr_sync.SAMPLE_RATE + phase))
        scale = np.sqrt(sum(abs(gain) ** 2 for _, gain in cell.paths))
        for delay, gain in cell.paths:
            assert delay >= 0 and start + delay + len(burst) <= length
            signal[start + delay:start + delay + len(burst)] += amplitude * gain / scale * burst * rotation
    return signal


def quantize(signal):
    """8-bit two's complement I and Q, rounded to nearest and saturated."""
    real = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(np.int64)
    imag = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(np.int64)
    return real, imag
