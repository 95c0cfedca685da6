#!/usr/bin/env python3
# =============================================================================
# test_model.py : unit tests of the reference model
# =============================================================================

import contextlib
import io
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import gen_cases
import gen_pss_rom
import nr_sync
import partition
import top

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# Sequences, TS 38.211 Sections 7.4.2.2.1 and 7.4.2.3.1

def test_pss_m_sequence_start():
    assert list(nr_sync.PSS_X[:11]) == [0, 1, 1, 0, 1, 1, 1, 1, 0, 0, 1]


def test_sss_m_sequences_start():
    assert list(nr_sync.SSS_X0[:15]) == [1, 0, 0, 0, 0, 0, 0, 1, 0, 0, 1, 0, 0, 1, 1]
    assert list(nr_sync.SSS_X1[:15]) == [1, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 1, 1]


def test_m_sequences_are_maximal():
    for x in (nr_sync.PSS_X, nr_sync.SSS_X0, nr_sync.SSS_X1):
        assert x.sum() == 64
        shifts = {tuple(np.roll(x, s)) for s in range(127)}
        assert len(shifts) == 127


def test_pss_sequences():
    assert list(nr_sync.pss_sequence(0)[:7]) == [1, -1, -1, 1, -1, -1, -1]
    d1 = nr_sync.pss_sequence(1)
    assert d1[0] == 1 - 2 * nr_sync.PSS_X[43]
    assert d1[100] == 1 - 2 * nr_sync.PSS_X[(100 + 43) % 127]
    for i in range(3):
        for j in range(3):
            dot = int(np.dot(nr_sync.pss_sequence(i), nr_sync.pss_sequence(j)))
            assert dot == (127 if i == j else -1)


def test_sss_sequences():
    assert nr_sync.sss_sequence(0, 0)[0] == 1
    d = nr_sync.sss_sequence(112, 0)
    assert d[0] == (1 - 2 * nr_sync.SSS_X0[15]) * (1 - 2 * nr_sync.SSS_X1[0])
    d = nr_sync.sss_sequence(335, 2)
    assert d[5] == (1 - 2 * nr_sync.SSS_X0[(5 + 40) % 127]) * (1 - 2 * nr_sync.SSS_X1[(5 + 111) % 127])
    every = {tuple(nr_sync.sss_sequence(nid1, nid2)) for nid1 in range(336) for nid2 in range(3)}
    assert len(every) == 1008


def test_ofdm_tone_placement():
    tones = nr_sync.qpsk_tones(np.random.default_rng(1))
    symbol = nr_sync.ofdm_symbol(tones)
    assert len(symbol) == nr_sync.SYMBOL_LENGTH
    assert np.allclose(symbol[:nr_sync.CP_LENGTH], symbol[-nr_sync.CP_LENGTH:])
    back = nr_sync.tones_of(symbol[nr_sync.CP_LENGTH:])
    assert np.allclose(back / back[0] * tones[0], tones)
    assert abs(np.mean(np.abs(symbol[nr_sync.CP_LENGTH:]) ** 2) - 1.0) < 1e-9


# Replica table

def test_replica_scale():
    real, imag = nr_sync.replica_table()
    assert real.shape == (12, 128)
    for h in range(12):
        assert max(np.abs(real[h]).max(), np.abs(imag[h]).max()) == 7
        exact = nr_sync.replica(h)
        quantized = real[h] + 1j * imag[h]
        match = abs(np.vdot(quantized, exact)) / (np.linalg.norm(quantized) * np.linalg.norm(exact))
        assert match > 0.99


def test_replica_rotation():
    base = nr_sync.replica(1)
    k = np.arange(128)
    assert np.allclose(nr_sync.replica(3), base * np.exp(2j * np.pi * 20e3 * k / nr_sync.SAMPLE_RATE))


def test_rom_file_is_current():
    with open(os.path.join(ROOT, "rtl", "cse_pss_rom.v")) as handle:
        assert handle.read() == gen_pss_rom.verilog_text()


def test_rom_word_layout():
    real, imag = nr_sync.replica_table()
    word = gen_pss_rom.table_word(real, imag, 5, 3)
    for t in range(8):
        nibble_i = word >> (8 * t) & 0xF
        nibble_q = word >> (8 * t + 4) & 0xF
        assert nibble_i - 16 * (nibble_i >> 3) == real[5][24 + t]
        assert nibble_q - 16 * (nibble_q >> 3) == imag[5][24 + t]


