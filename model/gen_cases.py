#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes the testbench cases under tests/cases
# =============================================================================

import os
import sys
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

import channel
import nr_sync
import partition
import top
from channel import Cell

GENERATOR = "model/gen_cases.py"
CHANNELS = 4
SSS_MARGIN_MIN = 1.5
NEAR_TIE = 4
NOISE_RMS = 14.0
SITE_MARGIN_MIN = 1.2

# A sector 6 dB below the strongest of three holds a seventh of the window
# energy, so its M^2 / E stays under 512 (THRESH 0x0200) even without noise.
# The site channels therefore use a threshold below the usage floor, still
# above the largest that noise and the stronger sectors' symbols reach.
SITE_THRESH = 0x0140
EDGE_THRESH = 0x0300

# Channels of the co-sited sites: one path, and two paths whose second
# arrives 4 samples later at -3 dB
FLAT = ((0, 1.0),)
TWO_PATHS = ((0, 1.0), (4, 10.0 ** (-3.0 / 20.0)))


@dataclass
class ChannelPlan:
    cells: list = field(default_factory=list)
    noise_rms: float = NOISE_RMS
    noise_steps: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    dropped_peaks: list = field(default_factory=list)
    silent: bool = False
    margin_min: float = SSS_MARGIN_MIN
    fills_queue: bool = False
    shaped: list = field(default_factory=list)
    tunes: list = field(default_factory=list)
    levels: list = None
    blocked: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    sector_test: bool = False
    ratio_off: bool = False
    left_out: bool = False
    own_phase: bool = False


@dataclass
class CasePlan:
    name: str
    seed: int
    length: int
    channels: list
    top_writes: list = field(default_factory=list)
    search: bool = True


# A burst of a form that the channel model does not make. "pss" is the PSS
# symbol alone, "adjacent" puts the SSS without a cyclic prefix right after
# the PSS (SSS offset 128), and "cut" is the usual burst cut at the end of
# the case.
@dataclass
class Shaped:
    cell: Cell
    form: str


# A cell whose SNR or phase is stepped from low to high until its goal
# holds. The cell is counted over the plan's cells and then its shaped bursts.
@dataclass
class Tune:
    cell: int
    low: float
    high: float
    step: float
    goal: object
    setting: str = "snr_db"


def commit(writes):
    return list(writes) + [(partition.COMMIT, 0x00)]


# Case plans

def basic():
    return CasePlan("basic", 1, 1500, [
        ChannelPlan([Cell(17, 300, -15e3, 6.0), Cell(503, 900, 20e3, 6.0)]),
        ChannelPlan([Cell(222, 340, -5e3, 6.0), Cell(1007, 940, -20e3, 6.0)]),
        ChannelPlan([Cell(64, 380, 5e3, 6.0), Cell(845, 980, 12e3, 6.0)]),
        ChannelPlan([Cell(391, 420, 15e3, 6.0), Cell(0, 1020, -9e3, 6.0)]),
    ])


def cosited():
    # Three equal co-sited sectors leave the per-tone equalizer little margin
    # (1.31 at best without noise), so their phases are chosen for the best.
    threshold = commit([(0x01, 0x00), (0x02, 0x02)])
    return CasePlan("cosited", 2, 1500, [
        ChannelPlan([Cell(300, 300, 5e3, 18.0, phase=0.0), Cell(301, 300, 5e3, 18.0, phase=3.01),
                     Cell(302, 300, 5e3, 18.0, phase=4.19),
                     Cell(300, 900, -15e3, 15.0, phase=0.0), Cell(301, 900, -15e3, 15.0, phase=2.36)],
                    noise_rms=3.0, writes=threshold, margin_min=1.2),
        ChannelPlan([Cell(731, 300, -15e3, 6.0), Cell(58, 900, 15e3, 6.0)]),
        ChannelPlan([Cell(412, 300, 20e3, 6.0), Cell(999, 900, -5e3, 6.0)]),
        ChannelPlan([Cell(126, 300, 0.0, 6.0), Cell(650, 900, 7e3, 6.0)]),
    ])


def offset380():
    long_offset = commit([(0x03, 380 & 0xFF), (0x04, 380 >> 8)])
    search_off = commit([(0x00, 0x02)])
    return CasePlan("offset380", 3, 1500, [
        ChannelPlan([Cell(245, 320, -5e3, 6.0), Cell(880, 880, 15e3, 6.0)]),
        ChannelPlan([Cell(333, 300, 5e3, 6.0, 380), Cell(4, 860, -20e3, 6.0, 380)], writes=long_offset),
        ChannelPlan([Cell(700, 360, -15e3, 12.0), Cell(35, 364, -15e3, 12.0)], noise_rms=8.0,
                    writes=commit([(0x01, 0x00), (0x02, 0x02)])),
        ChannelPlan([Cell(151, 400, 5e3, 10.0)], writes=search_off, silent=True),
    ])


def burst():
    # Channel 0 sends no PBCH-like symbols, so that the overlapping bursts
    # leave the PSS and SSS symbols more room.
    threshold = commit([(0x01, 0x00), (0x02, 0x03)])
    cells = [Cell(100, 300, -5e3, 10.0), Cell(201, 420, 5e3, 10.0), Cell(455, 530, 15e3, 10.0),
             Cell(812, 950, -15e3, 8.0)]
    for cell in cells:
        cell.pbch = False
    return CasePlan("burst", 4, 1500, [
        ChannelPlan(cells, noise_rms=9.0, writes=threshold, dropped_peaks=[530],
                    fills_queue=True),
        ChannelPlan([Cell(47, 280, 15e3, 6.0)]),
        ChannelPlan([Cell(598, 284, -15e3, 6.0)]),
        ChannelPlan([Cell(1003, 288, 5e3, 6.0)]),
    ])