# Partition arithmetic

def test_scaling():
    raw = [127, 126, 2, 1, 0, -2, -3, -126, -127, -128]
    assert list(partition.scale_to_6bit(raw)) == [31, 31, 1, 0, 0, 0, -1, -31, -32, -32]


def test_magnitude_and_energy():
    real6 = np.zeros(128, dtype=np.int64)
    imag6 = np.zeros(128, dtype=np.int64)
    real6[-1], imag6[-1] = 3, -4
    table_real = np.zeros((12, 128), dtype=np.int64)
    table_imag = np.zeros((12, 128), dtype=np.int64)
    table_real[0, 127] = 1
    table_imag[1, 127] = 1
    magnitude, energy = partition.correlate(real6, imag6, table_real, table_imag)
    # re = 3, im = -4 for h 0; re = -4, im = -3 for h 1
    assert magnitude[-1, 0] == 4 + 1
    assert magnitude[-1, 1] == 4 + 1
    assert energy[-1] == 25
    assert energy[0] == 0


def test_correlation_finds_each_hypothesis():
    table = nr_sync.replica_table()
    for h in range(12):
        nid2, bin_index = nr_sync.split_hypothesis(h)
        burst = nr_sync.ofdm_symbol(nr_sync.pss_sequence(nid2))
        k = np.arange(len(burst))
        burst = burst * np.exp(2j * np.pi * nr_sync.BIN_OFFSETS_HZ[bin_index] * k / nr_sync.SAMPLE_RATE)
        signal = np.zeros(400, dtype=complex)
        signal[100:100 + len(burst)] = 40 * burst
        real, imag = channel.quantize(signal)
        result = partition.run(real, imag, table=table)
        peak = 100 + len(burst) - 1
        assert [r.index for r in result.reports] == [peak]
        assert result.reports[0].mask == 1 << nid2
        assert result.reports[0].bins[nid2] == bin_index


def test_no_detection_on_noise():
    rng = np.random.default_rng(2)
    real, imag = channel.quantize(channel.received(3000, [], 30.0, rng))
    result = partition.run(real, imag)
    assert result.reports == []
    best_bin, best, detected = partition.detect(result.magnitude, result.energy, 0x0400)
    assert np.max(best.astype(float) ** 2 / np.maximum(result.energy, 1)[:, None]) < 0x0400 / 4


def test_report_encoding():
    report = partition.PssReport(0x123456, 0b101, (2, 1, 3), (0x1FFFF, 0, 0x0345))
    word = report.encode()
    assert word >> 33 == 0x123456
    assert word >> 30 & 7 == 0b101
    assert word & 0x3FF == 2 << 8 | 255
    assert word >> 10 & 0x3FF == 0
    assert word >> 20 & 0x3FF == 3 << 8 | 3
    candidate = partition.Candidate(0xABCDEF, 0b011, (1, 3, 2), formed=0, offsets=(-3, 9, 5))
    assert candidate.encode() == 9 << 38 | 0b11101 << 33 | 0xABCDEF << 9 | 0b011 << 6 | 3 << 2 | 1


def detections(length, events):
    """(sample, N_ID_2, magnitude, bin) events as detector outputs."""
    best_bin = np.zeros((length, 3), dtype=np.int64)
    best = np.zeros((length, 3), dtype=np.int64)
    detected = np.zeros((length, 3), dtype=bool)
    for n, nid2, magnitude, bin_index in events:
        best[n, nid2] = magnitude
        best_bin[n, nid2] = bin_index
        detected[n, nid2] = True
    return best_bin, best, detected


def test_candidate_window_merges_sectors():
    events = [(200, 0, 500, 1), (203, 1, 900, 2), (205, 0, 700, 3), (215, 2, 900, 0), (216, 2, 2000, 0)]
    result = partition.reports_and_candidates(*detections(1000, events), 274, partition.PartitionResult())
    assert len(result.reports) == 5
    first, second = result.candidates
    assert (first.peak, first.mask, first.bins, first.formed, first.copied) == (203, 0b111, (3, 2, 0), 215, 477)
    assert (second.peak, second.mask, second.formed) == (216, 0b100, 231)