def workload():
    spacing = 548
    peaks = [170 + spacing * i for i in range(5)]
    frequencies = [-20e3, -15e3, -5e3, 5e3, 15e3, 20e3, -9e3, 3e3]
    plans = []
    for c in range(CHANNELS):
        cells = []
        for i, peak in enumerate(peaks):
            pci = (97 * (5 * c + i) + 31) % 1008
            cells.append(Cell(pci, peak + 3 * c, frequencies[(3 * c + i) % len(frequencies)], 6.0))
        plans.append(ChannelPlan(cells))
    return CasePlan("workload", 5, 3000, plans)


def noise():
    return CasePlan("noise", 6, 1536, [
        ChannelPlan(noise_rms=45.0, writes=commit([(0x07, 0x02)])),
        ChannelPlan(noise_rms=40.0, writes=commit([(0x00, 0x01), (0x07, 0x15)])),
        ChannelPlan(noise_rms=36.0, noise_steps=[(768, 20.0)], writes=commit([(0x05, 0x28), (0x06, 0x04)])),
        ChannelPlan(noise_rms=10.0, writes=commit([(0x07, 0x3D)])),
    ])


# Goals of tuned cells

@lru_cache(maxsize=None)
def replicas():
    return nr_sync.replica_table()


def reported(o, sample, nid2):
    """The report at a sample if it detects nid2."""
    report = next((r for r in o["result"].reports if r.index == sample), None)
    if report is None or not report.mask >> nid2 & 1:
        return None
    return report


def correlation(o, sample, hypothesis):
    """re and im of C_h(n) as the interface specification defines them."""
    span = slice(sample - (nr_sync.FFT_SIZE - 1), sample + 1)
    xi = partition.scale_to_6bit(o["real"][span])
    xq = partition.scale_to_6bit(o["imag"][span])
    ri = replicas()[0][hypothesis]
    rq = replicas()[1][hypothesis]
    return int(np.sum(xi * ri + xq * rq)), int(np.sum(xq * ri - xi * rq))


def small_lead(first, second, nid2):
    """A later detection in the window leads the held one by less than 8."""
    def goal(o):
        held = reported(o, first, nid2)
        offered = reported(o, second, nid2)
        if held is None or offered is None:
            return False
        lead = offered.magnitudes[nid2] - held.magnitudes[nid2]
        return 0 < lead < 8 and not held.magnitudes[nid2] & 8
    return goal


def field_step(sample, nid2, residue):
    """The reported magnitude sits at residue modulo 256, next to a step of
    the magnitude field, and a negative imaginary part decides it."""
    def goal(o):
        report = reported(o, sample, nid2)
        if report is None or report.magnitudes[nid2] % 256 != residue:
            return False
        re, im = correlation(o, sample, 4 * nid2 + report.bins[nid2])
        return im < 0 and -im > abs(re)
    return goal


def detected_at(sample, nid2):
    """The report at the sample detects nid2."""
    def goal(o):
        return reported(o, sample, nid2) is not None
    return goal


# Cases of window, queue and gain edges

def windows():
    # Channel 0 carries two paths of one cell 3 samples apart, the later
    # leading by a few units, and at the end three co-sited sectors, N_ID_2 0
    # and 2 in the bin of -5 kHz and N_ID_2 1 in that of +5 kHz, whose copy
    # starts 3 samples before the last sample. Channel 1 has later and
    # stronger second paths, channel 2 a weaker sector 4 samples after a
    # stronger one, and channel 3 magnitudes one below a field step.
    s2 = [Shaped(Cell(600, 1222, -5e3, 18.0, phase=0.0), "cut"),
          Shaped(Cell(601, 1222, 5e3, 18.0, phase=1.05), "cut"),
          Shaped(Cell(602, 1222, -5e3, 18.0, phase=5.76), "cut")]
    paths = [Cell(30, 300, -15e3, 15.0, phase=0.3), Cell(30, 303, -15e3, 15.0, phase=0.3)]
    steps = [Cell(5, 300, 5e3, 6.0, phase=3.04), Cell(305, 700, 15e3, 6.5, phase=2.73),
             Cell(605, 950, 5e3, 6.0, phase=4.44)]
    later = [Cell(447, 300, -5e3, 8.0, phase=1.0), Cell(447, 305, -5e3, 11.0, phase=1.0),
             Cell(448, 900, 15e3, 8.0, phase=2.0), Cell(448, 901, 15e3, 11.0, phase=2.0)]
    for cell in paths + later:
        cell.pbch = False
    threshold = commit([(0x01, 0x00), (0x02, 0x02)])
    return CasePlan("windows", 7, 1500, [
        ChannelPlan(paths, noise_rms=3.0, shaped=s2, margin_min=1.2, writes=threshold,
                    tunes=[Tune(1, 14.79, 14.81, 0.002, small_lead(300, 303, 0))]),
        ChannelPlan(later),
        ChannelPlan([Cell(122, 400, 15e3, 12.0, phase=0.5), Cell(360, 404, -15e3, 11.0, phase=2.5)],
                    margin_min=SITE_MARGIN_MIN),
        ChannelPlan(steps, tunes=[Tune(k, cell.phase, cell.phase + 0.01, 0.001, field_step(cell.peak, 2, 255), "phase")
                                   for k, cell in enumerate(steps)]),
    ])


def clamp():
    # Channel 0 commits an SSS offset of 64, used as 128, and is silent but
    # for its bursts: each SSS right after its PSS, and one PSS alone, whose
    # SSS window is zero. Its candidate waits while the top serves channels 1
    # and 2. Channel 1 commits an offset of 511, used as 380, and channel 2
    # drops the third of three close candidates.
    low = commit([(0x03, 0x40), (0x04, 0x00)])
    high = commit([(0x03, 0xFF), (0x04, 0x01)])
    silent = [Shaped(Cell(52, 300, 5e3, 6.0, phase=0.7, sss_offset=128), "adjacent"),
              Shaped(Cell(2, 600, 5e3, 10.0, phase=1.0), "pss"),
              Shaped(Cell(767, 900, -15e3, 6.0, phase=2.0, sss_offset=128), "adjacent")]
    far = [Cell(213, 300, -5e3, 6.0, 380), Cell(934, 860, 15e3, 6.0, 380)]
    close = [Cell(100, 300, -5e3, 10.0), Cell(201, 420, 5e3, 10.0), Cell(455, 530, 15e3, 10.0),
             Cell(812, 950, -15e3, 8.0)]
    for cell in close:
        cell.pbch = False
    alone = [Shaped(Cell(0, 1000, -15e3, 10.0, phase=2.0), "pss")]
    return CasePlan("clamp", 8, 1500, [
        ChannelPlan(noise_rms=0.0, shaped=silent, writes=low),
        ChannelPlan(far, writes=high),
        ChannelPlan(close, noise_rms=9.0, writes=commit([(0x01, 0x00), (0x02, 0x03)]), dropped_peaks=[530]),
        ChannelPlan(noise_rms=0.0, shaped=alone),
    ])


def dense():
    # Many reports with magnitudes of every size at THRESH 0x0200, and
    # candidates close enough that most are dropped. The top's SSS search is
    # off in this case.
    threshold = commit([(0x01, 0x00), (0x02, 0x02)])
    frequencies = [-15e3, -9e3, -5e3, 5e3, 12e3, 15e3, -12e3, 9e3]
    plans = []
    for c, (first, spacing, count) in enumerate([(200, 44, 22), (180, 60, 18), (160, 50, 21), (150, 60, 18)]):
        cells = []
        for k in range(count):
            if c == 1:
                pci = 3 * (17 * k + 5)
                frequency = (-15e3, -5e3, -20e3, -9e3)[k % 4]
            elif c == 3:
                pci = 3 * (29 * k + 11) + 2
                frequency = (5e3, 15e3, 12e3, 20e3)[k % 4]
            else:
                pci = (61 * k + 97 * c + 13) % 1008
                frequency = frequencies[(k + 2 * c) % len(frequencies)]
            snr_db = 9.0 + (k * 7 % 5) / 2 if c == 0 else 7.0 + k * 7 % 5
            cell = Cell(pci, first + spacing * k, frequency, snr_db, phase=0.37 * k + 0.5 * c)
            cells.append(Shaped(cell, "pss"))
        plans.append(ChannelPlan(shaped=cells, writes=threshold))
    return CasePlan("dense", 9, 1500, plans, top_writes=commit([(0x00, 0x0F)]), search=False)


def agc():
    # Blocks of constant power at and next to the band edges, 64 (TARGET +
    # BAND) and 64 (TARGET - BAND). Channel 2 has an odd TARGET + BAND, and
    # channel 3 TARGET equal to BAND, so that the gain word never steps up.
    return CasePlan("agc", 10, 1536, [
        ChannelPlan(levels=[2560, 2561, 1536, 1535, 2560, 2593]),
        ChannelPlan(levels=[1536, 2560, 2561, 1535, 2593, 2560]),
        ChannelPlan(levels=[2624, 2625, 1600, 1599, 2623, 2688], writes=commit([(0x05, 0x21)])),
        ChannelPlan(levels=[2048, 2049, 32, 2047, 0, 4000], writes=commit([(0x05, 0x10), (0x06, 0x10), (0x07, 0x3F)])),
    ])


def queue():
    # Channel 1's candidate W is served first, and its candidates A and B
    # then wait in both slots while the top serves one two-bin candidate each
    # of channels 2, 3 and 0. C is ready to copy some 55 samples before A's
    # slot is released, which is some 50 samples before C's copy deadline.
    def sectors(pci, peak):
        return [Cell(pci, peak, -5e3, 18.0, phase=0.0), Cell(pci + 1, peak, 5e3, 18.0, phase=4.19)]
    waiting = [Cell(747, 150, -15e3, 9.0), Cell(52, 170, 5e3, 9.0), Cell(388, 421, -5e3, 12.0),
               Cell(991, 511, 15e3, 12.0)]
    for cell in waiting:
        cell.pbch = False
    return CasePlan("queue", 11, 1500, [
        ChannelPlan(sectors(660, 154), noise_rms=3.0, margin_min=1.2),
        ChannelPlan(waiting, fills_queue=True, blocked=[511], margin_min=1.2),
        ChannelPlan(sectors(903, 150), noise_rms=3.0, margin_min=1.2),
        ChannelPlan(sectors(126, 152), noise_rms=3.0, margin_min=1.2),
    ])