def test_sector_test_at_peak():
    # N_ID_2 1 passes the ratio at the peak sample 203 only; N_ID_2 2 passes
    # at 200, which the later and larger lead at 203 replaces
    length = 1000
    best_bin, best, detected = detections(length, [(200, 0, 800, 1), (203, 0, 1600, 3)])
    best[200] = (800, 100, 500)
    best[203] = (1600, 401, 399)
    best_bin[203] = (3, 0, 2)
    result = partition.reports_and_candidates(best_bin, best, detected, 274, partition.PartitionResult(), ratio=4)
    candidate, = result.candidates
    assert (candidate.peak, candidate.mask, candidate.bins, candidate.offsets) == (203, 0b011, (3, 3, 0), (0, 0, 0))
    assert [report.mask for report in result.reports] == [0b001, 0b001]

    # 16 M > ratio x lead is strict, and a ratio of 0 adds nothing
    best[203] = (1600, 400, 399)
    result = partition.reports_and_candidates(best_bin, best, detected, 274, partition.PartitionResult(), ratio=4)
    assert result.candidates[0].mask == 0b001
    best[203] = (1600, 1599, 1599)
    result = partition.reports_and_candidates(best_bin, best, detected, 274, partition.PartitionResult(), ratio=0)
    assert result.candidates[0].mask == 0b001


def test_sector_test_keeps_detected_entry():
    # An N_ID_2 detected elsewhere in the window keeps its own sample and bin
    events = [(200, 0, 1600, 1), (206, 2, 700, 3)]
    best_bin, best, detected = detections(1000, events)
    best[200, 2] = 1000
    result = partition.reports_and_candidates(best_bin, best, detected, 274, partition.PartitionResult(), ratio=4)
    candidate, = result.candidates
    assert (candidate.mask, candidate.bins, candidate.offsets) == (0b101, (1, 0, 3), (0, 0, 6))


def test_sss_result_gives_entry_sample():
    cell = channel.Cell(3 * 77 + 1, 300, 5e3, 18.0)
    rng = np.random.default_rng(5)
    real, imag = channel.quantize(channel.received(1000, [cell], 3.0, rng))
    candidate = partition.Candidate((1 << 24) - 3, 0b010, (0, 2, 0), formed=0, offsets=(0, 6, 0))
    registers = partition.Registers()
    shifted = partition.Candidate(300 - 6, 0b010, (0, 2, 0), formed=0, offsets=(0, 6, 0))
    pss, sss = partition.symbol_windows(real, imag, shifted, registers.sss_offset)
    result, = top.candidate_results(shifted, pss, sss)
    assert result.peak == 300 and result.pci == cell.pci
    result, = top.candidate_results(candidate, pss, sss)
    assert result.peak == 3


def test_pending_limit_drops_third():
    events = [(200, 0, 900, 0), (300, 1, 900, 1), (400, 2, 900, 2), (600, 0, 900, 3)]
    result = partition.reports_and_candidates(*detections(1200, events), 274, partition.PartitionResult())
    assert [c.peak for c in result.candidates] == [200, 300, 600]
    assert [c.peak for c in result.dropped] == [400]


def test_copy_before_formation_in_one_sample():
    # A candidate formed in the sample that copies an older one finds room.
    events = [(200, 0, 900, 0), (300, 1, 900, 1), (459, 2, 900, 2)]
    result = partition.reports_and_candidates(*detections(1000, events), 274, partition.PartitionResult())
    assert result.dropped == []
    assert [c.peak for c in result.candidates] == [200, 300, 459]


def test_registers():
    registers = partition.Registers.from_writes([])
    assert (registers.thresh, registers.sss_offset, registers.gain_init) == (0x0200, 274, 0x20)
    assert (registers.ctrl, registers.sector_ratio) == (0x03, 5)
    registers = partition.Registers.from_writes([(0x03, 0x7C), (0x04, 0x01), (0x0F, 0)])
    assert registers.sss_offset == 380
    registers = partition.Registers.from_writes([(0x03, 0xFF), (0x04, 0x01), (0x0F, 0), (0x03, 0x10)])
    assert registers.sss_offset == 380
    registers = partition.Registers.from_writes([(0x03, 0x10), (0x04, 0x00), (0x0F, 0)])
    assert registers.sss_offset == 128
    registers = partition.Registers.from_writes([(0x02, 0x01)])
    assert registers.thresh == 0x0200
    registers = partition.Registers.from_writes([(0x00, 0xFF), (0x08, 0xFF), (0x0F, 0)])
    assert (registers.ctrl, registers.sector_ratio) == (0x03, 15)
    registers = partition.Registers.from_writes([(0x08, 0x04)])
    assert registers.sector_ratio == 5