def sectors(nid1, peak, frequency, snr_db, paths, order=(0, 1, 2)):
    """A site of three co-sited sectors, N_ID_2 0, 1 and 2 at one timing.

    snr_db holds the sectors' SNR in the order given, strongest first.
    Their phases are left to the seed.
    """
    return [Cell(3 * nid1 + nid2, peak, frequency, snr, paths=paths) for nid2, snr in zip(order, snr_db)]


def site(name, seed, paths, tunes=((), ())):
    # Channel 0 carries a site at 0, -3 and -6 dB and one at equal power,
    # channel 2 a site whose order of strength is reversed, and channels 1
    # and 3 one cell at each of the same samples.
    threshold = commit([(0x01, SITE_THRESH & 0xFF), (0x02, SITE_THRESH >> 8)])
    unequal = sectors(150, 300, 5e3, (18.0, 15.0, 12.0), paths)
    equal = sectors(77, 900, -15e3, (15.0, 15.0, 15.0), paths)
    reversed_order = sectors(268, 300, -5e3, (18.0, 15.0, 12.0), paths, order=(2, 1, 0))
    return CasePlan(name, seed, 1500, [
        ChannelPlan(unequal + equal, noise_rms=3.0, writes=threshold, margin_min=SITE_MARGIN_MIN,
                    tunes=list(tunes[0])),
        ChannelPlan([Cell(731, 300, -15e3, 6.0, paths=paths), Cell(58, 900, 15e3, 6.0, paths=paths)]),
        ChannelPlan(reversed_order + [Cell(999, 900, -5e3, 6.0, paths=paths)], noise_rms=3.0,
                    writes=threshold, margin_min=SITE_MARGIN_MIN, tunes=list(tunes[1])),
        ChannelPlan([Cell(126, 300, 0.0, 6.0, paths=paths), Cell(650, 900, 7e3, 6.0, paths=paths)]),
    ])


def site_flat():
    return site("site_flat", 12, FLAT)


def site_paths():
    # On two paths the weakest sector's M^2 / E depends on its phase against
    # the others and falls below the threshold for some, so its phase is
    # stepped until the partition detects it.
    def weakest(nid2):
        return Tune(2, 0.0, 6.3, 0.1, detected_at(300, nid2), "phase")
    return site("site_paths", 13, TWO_PATHS, tunes=([weakest(2)], [weakest(0)]))


def late_entries():
    # Each candidate merges N_ID_2 entries whose own peaks lie away from the
    # peak p of its strongest cell, 1 dB above them. Channel 0 holds entries
    # 6 and 9 samples late, channel 1 one 5 samples early and one late in the
    # bin of the peak, and channel 3 an early and a late one. Channel 2 holds
    # all three in one bin at p, p + 3 and p + 2, so N_ID_2 2 joins the job of
    # N_ID_2 0 and N_ID_2 1 gets its own (sent 0, 2 and 1, where exact
    # offsets would give 0, 1 and 2). The entries away from p cover every
    # bin and odd and even offsets.
    #
    # Channel 0 then holds a candidate at 720 with a single job at +1, which
    # is fetched while the copy of the one at 861 runs. The copy starts 123
    # cycles after that fetch at 41 cycles a sample, so the fetch's last
    # word waits for a gap in the copy's writes, and the slot is released
    # only after that word. The length is picked for a noise draw that keeps
    # every peak of the candidates at 170.
    threshold = commit([(0x01, SITE_THRESH & 0xFF), (0x02, SITE_THRESH >> 8)])
    peak = 170
    plans = [
        ([Cell(3 * 41, peak, -5e3, 18.0), Cell(3 * 207 + 1, peak + 6, -15e3, 17.0),
          Cell(3 * 318 + 2, peak + 9, 5e3, 17.0)], (0, 6, 9)),
        ([Cell(3 * 96, peak - 5, -5e3, 17.0), Cell(3 * 5 + 1, peak, 15e3, 18.0),
          Cell(3 * 262 + 2, peak + 7, 15e3, 17.0)], (-5, 0, 7)),
        ([Cell(3 * 170, peak, -5e3, 18.0), Cell(3 * 333 + 1, peak + 3, -5e3, 17.0),
          Cell(3 * 88 + 2, peak + 2, -5e3, 17.0)], (0, 3, 2)),
        ([Cell(3 * 129, peak + 9, 15e3, 17.0), Cell(3 * 301 + 1, peak - 6, 5e3, 17.0),
          Cell(3 * 14 + 2, peak, -15e3, 18.0)], (9, -6, 0)),
    ]
    case = CasePlan("late_entries", 14, 1284, [
        ChannelPlan(cells, noise_rms=3.0, writes=threshold, entries=[(peak, offsets)])
        for cells, offsets in plans
    ])

    # The later cells send no PBCH-like symbols, so that no burst overlaps another
    fetched = 720
    copied = 861
    later = [Cell(3 * 75, fetched + 1, -5e3, 17.0), Cell(3 * 180 + 1, fetched, -5e3, 18.0),
             Cell(3 * 233 + 2, copied, 5e3, 18.0)]
    for cell in later:
        cell.pbch = False
    gapped = case.channels[0]
    gapped.cells += later
    gapped.entries.append((fetched, (1, 0, 0)))
    gapped.fills_queue = True
    return case


def site_reset():
    # Sites of sectors at 0, -3 and -6 dB at the reset THRESH and
    # SECTOR_RATIO: channel 0 on one path, channels 1 and 2 on two paths, and
    # channel 3 on one path with the sector test off (SECTOR_RATIO 0). The
    # draws are not tuned, so a sector may be found by the threshold or by
    # the sector test, and channel 3's weaker sectors only where the
    # threshold finds them. Their SSS margins are judged at the design's own
    # phase, which the expected results follow, since an untuned draw may
    # leave a weaker sector less at the worst phase (0.93 for PCI 28).
    ratio_off = commit([(0x08, 0x00)])
    plans = [
        (FLAT, [(40, 200, 5e3, (0, 1, 2)), (113, 740, -15e3, (2, 0, 1))], []),
        (TWO_PATHS, [(205, 200, -5e3, (0, 1, 2)), (287, 740, 15e3, (1, 2, 0))], []),
        (TWO_PATHS, [(318, 200, 15e3, (2, 1, 0)), (9, 740, -5e3, (0, 2, 1))], []),
        (FLAT, [(171, 200, -15e3, (1, 0, 2)), (260, 740, 5e3, (2, 1, 0))], ratio_off),
    ]
    channels = []
    for paths, sites, writes in plans:
        cells = []
        for nid1, peak, frequency, order in sites:
            cells += sectors(nid1, peak, frequency, (18.0, 15.0, 12.0), paths, order)
        channels.append(ChannelPlan(cells, noise_rms=3.0, writes=writes, margin_min=SITE_MARGIN_MIN,
                                    sector_test=not writes, ratio_off=bool(writes), own_phase=True))
    return CasePlan("site_reset", 15, 1280, channels)


def sector_tie(plan, nid2, ratios):
    """At the window's peak record, 16 M of nid2 equals SECTOR_RATIO x L for
    one of the ratios, and nid2 is detected nowhere in the window. The ratio
    found is written to the plan, which the next simulation commits."""
    def goal(o):
        _, best, detected = partition.detect(o["result"].magnitude, o["result"].energy, o["registers"].thresh)
        hits = np.flatnonzero(detected.any(axis=1))
        if len(hits) == 0:
            return False
        start = hits[0]
        largest = -1
        for n in range(start, start + partition.CANDIDATE_WINDOW):
            if detected[n, nid2]:
                return False
            if detected[n].any():
                lead = max(int(best[n, i]) for i in range(3) if detected[n, i])
                if lead > largest:
                    largest = lead
                    magnitude = int(best[n, nid2])
        ratio = next((r for r in ratios if 16 * magnitude == r * largest), None)
        if ratio is None:
            return False
        plan.writes = commit([(0x01, EDGE_THRESH & 0xFF), (0x02, EDGE_THRESH >> 8), (0x08, ratio)])
        return True
    return goal


def sector_edge():
    # Channel 0 carries a site whose weakest sector's phase is stepped until
    # 16 M at the peak equals SECTOR_RATIO x L exactly, for a ratio of 8 to 15
    # that the channel then writes, so the strict test leaves that sector out.
    # THRESH 0x0300 keeps the sector below the threshold. Channels 1 to 3
    # carry one cell each.
    plan = ChannelPlan(sectors(40, 200, 5e3, (18.0, 15.0, 12.0), FLAT), noise_rms=3.0,
                       writes=commit([(0x01, EDGE_THRESH & 0xFF), (0x02, EDGE_THRESH >> 8)]),
                       margin_min=SITE_MARGIN_MIN, left_out=True, own_phase=True)
    plan.tunes = [Tune(2, 0.0, 6.3, 0.003, sector_tie(plan, 2, range(8, 16)), "phase")]
    singles = [ChannelPlan([Cell(pci, 200, 10e3, 6.0)]) for pci in (604, 608, 612)]
    return CasePlan("sector_edge", 16, 700, [plan] + singles)


def added_bin(nid2, other):
    """N_ID_2 nid2 joins the candidate through the sector test, and both its
    own best bin where the window opens and the bin kept for N_ID_2 other
    differ from the bin of the entry that gives the peak."""
    def goal(o):
        result = o["result"]
        best_bin, _, _ = partition.detect(result.magnitude, result.energy, o["registers"].thresh)
        if len(result.candidates) != 1 or len(result.reports) == 0:
            return False
        candidate = result.candidates[0]
        opened = result.reports[0].index
        listed = 0
        for report in result.reports:
            listed |= report.mask
        lead = candidate.bins[next(i for i in range(3) if candidate.mask >> i & 1 and candidate.offsets[i] == 0
                                   and listed >> i & 1 and i != nid2)]
        return (candidate.mask == 0b111 and not listed >> nid2 & 1 and candidate.bins[nid2] == lead
                and best_bin[opened, nid2] != lead and candidate.bins[other] != lead)
    return goal