def test_agc_steps():
    registers = partition.Registers(gain_init=1)
    loud = np.full(768, 40)
    assert partition.agc_gains(loud, loud, registers) == [0, 0, 0]
    registers = partition.Registers(gain_init=62)
    quiet = np.full(768, 20)
    assert partition.agc_gains(quiet, quiet, registers) == [63, 63, 63]
    # band edges 64 x (32 + 8) = 2560 and 64 x (32 - 8) = 1536
    registers = partition.Registers()
    assert partition.agc_gains(np.full(256, 48), np.full(256, 16), registers) == [0x20]
    assert partition.agc_gains(np.full(256, 48), np.full(256, 17), registers) == [0x1F]
    assert partition.agc_gains(np.full(256, 39), np.full(256, 3), registers) == [0x21]
    assert partition.agc_gains(np.full(256, 39), np.full(256, 4), registers) == [0x20]
    assert partition.agc_gains(np.full(300, 35), np.full(300, 35), registers) == [0x20]
    registers = partition.Registers(ctrl=0x01, gain_init=9)
    assert partition.agc_gains(loud, loud, registers) == [9, 9, 9]


def test_agc_case_levels():
    for power in (0, 32, 1535, 1536, 1599, 2047, 2560, 2561, 2593, 2623, 2625, 4000):
        real, imag = gen_cases.level_samples([power], 256, 1)
        assert int(np.sum(real ** 2 + imag ** 2)) // 256 == power
        assert np.all(np.abs(real) < 128) and np.all(np.abs(imag) < 128)