def sector_bins():
    # A site's lead and a weaker sector that joins through the sector test,
    # and a cell of another site in another bin within the same window. On
    # channel 0 that cell opens the window 3 samples before the peak, and the
    # weaker sector is N_ID_2 1, whose best bin there is not the lead's. On
    # channel 1 N_ID_2 1 gives the peak and N_ID_2 0, in another bin, comes
    # 3 samples later. The weaker sector's phase is stepped until the goal
    # holds. No SSS search is made, since two sites share each window.
    layouts = [
        ([Cell(120, 200, 5e3, 18.0), Cell(121, 200, 5e3, 12.0), Cell(935, 197, -15e3, 15.0)], 1, 2),
        ([Cell(286, 200, 5e3, 18.0), Cell(287, 200, 5e3, 12.0), Cell(624, 203, -15e3, 15.0)], 2, 0),
    ]
    channels = []
    for cells, weak, other in layouts:
        plan = ChannelPlan(cells, noise_rms=3.0, sector_test=True)
        plan.tunes = [Tune(1, 0.0, 6.3, 0.05, added_bin(weak, other), "phase")]
        channels.append(plan)
    channels += [ChannelPlan([Cell(pci, 200, 10e3, 6.0)]) for pci in (908, 912)]
    return CasePlan("sector_bins", 17, 700, channels, search=False)


CASES = [basic, cosited, offset380, burst, workload, noise, windows, clamp, dense, agc, queue, site_flat,
         site_paths, late_entries, site_reset, sector_edge, sector_bins]


# Generation

def shaped_signal(shaped, length, noise_rms, seed):
    """Complex samples of the shaped bursts, at the SNRs that noise_rms gives."""
    rng = np.random.default_rng(seed)
    reference = noise_rms if noise_rms > 0 else NOISE_RMS
    signal = np.zeros(length, dtype=complex)
    time = np.arange(length)
    for item in shaped:
        cell = item.cell
        pss = nr_sync.ofdm_symbol(nr_sync.pss_sequence(cell.nid2))
        if item.form == "pss":
            burst = pss
        elif item.form == "adjacent":
            sss = nr_sync.ofdm_symbol(nr_sync.sss_sequence(cell.nid1, cell.nid2), cyclic_prefix=False)
            burst = np.concatenate([pss, sss])
        else:
            burst, _ = nr_sync.ssb_burst(cell.nid1, cell.nid2, rng, cell.sss_offset, cell.pbch)
        start = cell.peak - (nr_sync.SYMBOL_LENGTH - 1)
        burst = burst[:length - start]
        amplitude = np.sqrt(2.0 * reference ** 2 * 10.0 ** (cell.snr_db / 10.0))
        span = time[start:start + len(burst)]
        rotation = np.exp(1j * (2.0 * np.pi * cell.frequency_hz * span / nr_sync.SAMPLE_RATE + cell.phase))
        signal[start:start + len(burst)] += amplitude * burst * rotation
    return signal


def amplitudes(power):
    """I and Q with I^2 + Q^2 = power, the largest I first, or None."""
    for i in range(127, -1, -1):
        q = int(round(np.sqrt(max(0, power - i * i))))
        if i * i + q * q == power and q < 128:
            return (i, q)
    return None


def level(power):
    """One or two I and Q pairs, taken in turn, whose mean power over a
    block rounds down to power."""
    if amplitudes(power):
        return (amplitudes(power),)
    for total in (2 * power, 2 * power + 1):
        for a in range(total // 2, total + 1):
            if amplitudes(a) and amplitudes(total - a):
                return (amplitudes(a), amplitudes(total - a))
    raise ValueError(power)


def level_samples(powers, length, seed):
    """Blocks of 256 samples at the given mean powers, I and Q with random signs."""
    rng = np.random.default_rng(seed)
    real = np.zeros(length, dtype=np.int64)
    imag = np.zeros(length, dtype=np.int64)
    for block, power in enumerate(powers):
        pairs = level(power)
        span = slice(block * partition.AGC_BLOCK, (block + 1) * partition.AGC_BLOCK)
        real[span] = np.resize([i for i, q in pairs], partition.AGC_BLOCK) * rng.choice([-1, 1], partition.AGC_BLOCK)
        imag[span] = np.resize([q for i, q in pairs], partition.AGC_BLOCK) * rng.choice([-1, 1], partition.AGC_BLOCK)
    return real, imag


def channel_samples(plan, length, rng, seed):
    if plan.levels is not None:
        return level_samples(plan.levels, length, seed)
    signal = channel.received(length, plan.cells, plan.noise_rms, rng)
    for start, rms in plan.noise_steps:
        scale = rms / plan.noise_rms
        signal[start:] *= scale
    if plan.shaped:
        signal += shaped_signal(plan.shaped, length, plan.noise_rms, seed)
    return channel.quantize(signal)


def expected_metric(pss, sss, candidate, result):
    """The winner's metric as the design reports it, from the search of its job."""
    nid1, nid2 = divmod(result.pci, 3)
    return top.design_metric(pss, sss, result.bin_index, nid2, nid1, top.job_offset(candidate, nid2))


def own_phase_margin(pss, sss, candidate, result):
    """The winner's metric over the runner-up's at the design's own phase."""
    nid1, nid2 = divmod(result.pci, 3)
    tones = top.design_tones(pss, sss, result.bin_index, top.job_offset(candidate, nid2))
    _, accumulator = top.search(*tones, nid2)
    metric = np.abs(accumulator.real) + np.abs(accumulator.imag)
    return float(metric[nid1] / np.max(np.delete(metric, nid1)))


def simulate_channel(case, c, plan, search=True):
    rng = np.random.default_rng([case.seed, c])
    real, imag = channel_samples(plan, case.length, rng, [case.seed, c, 1])
    registers = partition.Registers.from_writes(plan.writes)
    result = partition.run(real, imag, registers)
    sss = []
    metrics = []
    if case.search and search:
        for candidate in result.candidates:
            pss_window, sss_window = partition.symbol_windows(real, imag, candidate, registers.sss_offset)
            found = sorted(top.candidate_results(candidate, pss_window, sss_window), key=lambda s: s.pci % 3)
            sss += found
            metrics += [expected_metric(pss_window, sss_window, candidate, s) for s in found]
            if plan.own_phase:
                for s in found:
                    s.margin = own_phase_margin(pss_window, sss_window, candidate, s)
    return dict(real=real, imag=imag, registers=registers, result=result, sss=sss, metrics=metrics)


def tune(case, c, plan):
    """Steps each tuned cell's setting until its goal holds; False if one never does."""
    planted = plan.cells + [item.cell for item in plan.shaped]
    for setting in plan.tunes:
        cell = planted[setting.cell]
        found = False
        for value in np.arange(setting.low, setting.high, setting.step):
            setattr(cell, setting.setting, float(value))
            o = simulate_channel(case, c, plan, search=False)
            if setting.goal(o):
                found = True
                break
        if not found:
            return False
    o = simulate_channel(case, c, plan, search=False)
    return all(setting.goal(o) for setting in plan.tunes)


def simulate(case):
    outcome = []
    for c, plan in enumerate(case.channels):
        if plan.tunes and not tune(case, c, plan):
            outcome.append(None)
            continue
        outcome.append(simulate_channel(case, c, plan))
    return outcome


def candidates_of(outcome):
    return [o["result"].candidates for o in outcome]


def check(case, outcome):
    """Problems that make a case unfit for the testbench."""
    problems = []
    for c, o in enumerate(outcome):
        if o is None:
            problems.append(f"channel {c}: a tuned cell never meets its goal")
    if problems:
        return problems, None, None
    candidates = candidates_of(outcome)
    timing = top.schedule(candidates)
    fast_timing = top.schedule(candidates, fast=True)
    if case.search:
        for c, candidate in top.blocked_copies(candidates, timing):
            if candidate.peak not in case.channels[c].blocked:
                problems.append(f"channel {c}: candidate {candidate.peak} finds both slots held")
        for c, held in enumerate(top.held_slots(candidates, fast_timing)):
            if bool(held) != case.channels[c].fills_queue:
                problems.append(f"channel {c}: {len(held)} copies with both slots full")
    for c, (plan, o) in enumerate(zip(case.channels, outcome)):
        result = o["result"]
        report_at = {r.index: r for r in result.reports}
        cells = plan.cells + [item.cell for item in plan.shaped]
        planted = {(cell.peak, cell.pci) for cell in cells}
        if result.unfinished:
            problems.append(f"channel {c}: candidates still waiting at the end")
        if plan.silent:
            if result.reports:
                problems.append(f"channel {c}: reports with search disabled")
            continue
        for cell in cells:
            report = report_at.get(cell.peak)
            if report is None or not report.mask >> cell.nid2 & 1:
                if plan.sector_test and sector_entry(result, cell):
                    pass
                elif (plan.ratio_off or plan.left_out) and not anywhere(result, o["sss"], cell):
                    continue
                else:
                    problems.append(f"channel {c}: PCI {cell.pci} at {cell.peak} not reported")
            if cell.peak in plan.dropped_peaks:
                if not any(d.peak == cell.peak for d in result.dropped):
                    problems.append(f"channel {c}: candidate {cell.peak} not dropped")
            elif case.search and not any(abs(s.peak - cell.peak) <= nr_sync.CP_LENGTH and s.pci == cell.pci
                                         for s in o["sss"]):
                problems.append(f"channel {c}: PCI {cell.pci} at {cell.peak} not found by the SSS search")
        arrivals = [cell.peak + delay for cell in cells for delay, _ in cell.paths]
        for report in result.reports:
            if not any(abs(report.index - arrival) <= 1 for arrival in arrivals):
                problems.append(f"channel {c}: report at {report.index} away from every cell")
        for s in o["sss"]:
            if not any(abs(s.peak - peak) <= nr_sync.CP_LENGTH and s.pci == pci for peak, pci in planted):
                problems.append(f"channel {c}: SSS result PCI {s.pci} at {s.peak} is no planted cell")
            if s.margin < plan.margin_min:
                problems.append(f"channel {c}: SSS margin {s.margin:.2f} for PCI {s.pci}")
        if plan.sector_test and not added_entries(result):
            problems.append(f"channel {c}: no candidate holds an entry of the sector test")
        if plan.ratio_off and not ratio_matters(o):
            problems.append(f"channel {c}: the sector test at its reset ratio would add no entry")
        for peak, offsets in plan.entries:
            candidate = next((k for k in result.candidates if k.peak == peak), None)
            if candidate is None or candidate.offsets != offsets:
                problems.append(f"channel {c}: candidate at {peak} has offsets "
                                f"{None if candidate is None else candidate.offsets}, planned {offsets}")
        if case.search and len(result.dropped) != len(plan.dropped_peaks):
            problems.append(f"channel {c}: {len(result.dropped)} drops")
        copies = [k.copied for k in result.candidates]
        for formed in [k.formed for k in result.candidates + result.dropped]:
            if any(abs(formed - copied) < NEAR_TIE for copied in copies):
                problems.append(f"channel {c}: candidate formed at {formed} next to a copy")
    return problems, timing, fast_timing


def sector_entry(result, cell):
    """The cell's N_ID_2 joins the candidate at its peak with offset 0."""
    return any(k.peak == cell.peak and k.mask >> cell.nid2 & 1 and k.offsets[cell.nid2] == 0
               for k in result.candidates)


def anywhere(result, sss, cell):
    """The cell's N_ID_2 near its peak in a report or candidate, or its PCI in a result."""
    near = range(cell.peak - partition.CANDIDATE_WINDOW, cell.peak + partition.CANDIDATE_WINDOW)
    return (any(r.index in near and r.mask >> cell.nid2 & 1 for r in result.reports)
            or any(k.peak in near and k.mask >> cell.nid2 & 1 for k in result.candidates)
            or any(s.pci == cell.pci for s in sss))


def added_entries(result):
    """Candidates holding an N_ID_2 that no report of their window lists."""
    added = []
    for k in result.candidates:
        window = [r for r in result.reports if k.formed - partition.CANDIDATE_WINDOW < r.index <= k.formed]
        listed = 0
        for r in window:
            listed |= r.mask
        if k.mask & ~listed:
            added.append(k)
    return added


def ratio_matters(o):
    """The reset SECTOR_RATIO would give other candidates on these samples."""
    registers = partition.Registers(**vars(o["registers"]))
    registers.sector_ratio = partition.REGISTER_RESET[0x08]
    other = partition.run(o["real"], o["imag"], registers)
    return [k.encode() for k in other.candidates] != [k.encode() for k in o["result"].candidates]


def header(case, title):
    return [f"// case {case.name}, generated by {GENERATOR}, do not edit", f"// {title}"]


def write_hex(path, lines, values, digits):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(root, case, outcome):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    counts = {"pss": [], "sss": [], "cand": [], "gain": []}
    for c, o in enumerate(outcome):
        result = o["result"]
        words = [(int(q) & 0xFF) << 8 | (int(i) & 0xFF) for i, q in zip(o["real"], o["imag"])]
        write_hex(os.path.join(folder, f"ch{c}_samples.hex"),
                  header(case, f"channel {c} samples, {{Q, I}}"), words, 4)
        write_hex(os.path.join(folder, f"ch{c}_pss.hex"),
                  header(case, f"channel {c} PSS reports, pss_data"), [r.encode() for r in result.reports], 15)
        write_hex(os.path.join(folder, f"ch{c}_sss.hex"),
                  header(case, f"channel {c} SSS results, {{peak index, PCI, bin}}"), [s.encode() for s in o["sss"]], 9)
        write_hex(os.path.join(folder, f"ch{c}_metric.hex"),
                  header(case, f"channel {c} expected metric of each SSS result"), o["metrics"], 6)
        write_hex(os.path.join(folder, f"ch{c}_cand.hex"),
                  header(case, f"channel {c} candidates, cand_data"), [k.encode() for k in result.candidates], 12)
        write_hex(os.path.join(folder, f"ch{c}_gain.hex"),
                  header(case, f"channel {c} gain word after each AGC block"), result.gains, 2)
        counts["pss"].append(len(result.reports))
        counts["sss"].append(len(o["sss"]))
        counts["cand"].append(len(result.candidates))
        counts["gain"].append(len(result.gains))

    info = [case.length] + counts["pss"] + counts["sss"] + counts["cand"] + counts["gain"]
    notes = [f"// channel {c} drops {len(o['result'].dropped)} candidates" for c, o in enumerate(outcome)]
    write_hex(os.path.join(folder, "info.hex"),
              header(case, "samples, then PSS, SSS, candidate and gain counts of channels 0 to 3") + notes,
              info, 1)

    config = [address << 8 | data for address, data in case.top_writes]
    for c, plan in enumerate(case.channels):
        config += [(c + 1) << 16 | address << 8 | data for address, data in plan.writes]
    write_hex(os.path.join(folder, "config.hex"),
              header(case, "ring writes, {node, address, data}"), config, 6)
    return counts


def main(root=None):
    if root is None:
        root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    failed = False
    print(f"{'case':<10} {'samples':>7} {'pss':>15} {'cand':>11} {'sss':>15} {'drops':>9} "
          f"{'gain':>9} {'margin':>6} {'drain':>6} {'queued':>6}")
    for build in CASES:
        case = build()
        outcome = simulate(case)
        problems, timing, fast_timing = check(case, outcome)
        for problem in problems:
            print(f"{case.name}: {problem}")
        failed |= bool(problems)
        if problems:
            continue
        counts = write_case(root, case, outcome)
        margins = [s.margin for o in outcome for s in o["sss"]]
        releases = [t[2] for per_channel in timing for t in per_channel if case.search]
        drain = max(0, max(releases, default=0) - top.CYCLES_PER_SAMPLE * case.length)
        back_to_back = top.back_to_back(candidates_of(outcome), fast_timing)
        drops = [len(o["result"].dropped) for o in outcome]
        print(f"{case.name:<10} {case.length:>7} {str(counts['pss']):>15} {str(counts['cand']):>11} "
              f"{str(counts['sss']):>15} {str(drops):>9} {str(counts['gain']):>9} "
              f"{min(margins, default=0):>6.2f} {drain:>6} {back_to_back:>6}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else None))