def test_pass_schedule():
    for lanes in range(2, 9):
        schedule = partition.pass_schedule(lanes)
        assert len(schedule) == -(-12 // (2 * lanes))
        flat = [h for hypotheses in schedule for h in hypotheses]
        assert sorted(flat) == list(range(12))
        for p, hypotheses in enumerate(schedule):
            assert len(hypotheses) == min(2 * lanes, 12 - 2 * lanes * p) > 0
    assert [len(s) for s in partition.pass_schedule(4)] == [8, 4]
    assert [len(s) for s in partition.pass_schedule(5)] == [10, 2]
    assert [len(s) for s in partition.pass_schedule(2)] == [4, 4, 4]


# Cases

def test_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        with contextlib.redirect_stdout(io.StringIO()):
            assert gen_cases.main(folder) == 0
        for case in os.listdir(folder):
            for name in os.listdir(os.path.join(folder, case)):
                with open(os.path.join(folder, case, name)) as fresh:
                    with open(os.path.join(ROOT, "tests", "cases", case, name)) as stored:
                        assert fresh.read() == stored.read(), f"{case}/{name}"


def read_case_words(case, name):
    with open(os.path.join(ROOT, "tests", "cases", case, name)) as handle:
        return [int(line, 16) for line in handle if not line.startswith("//")]


def decoded_candidate(word):
    mask = word >> 6 & 7
    bins = tuple(word >> (2 * nid2) & 3 for nid2 in range(3))
    offsets = tuple((word >> (33 + 5 * nid2) & 0x1F) - (32 if word >> (37 + 5 * nid2) & 1 else 0)
                    for nid2 in range(3))
    return partition.Candidate(word >> 9 & 0xFFFFFF, mask, bins, formed=0, offsets=offsets)


def exact_jobs(candidate):
    """Beat order if only entries of equal bin and offset shared a job."""
    order = []
    for lead in candidate.nid2_list():
        key = (candidate.bins[lead], candidate.offsets[lead])
        if lead not in order:
            order += [nid2 for nid2 in candidate.nid2_list()
                      if (candidate.bins[nid2], candidate.offsets[nid2]) == key]
    return order


def test_late_entries_case():
    # Entries away from their peak in every bin, odd and even, early and
    # late, and one bin of one candidate holding an entry that joins the
    # lead's job within the spread and one that leads its own
    entries = []
    spread = 0
    for c in range(4):
        for word in read_case_words("late_entries", f"ch{c}_cand.hex"):
            candidate = decoded_candidate(word)
            entries += [(candidate.bins[nid2], candidate.offsets[nid2]) for nid2 in candidate.nid2_list()
                        if candidate.offsets[nid2]]
            jobs = top.candidate_jobs(candidate)
            order = [nid2 for _, _, members in jobs for nid2 in members]
            for bin_index, offset, members in jobs:
                near = [n for n in members if 0 < abs(candidate.offsets[n] - offset) <= top.JOB_SPREAD]
                far = [n for n in candidate.nid2_list() if candidate.bins[n] == bin_index
                       and abs(candidate.offsets[n] - offset) > top.JOB_SPREAD]
                if near and far and order != exact_jobs(candidate):
                    spread += 1
    offsets = {offset for _, offset in entries}
    assert {bin_index for bin_index, _ in entries} == {0, 1, 2, 3}
    assert {6, 9} <= offsets and min(offsets) < 0
    assert any(offset % 2 for offset in offsets) and any(offset % 2 == 0 for offset in offsets)
    assert spread >= 1

    # Every planted PCI has its own SSS line
    for c, plan in enumerate(gen_cases.late_entries().channels):
        lines = read_case_words("late_entries", f"ch{c}_sss.hex")
        assert sorted(line >> 2 & 0x3FF for line in lines) == sorted(cell.pci for cell in plan.cells), c


def test_late_entries_gapped_fetch():
    # The candidate at 720 is one job at an odd offset, and the next one of
    # its channel is copied while the top fetches it
    candidates = [decoded_candidate(word) for word in read_case_words("late_entries", "ch0_cand.hex")]
    peaks = [candidate.peak for candidate in candidates]
    assert peaks == [170, 720, 861]
    jobs = top.candidate_jobs(candidates[1])
    assert len(jobs) == 1 and jobs[0][1] % 2 == 1


def case_lines(case, channel):
    """(candidate, N_ID_2, SSS line) of a case channel, in the order of its files."""
    candidates = [decoded_candidate(word) for word in read_case_words(case, f"ch{channel}_cand.hex")]
    lines = iter(read_case_words(case, f"ch{channel}_sss.hex"))
    return [(candidate, nid2, next(lines)) for candidate in candidates for nid2 in candidate.nid2_list()]


def test_late_entries_own_samples():
    # Each SSS line holds its entry's own sample, p plus the entry's offset,
    # which is the planted cell's own peak, entries 6 and 9 late included
    for c, plan in enumerate(gen_cases.late_entries().channels):
        found = set()
        for candidate, nid2, line in case_lines("late_entries", c):
            assert line >> 12 == (candidate.peak + candidate.offsets[nid2]) & 0xFFFFFF, (c, hex(line))
            assert (line >> 2 & 0x3FF) % 3 == nid2
            found.add((line >> 2 & 0x3FF, line >> 12))
        assert found == {(cell.pci, cell.peak) for cell in plan.cells}, c
    samples = [line >> 12 for _, _, line in case_lines("late_entries", 0)]
    assert {176, 179} <= set(samples)


def test_site_reset_case():
    # At the reset THRESH and SECTOR_RATIO every sector of each site has its
    # PCI, and on one path and on two some candidate holds an N_ID_2 that no
    # PSS report of its window listed
    plans = gen_cases.site_reset().channels
    for c in range(3):
        reports = [partition.PssReport(word >> 33 & 0xFFFFFF, word >> 30 & 7, (0, 0, 0), (0, 0, 0))
                   for word in read_case_words("site_reset", f"ch{c}_pss.hex")]
        added = 0
        for candidate, nid2, line in case_lines("site_reset", c):
            listed = [r for r in reports if abs(r.index - candidate.peak) < partition.CANDIDATE_WINDOW
                      and r.mask >> nid2 & 1]
            added += not listed
            assert line >> 12 == candidate.peak
        assert added >= 2, c
        lines = [line for _, _, line in case_lines("site_reset", c)]
        assert sorted(line >> 2 & 0x3FF for line in lines) == sorted(cell.pci for cell in plans[c].cells)
    assert plans[0].cells[0].paths == gen_cases.FLAT and plans[1].cells[0].paths == gen_cases.TWO_PATHS

    # Channel 3 turns the test off, and the reset ratio would add entries
    # to its candidates on the same samples
    assert partition.Registers.from_writes(plans[3].writes).sector_ratio == 0
    words = read_case_words("site_reset", "ch3_samples.hex")
    real = [(word & 0xFF) - (256 if word & 0x80 else 0) for word in words]
    imag = [(word >> 8) - (256 if word & 0x8000 else 0) for word in words]
    stored = read_case_words("site_reset", "ch3_cand.hex")
    assert [k.encode() for k in partition.run(real, imag, partition.Registers.from_writes(plans[3].writes)).candidates] == stored
    masks = [k.mask for k in partition.run(real, imag, partition.Registers()).candidates]
    assert masks != [word >> 6 & 7 for word in stored] and all(mask == 0b111 for mask in masks)



def test_sector_edge_case():
    # On channel 0, 16 M of N_ID_2 2 at the peak equals SECTOR_RATIO x L, so
    # the strict test leaves it out; one sixteenth less would add it
    writes = [(word >> 8 & 0xFF, word & 0xFF) for word in read_case_words("sector_edge", "config.hex")
              if word >> 16 == 1]
    registers = partition.Registers.from_writes(writes)
    assert 8 <= registers.sector_ratio <= 15
    words = read_case_words("sector_edge", "ch0_samples.hex")
    real = [(word & 0xFF) - (256 if word & 0x80 else 0) for word in words]
    imag = [(word >> 8) - (256 if word & 0x8000 else 0) for word in words]
    result = partition.run(real, imag, registers)
    _, best, detected = partition.detect(result.magnitude, result.energy, registers.thresh)
    peak = result.candidates[0].peak
    lead = max(int(best[peak, i]) for i in range(3) if detected[peak, i])
    assert 16 * int(best[peak, 2]) == registers.sector_ratio * lead
    assert not detected[peak - partition.CANDIDATE_WINDOW:peak + partition.CANDIDATE_WINDOW, 2].any()
    assert [k.encode() for k in result.candidates] == read_case_words("sector_edge", "ch0_cand.hex")
    assert result.candidates[0].mask == 0b011
    registers.sector_ratio -= 1
    assert partition.run(real, imag, registers).candidates[0].mask == 0b111



def test_sector_bins_case():
    # The entry of the sector test takes the bin of the entry that gives the
    # peak, which differs from its own best bin where the window opens
    # (channel 0) and from the bin kept for N_ID_2 0 (channel 1)
    for c, weak in ((0, 1), (1, 2)):
        words = read_case_words("sector_bins", f"ch{c}_samples.hex")
        real = [(word & 0xFF) - (256 if word & 0x80 else 0) for word in words]
        imag = [(word >> 8) - (256 if word & 0x8000 else 0) for word in words]
        result = partition.run(real, imag, partition.Registers())
        best_bin, _, _ = partition.detect(result.magnitude, result.energy, partition.Registers().thresh)
        assert [k.encode() for k in result.candidates] == read_case_words("sector_bins", f"ch{c}_cand.hex")
        candidate = result.candidates[0]
        assert candidate.mask == 0b111
        assert not any(r.mask >> weak & 1 for r in result.reports)
        lead = candidate.bins[c]
        assert candidate.bins[weak] == lead and candidate.offsets[weak] == 0
        if c == 0:
            assert best_bin[result.reports[0].index, weak] != lead
        else:
            assert candidate.bins[0] != lead


# SSS search

def test_sss_search_at_each_bin():
    rng = np.random.default_rng(3)
    offsets = [-20e3, -15e3, -5e3, 5e3, 15e3, 20e3]
    bins = [0, 0, 1, 2, 3, 3]
    for pci in (0, 1, 2, 300, 557, 1007):
        for frequency, bin_index in zip(offsets, bins):
            cell = channel.Cell(pci, 300, frequency, 40.0)
            real, imag = channel.quantize(channel.received(800, [cell], 0.5, rng))
            candidate = partition.Candidate(300, 1 << cell.nid2, (bin_index,) * 3, formed=0)
            pss, sss = partition.symbol_windows(real, imag, candidate, 274)
            result, = top.candidate_results(candidate, pss, sss)
            assert result.pci == pci
            assert result.margin > 2.0


def test_estimate_weights():
    blocks = top.estimate_blocks()
    assert [int(np.sum(blocks == b)) for b in range(top.ESTIMATE_BLOCKS)] == [16, 16, 16, 16, 15, 16, 16, 16]
    weights = top.estimate_weights()
    assert weights.min() >= -128 and weights.max() <= 127
    for b in range(top.ESTIMATE_BLOCKS):
        d = top.pss_matrix()[:, blocks == b]
        unit = weights[b] @ (d @ d.T) / (top.WEIGHT_ONE * top.ESTIMATE_BLOCK)
        assert np.max(np.abs(unit - np.eye(3))) < 0.03, f"block {b}"


def test_estimate_separates_sectors():
    # Three sectors, each with its own channel that is flat over each block
    rng = np.random.default_rng(11)
    blocks = top.estimate_blocks()
    for trial in range(20):
        gains = 400 * (rng.standard_normal((3, top.ESTIMATE_BLOCKS)) + 1j * rng.standard_normal((3, top.ESTIMATE_BLOCKS)))
        tones = sum(gains[nid2, blocks] * nr_sync.pss_sequence(nid2) for nid2 in range(3))
        estimate = top.channel_estimate(tones)
        for nid2 in range(3):
            error = estimate[nid2] - gains[nid2, blocks]
            bound = 2 + np.sum(np.abs(gains[:, blocks]), axis=0) / 128
            assert np.all(np.abs(error.real) <= bound) and np.all(np.abs(error.imag) <= bound), (trial, nid2)


def test_estimate_limits():
    # One N_ID_2 near the limit of 12 bits, then far beyond it
    tones = np.full(nr_sync.TONES, 1900.0 - 1900.0j) * nr_sync.pss_sequence(1)
    estimate = top.channel_estimate(tones)
    assert np.all(np.abs(estimate[1] - (1900 - 1900j)) < 40)
    assert np.all(np.abs(estimate[0]) < 40) and np.all(np.abs(estimate[2]) < 40)
    estimate = top.channel_estimate(30 * tones)
    assert np.all(np.abs(estimate.real) <= top.FACTOR_LIMIT + 1) and np.all(np.abs(estimate.imag) <= top.FACTOR_LIMIT + 1)
    z = top.equalized(tones, 32767 * np.ones(nr_sync.TONES), 1)
    assert np.all(np.abs(z.real) == top.PRODUCT_LIMIT) and np.all(np.abs(z.imag) == top.PRODUCT_LIMIT)


TWO_PATH = ((0, 1.0), (4, 0.7071))


def site_results(levels, paths, seed, frequency=5e3, bin_index=2, delays=(0, 0, 0)):
    """Every sector of a co-sited site, noise as in the cosited case, searched on its candidate."""
    rng = np.random.default_rng(seed)
    nid1 = int(rng.integers(0, 336))
    cells = [channel.Cell(3 * nid1 + nid2, 300, frequency, 18.0 + level,
                          paths=tuple((delay + extra, gain) for delay, gain in paths))
             for nid2, (level, extra) in enumerate(zip(levels, delays))]
    real, imag = channel.quantize(channel.received(900, cells, 3.0, rng))
    candidate = partition.Candidate(300, 0b111, (bin_index,) * 3, formed=0)
    pss, sss = partition.symbol_windows(real, imag, candidate, 274)
    return cells, top.candidate_results(candidate, pss, sss)


def test_cosited_sites():
    for paths in (((0, 1.0),), TWO_PATH):
        for levels in ((0, -3, -6), (0, 0, 0)):
            for seed in range(6):
                cells, results = site_results(levels, paths, seed)
                assert [r.pci for r in results] == [cell.pci for cell in cells], (paths, levels, seed)


def test_cosited_sites_with_timing_spread():
    # Sectors reaching the scanner 0, 1 and 2 samples after the window start
    for paths in (((0, 1.0),), TWO_PATH):
        for seed in range(6):
            cells, results = site_results((0, 0, 0), paths, 100 + seed, delays=(0, 1, 2))
            assert [r.pci for r in results] == [cell.pci for cell in cells], (paths, seed)


def test_rotated_window_is_the_entry_symbol():
    # A cell whose peak lies t samples after the window's end, within the
    # cyclic prefix: the rotated window equals the cell's own window, up to
    # the rounding of the moved samples (the signal's RMS is some 140 units)
    rng = np.random.default_rng(14)
    for bin_index, frequency in enumerate(nr_sync.BIN_OFFSETS_HZ):
        for offset in (1, 4, 9):
            cell = channel.Cell(301, 300 + offset, frequency, 100.0)
            signal = channel.received(1000, [cell], 0.001, rng)
            window = signal[300 - 127:301]
            own = signal[300 + offset - 127:301 + offset]
            moved = top.rotated_window(window, bin_index, offset)
            k = np.arange(nr_sync.FFT_SIZE)
            turn = np.exp(-2j * np.pi * frequency * k / nr_sync.SAMPLE_RATE)
            ratio = (moved * turn) / (own * turn)
            assert np.std(ratio) < 0.005 * np.mean(np.abs(ratio)), (bin_index, offset)


def test_jobs_by_bin_and_offset():
    candidate = partition.Candidate(300, 0b111, (2, 2, 1), formed=0, offsets=(0, 6, 0))
    assert top.candidate_jobs(candidate) == [(2, 0, [0]), (2, 6, [1]), (1, 0, [2])]
    candidate = partition.Candidate(300, 0b101, (3, 0, 3), formed=0, offsets=(-2, 4, -2))
    assert top.candidate_jobs(candidate) == [(3, -2, [0, 2])]
    # Within two samples of the lead's offset an entry joins its job
    candidate = partition.Candidate(300, 0b111, (1, 1, 1), formed=0, offsets=(0, -1, 2))
    assert top.candidate_jobs(candidate) == [(1, 0, [0, 1, 2])]
    candidate = partition.Candidate(300, 0b111, (1, 1, 1), formed=0, offsets=(1, -2, 3))
    assert top.candidate_jobs(candidate) == [(1, 1, [0, 2]), (1, -2, [1])]
    assert top.job_offset(candidate, 2) == 1


def test_late_entry_found():
    # Two cells 9 samples apart, 1 dB apart, on one candidate, whichever
    # gives its peak
    for seed in range(4):
        rng = np.random.default_rng(200 + seed)
        cells = [channel.Cell(3 * (17 + seed), 300, 5e3, 18.0),
                 channel.Cell(3 * (90 + seed) + 2, 309, -15e3, 17.0)]
        real, imag = channel.quantize(channel.received(1000, cells, 3.0, rng))
        registers = partition.Registers(ctrl=0x01, thresh=0x0140)
        candidate, = partition.run(real, imag, registers).candidates
        assert candidate.offsets[2] - candidate.offsets[0] == 9, candidate
        pss, sss = partition.symbol_windows(real, imag, candidate, registers.sss_offset)
        assert [r.pci for r in top.candidate_results(candidate, pss, sss)] == [cell.pci for cell in cells]


def test_search_at_wrong_bin():
    # A cell at +12 kHz reported in the +5 kHz bin, and one at +6.5 kHz in
    # the +15 kHz bin, 7 and 8.5 kHz of residual
    rng = np.random.default_rng(12)
    for frequency, bin_index in ((12e3, 2), (6.5e3, 3)):
        for pci in (5, 301, 700, 1006):
            cell = channel.Cell(pci, 300, frequency, 6.0)
            real, imag = channel.quantize(channel.received(900, [cell], 14.0, rng))
            candidate = partition.Candidate(300, 1 << cell.nid2, (bin_index,) * 3, formed=0)
            pss, sss = partition.symbol_windows(real, imag, candidate, 274)
            result, = top.candidate_results(candidate, pss, sss)
            assert result.pci == pci and result.margin > 1.5, (frequency, pci, result.margin)


def test_design_metric():
    rng = np.random.default_rng(13)
    cell = channel.Cell(412, 300, 20e3, 6.0)
    real, imag = channel.quantize(channel.received(900, [cell], 14.0, rng))
    candidate = partition.Candidate(300, 1 << cell.nid2, (3, 3, 3), formed=0)
    pss, sss = partition.symbol_windows(real, imag, candidate, 274)
    result, = top.candidate_results(candidate, pss, sss)
    assert result.metric == top.design_metric(pss, sss, 3, cell.nid2, cell.nid1)
    assert 50000 < result.metric < top.METRIC_MAX


def test_schedule_round_robin():
    candidates = [[partition.Candidate(100, 1, (0, 0, 0), 0, copied=300)] for _ in range(4)]
    timing = top.schedule(candidates)
    starts = [timing[c][0][1] for c in range(4)]
    assert starts == sorted(starts)
    assert starts[1] - starts[0] == top.service_cycles(candidates[0][0])
    assert top.back_to_back(candidates, top.schedule(candidates, fast=True)) == 3


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
            print(f"pass  {test.__name__}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL  {test.__name__} {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
