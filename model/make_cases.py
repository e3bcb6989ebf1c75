#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from guillemot_model import (BINS, FIFO_WORDS, HISTORY_WORDS, REGISTER_CTRL, REGISTER_PATTERNS, Segment,
                             Settings, Timing, coef_words, rectangular_prototype, run_traffic, SAMPLE_CYCLES)
from uplink import FRAME_SAMPLES, HOPS, Packet, hop_offset, synthesize

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

FORMAT_ID = 0x47460001
NO_HITS = 8191
AMPLITUDE = 2000.0

# another hypothesis shares at most 5 of 24 hops with a packet, so the threshold sits at about
# half of 24 tone hops, well above 5 tone hops and 19 noise bins
PACKET_THRESHOLD = 1600
PACKET_SOFT_SHIFT = 20

# The workload's band A starts 14 slots into the first replica of a packet that is strong enough to hit
# on the 10 hops left, so that a tracker is busy when band A is reset after CUT_FRAMES frames.
CUT_SLOT = -14
CUT_FRAMES = 12
CUT_AMPLITUDE = 28000.0
WORKLOAD_NOISE = 400.0
WEAK_AMPLITUDE = 100.0
ERASED_GUARD = 4

# The bench runs band B's radio clock 0.2% fast in the workload, which moves that band by up to
# 2,300 cycles over the case, so two variants put the bands 4,500 cycles apart.
# A register write that a case makes while traffic runs takes effect 200 to 3,000 cycles after its
# time. The bench starts it at that time, and the frame takes about 2 us.
TIMINGS = [
    Timing((6000, 6000), 12, 300, 600, False, 200),
    Timing((3000, 7500), 12, 300, 600, True, 3000),
    Timing((7500, 3000), 12, 1500, 2500, False, 200),
    Timing((3000, 4500), 8, 150, 300, True, 3000),
    Timing((9000, 7500), 16, 1500, 2500, False, 3000),
    Timing((4500, 3000), 12, 1500, 2500, True, 200),
    Timing((7500, 9000), 8, 300, 600, True, 3000),
    Timing((6000, 6000), 16, 150, 300, False, 200),
]


class Stream:
    def __init__(self, start, frames, packets=(), noise=150.0, continuous=(), bursts=()):
        self.start = start
        self.frames = frames
        self.packets = list(packets)
        self.noise = noise
        self.continuous = list(continuous)
        self.bursts = list(bursts)


class Case:
    # lane_table: SEARCH_HYPS and SEARCH_CYCLES are given for each lane count, as ranges

    def __init__(self, name, summary, settings, streams, action=0, coef=None, fifo_policy=0,
                 bin_checks=(), log_checks=(), expect_records=None, trackers=None, lane_table=False,
                 outcome=None):
        self.name = name
        self.summary = summary
        self.settings = settings
        self.streams = streams
        self.action = action
        self.coef = coef
        self.fifo_policy = fifo_policy
        self.bin_checks = list(bin_checks)
        self.log_checks = list(log_checks)
        self.expect_records = expect_records
        self.trackers = trackers
        self.lane_table = lane_table
        self.outcome = outcome


def random_payload(rng, length):
    return [int(b) for b in rng.integers(0, 256, length)]


class Planner:
    # header tones are kept off every other tone where possible, because two tones on one bin
    # can cancel a hop or flip a header bit

    def __init__(self, rng, slot_frames=1):
        self.rng = rng
        self.slot_frames = slot_frames
        self.placed = {}
        self.packets = []

    def packet(self, band, slot, length, patterns, stream=0, guard=0, tries=300, **options):
        placed = self.placed.setdefault((band, stream), {"all": set(), "header": set(), "payload": set()})
        best = None
        for _ in range(tries):
            start = options.get("start", int(self.rng.integers(0, 256)))
            extra = {key: value for key, value in options.items() if key not in ("start", "amplitude")}
            packet = Packet(band, int(self.rng.integers(0, patterns)), start, slot,
                            int(self.rng.integers(0, 2048)), random_payload(self.rng, length),
                            amplitude=options.get("amplitude", AMPLITUDE), rng=self.rng, **extra)
            if any(other.band == band and other.pattern == packet.pattern and abs(other.slot - slot) <= 53
                   and abs(other.start - packet.start) <= 2 for other in self.packets):
                continue
            parts = {name: widen(cells, guard) for name, cells in packet.cells(self.slot_frames).items()}
            # the reference bin of a fragment that is not sent must stay quiet to be seen as erased
            quiet = {(packet.first_payload_frame(self.slot_frames) + 2 * k + half, packet.fragments[k])
                     for k in packet.erased for half in range(2)}
            header = parts["replica1"] | parts["replica2"] | widen(quiet, ERASED_GUARD)
            every = header | parts["payload"]
            cost = 10 * (len(header & placed["all"]) + len(every & placed["header"]))
            cost += len(parts["payload"] & placed["payload"])
            if best is None or cost < best[0]:
                best = (cost, packet, header, every, parts["payload"])
            if cost == 0:
                break
        cost, packet, header, every, payload = best
        placed["all"] |= every
        placed["header"] |= header
        placed["payload"] |= payload
        self.packets.append(packet)
        return packet


def widen(cells, guard):
    return {(frame, (bin_index + shift) % 256) for frame, bin_index in cells for shift in range(-guard, guard + 1)}


def packet_settings(patterns, erase_thr=0):
    return Settings(slot_frames=1, patterns=patterns, threshold=PACKET_THRESHOLD,
                    soft_shift=PACKET_SOFT_SHIFT, erase_thr=erase_thr)


def packet_frames(packets, slot_frames=1):
    return max(p.last_frame(slot_frames) for p in packets) + 1


# case definitions

def workload(rng):
    plan = Planner(rng)
    cut = plan.packet(0, CUT_SLOT, 2, 7, amplitude=CUT_AMPLITUDE)
    # slots and lengths give every record of a band its own last frame, so the decoder order is fixed
    edge = plan.packet(0, 0, 2, 7, stream=1, start=47, bin_offset=0.5, guard=3)
    inside = plan.packet(1, 11, 2, 7, start=40, bin_offset=0.5, guard=3)
    erased_a = plan.packet(0, 1, 2, 7, stream=1, erased=(1,), payload_amplitude=WEAK_AMPLITUDE)
    erased_b = plan.packet(1, 10, 3, 7, erased=(1, 3), payload_amplitude=WEAK_AMPLITUDE)
    centred = plan.packet(0, 0, 1, 7, stream=1, guard=3)
    plain_a = plan.packet(0, 1, 1, 7, stream=1)
    plain_b = [plan.packet(1, 12, 1, 7), plan.packet(1, 13, 2, 7)]
    after = [centred, edge, erased_a, plain_a]
    second_start = CUT_FRAMES * FRAME_SAMPLES + 3 * FRAME_SAMPLES
    band_b = [erased_b, inside] + plain_b
    streams = {0: [Stream(0, CUT_FRAMES, [cut], noise=WORKLOAD_NOISE),
                   Stream(second_start, packet_frames(after), after, noise=WORKLOAD_NOISE)],
               1: [Stream(100, packet_frames(band_b), band_b, noise=WORKLOAD_NOISE)]}
    settings = packet_settings(7, erase_thr=32)
    settings.soft_shift = 10
    return Case("workload",
                "Test profile with eight packets in flight across both bands, each giving one record. Band A "
                "starts inside the first replica of a strong packet, which takes a tracker, and is reset "
                "while that tracker is busy and packets run on band B. After the release band A carries four "
                "packets: one centred on start bin {}, one midway between start bins 47 and 48 (a lane "
                "group edge for 8, 12 and 16 lanes) and one with fragment 1 not sent. Band B carries one "
                "packet midway between start bins 40 and 41 (inside a group) and one with fragments 1 and "
                "3 not sent. ERASE_THR marks the missing fragments erased. The data bins of the two erased "
                "packets are 26 dB below their reference bins, so their soft values carry channel errors. "
                "Both decode correctly except where a bit has at most three of its seven trellis steps "
                "outside the missing fragments. The payload of a midway packet is not expected to decode "
                "correctly.".format(centred.start),
                settings, streams, action=1, fifo_policy=2)


def full_scale(rng):
    settings = Settings(slot_frames=5, patterns=1, threshold=NO_HITS, soft_shift=16)
    # the weak tone off the raster makes every frame's bins differ, so a stale capture shows
    tones = [(37.0, 32267.0, 0.3), (128.3, 500.0, 1.1)]
    streams = {0: [Stream(0, 10, continuous=tones, noise=0.0)], 1: []}
    bins = [36, 38, 37, 0, 37, 128, 36, 38, 0, 37]
    return Case("full_scale",
                "A full-scale tone on bin 37 of band A, without noise, over two slots of five frames, with "
                "a weak tone at bin 128.3 whose leakage changes every frame. Five frames of the full-scale "
                "bin exceed 2^32 before the power is scaled. One bin is checked in every frame, and bin 37 "
                "at the end of each slot.",
                settings, streams, bin_checks=[(0, b, frame) for frame, b in enumerate(bins)],
                log_checks=[(0, 37, 0), (0, 37, 1)])


def prototype_filter():
    taps = 1024
    n = np.arange(taps) - (taps - 1) / 2
    ideal = np.sinc(n / 256)
    window = np.blackman(taps + 2)[1:-1]
    h = ideal * window
    h = h / max(np.sum(np.abs(h.reshape(4, 256)), axis=0))
    return np.round(h * 32767).astype(np.int64)


def frames_aligned(rng):
    settings = Settings(slot_frames=1, patterns=1, threshold=NO_HITS, soft_shift=16)
    tones_a = [(10.0, 6000.0, 0.2), (50.3, 3000.0, 1.0), (123.5, 8000.0, 2.1), (250.0, 1500.0, -0.7)]
    tones_b = [(3.0, 7000.0, -1.2), (77.25, 4000.0, 0.5), (160.0, 12000.0, 2.9), (201.5, 2500.0, 0.0)]
    streams = {0: [Stream(0, 15, continuous=tones_a, noise=300.0)],
               1: [Stream(0, 15, continuous=tones_b, noise=300.0)]}
    # from frame 3 on, when every filter branch reads a sent frame
    picks = [(0, 10), (0, 50), (1, 3), (1, 77), (0, 123), (0, 124), (1, 160), (1, 201), (0, 250), (0, 128),
             (1, 202), (1, 255)]
    bin_checks = [(band, index, frame) for frame, (band, index) in enumerate(picks, start=3)]
    log_checks = list(bin_checks)
    return Case("frames_aligned",
                "Both bands frame-aligned, so that their frames end in the same cycle, filtered by a "
                "1,024-tap windowed-sinc prototype from coef.hex, with several tones on and between bins and "
                "noise, over fifteen frames in slots of one frame. From frame 3 on one bin of one band and "
                "its log energy are checked in every frame.",
                settings, streams, coef=prototype_filter(), bin_checks=bin_checks, log_checks=log_checks)


def fifo_full(rng):
    settings = packet_settings(3)
    plan = Planner(rng)
    packets = []
    busy = []
    payloads = []
    count = 66
    slot = {0: 0, 1: 0}
    for index in range(count):
        band = index % 2
        length = 5 + (index // 2) % 2
        while True:
            t0 = slot[band]
            hit = t0 + 24.5 + 0.4 * band
            active = [end for start, end in busy if start <= hit + 1.5 and end > hit - 1.5]
            first, last = t0 + 51, t0 + 51 + 2 * length + 1
            overlaps = [p for p in payloads if p[0] == band and p[1] <= last and first <= p[2]]
            ends = [p for p in payloads if p[0] == band and p[2] == last]
            if len(active) < 8 and len(overlaps) <= 1 and not ends:
                break
            slot[band] += 1
        busy.append((hit, last + 1.0 + 0.4 * band))
        payloads.append((band, first, last))
        packets.append(plan.packet(band, t0, length, 3))
        slot[band] = t0 + 1
    streams = {band: [Stream(0 if band == 0 else 102, packet_frames([p for p in packets if p.band == band]),
                             [p for p in packets if p.band == band])] for band in (0, 1)}
    words = sum(2 + (p.length + 3) // 4 for p in packets)
    return Case("fifo_full",
                f"{count} packets ({words} record words) with the FIFO read only after traffic ends. The "
                "records that fit are read back in order and the rest are counted as dropped.",
                settings, streams, fifo_policy=1, expect_records=FIFO_WORDS // 4)


# Slots of three frames, because a tracker that closes a hop after every second frame still
# reads slots of two right. Every first replica starts 17 slots before its band does, so each
# hit comes from the last seven hops and the case stays short enough for the main list.
LONG_SLOT_FRAMES = 3
LONG_FIRST_SLOT = -17
LONG_AMPLITUDE = 1400.0
LONG_THRESHOLD = 700
LONG_SOFT_SHIFT = 17


def long_slots(rng):
    settings = Settings(slot_frames=LONG_SLOT_FRAMES, patterns=7, threshold=LONG_THRESHOLD,
                        soft_shift=LONG_SOFT_SHIFT)
    plan = Planner(rng, LONG_SLOT_FRAMES)

    def place(band, length, **options):
        return plan.packet(band, LONG_FIRST_SLOT, length, 7, amplitude=LONG_AMPLITUDE, **options)

    # each band's packets end on different frames, so the decoder order is fixed
    band_a = [place(0, 1), place(0, 2), place(0, 3), place(0, 4, frame_offset=1)]
    band_b = [place(1, 1), place(1, 2), place(1, 3)]
    # band B runs 1.5 frames behind, so its set comes well after band A's
    streams = {0: [Stream(0, packet_frames(band_a, LONG_SLOT_FRAMES), band_a)],
               1: [Stream(384, packet_frames(band_b, LONG_SLOT_FRAMES), band_b)]}
    return Case("long_slots",
                "Slots of three frames, with seven packets in flight whose hits take trackers 0 to 6: four "
                "on band A, found in one set, then three on band B, found in the set of a slot that ends 1.5 "
                "frames later. Every first replica starts 17 slots before its band, so each hit comes from "
                "its last seven hops. One band A packet starts one frame into a slot. Its hops straddle two "
                "slots, so it lifts the sums of two successive slots and the second hit is dropped as a "
                "duplicate. Its header reads right, and its payload is read one frame early and is not "
                "expected to decode correctly. The other packets are aligned to slots and decode "
                "correctly.",
                settings, streams, trackers=7)


def mbist_traffic(rng):
    plan = Planner(rng)
    cut = plan.packet(0, 0, 2, 7)
    streams = {0: [Stream(0, 3, [cut])], 1: [Stream(90, 3)]}
    return Case("mbist_traffic",
                "Three frames of traffic in the test profile, then memory BIST while a set is searched and "
                "a coefficient reload. Nothing is decoded. The workload case follows it in the same run.",
                packet_settings(7), streams, action=3)


# A set of slot 23 that outlives eight slots would search LONG_SET_LATE after slot 34 is written, with
# 8 lanes, and find the hops that slots 32 to 34 put in the places of slots 0 to 2.
LONG_SET_PATTERNS = 420
LONG_SET_THRESHOLD = 3300
LONG_SET_AMPLITUDE = 8000.0
LONG_SET_FRAMES = 37
LONG_SET_LATE = 219


def replica(pattern, start, first_slot, hops):
    return [(first_slot + hop, (start + hop_offset(pattern, hop)) % BINS, LONG_SET_AMPLITUDE) for hop in hops]


def long_set_outcome(built):
    # the sequence that the case describes, in every timing variant
    for timing in TIMINGS:
        for lanes in LANE_COUNTS:
            sets = [entry for run in built.run(timing.with_lanes(lanes)) for entry in run.sets]
            long = [entry for entry in sets if entry["band"] == 0 and entry["slot"] == 23]
            if [entry["patterns"] for entry in sets if entry["band"] == 0 and entry["slot"] < 23] != [1] * 23:
                return "a set before slot 23 has more than one pattern"
            if len(long) != 1 or long[0]["patterns"] != LONG_SET_PATTERNS:
                return "the set of slot 23 is not the first long one"
            if any(entry["patterns"] != 1 for entry in sets if entry["slot"] > 23):
                return "a set after slot 23 has more than one pattern"
            if long[0]["searched"] == LONG_SET_PATTERNS:
                return f"the set of slot 23 searches every pattern with {lanes} lanes"
            if lanes == 8 and long[0]["searched"] > LONG_SET_LATE:
                return f"the set of slot 23 reaches pattern {LONG_SET_LATE} with 8 lanes"
            if any(entry["band"] == 1 for entry in sets):
                return "a set of band B is searched"
    return None


def long_set(rng):
    writes = [(24 * FRAME_SAMPLES - 44, REGISTER_PATTERNS, LONG_SET_PATTERNS),
              (26 * FRAME_SAMPLES + 44, REGISTER_PATTERNS, 1),
              (26 * FRAME_SAMPLES + 144, REGISTER_CTRL, 0x7),
              (28 * FRAME_SAMPLES + 72, REGISTER_CTRL, 0x3)]
    settings = Settings(slot_frames=1, patterns=1, threshold=LONG_SET_THRESHOLD, soft_shift=16,
                        band_enable=(True, False), writes=writes)
    band_a = replica(0, 40, 0, range(HOPS)) + replica(LONG_SET_LATE, 168, 0, range(3, HOPS))
    band_a += replica(LONG_SET_LATE, 168, 32, range(3))
    band_b = replica(0, 100, 3, range(HOPS))
    streams = {0: [Stream(0, LONG_SET_FRAMES, noise=0.0, bursts=band_a)],
               1: [Stream(FRAME_SAMPLES // 2, LONG_SET_FRAMES, noise=0.0, bursts=band_b)]}
    return Case("long_set",
                "Slots of one frame, without noise, with band A enabled and band B disabled. PATTERNS is "
                f"written from 1 to {LONG_SET_PATTERNS} between the set of band A's slot 22 and the end of "
                "slot 23, so the set of slot 23 is the first long one, and back to 1 while it is searched. "
                "That set must end with the pattern in progress when slot 31 ends. Band A carries a "
                "replica of pattern 0 at start bin 40 in slots 0 to 23, which hits once in that set. It "
                f"also carries hops 3 to 23 of pattern {LONG_SET_LATE} at start bin 168 in slots 3 to 23 "
                "and hops 0 to 2 in slots 32 to 34, so that pattern hits only when it is searched after "
                "slot 34 is written, over the places of slots 0 to 2. Band B runs half a frame behind "
                "with a replica of pattern 0 at start bin 100 in its slots 3 to 26. BAND_EN_B is set while "
                "the long set runs and cleared between the ends of band B's slots 26 and 27, and the end "
                "of slot 27 must remove the waiting set of slot 26 unsearched. Every tone is 8,000 on the raster, "
                "which gives a log energy of 143, so 24 hops sum to 3,432 and 23 to 3,289 against a "
                f"THRESHOLD of {LONG_SET_THRESHOLD}. The hit on pattern 0 is the only one, and its tracker "
                "stays busy to the end of the case. SEARCH_HYPS and SEARCH_CYCLES are checked against "
                "hyps.hex for the lane count that ID reports.",
                settings, streams, trackers=1, lane_table=True, outcome=long_set_outcome)


# Band B alone, so that a set is cut by its own band's slot ends and by no others. The set of slot 0
# is cut when slot 8 ends, and the two that follow search one pattern each.
LONG_SET_B_FRAMES = 10


def long_set_b_outcome(built):
    for timing in TIMINGS:
        for lanes in LANE_COUNTS:
            sets = [entry for run in built.run(timing.with_lanes(lanes)) for entry in run.sets]
            if any(entry["band"] == 0 for entry in sets):
                return "a set of band A is searched"
            if sets[0]["slot"] != 0 or sets[0]["patterns"] != LONG_SET_PATTERNS:
                return "the first set is not the long one of slot 0"
            if sets[0]["searched"] == LONG_SET_PATTERNS:
                return f"the set of slot 0 searches every pattern with {lanes} lanes"
            if any(entry["patterns"] != 1 for entry in sets[1:]):
                return "a set after slot 0 has more than one pattern"
    return None


def long_set_b(rng):
    writes = [(3 * FRAME_SAMPLES, REGISTER_PATTERNS, 1)]
    settings = Settings(slot_frames=1, patterns=LONG_SET_PATTERNS, threshold=LONG_SET_THRESHOLD, soft_shift=16,
                        band_enable=(False, True), writes=writes)
    streams = {0: [], 1: [Stream(0, LONG_SET_B_FRAMES, noise=0.0)]}
    return Case("long_set_b",
                f"Slots of one frame on band B alone, with samples of zero. Band A is disabled and sends no "
                f"frames, so it has no slot ends. PATTERNS is {LONG_SET_PATTERNS} for the set of band B's "
                "slot 0 and written to 1 while it is searched. That set must end with the pattern in "
                "progress when band B's slot 8 ends, and the sets that follow search one pattern each. "
                "SEARCH_HYPS and SEARCH_CYCLES are checked against hyps.hex for the lane count that ID "
                "reports. The sets run follows long_set with this case after a chip reset.",
                settings, streams, lane_table=True, outcome=long_set_b_outcome)


CASES = [workload, full_scale, frames_aligned, fifo_full, mbist_traffic, long_slots, long_set, long_set_b]


# model runs

class Built:
    def __init__(self, case):
        self.case = case
        coef = case.coef if case.coef is not None else rectangular_prototype()
        self.words = {}
        self.segments = {0: [], 1: []}
        for band in (0, 1):
            offset = 0
            files = []
            for index, stream in enumerate(case.streams[band]):
                seed = sum(map(ord, case.name)) * 10 + band * 2 + index
                words = synthesize(stream.frames, stream.packets, case.settings.slot_frames, stream.noise,
                                   seed, stream.continuous, stream.bursts)
                files.append(words)
                self.segments[band].append(Segment(band, stream.start, words, offset, coef, case.settings))
                offset += words.size
            self.words[band] = np.concatenate(files) if files else np.zeros(0, dtype=np.int64)
        self.coef = coef

    def groups(self):
        if self.case.action == 3:
            first = [s[0] for s in self.segments.values() if s]
            second = [s[1] for s in self.segments.values() if len(s) > 1]
            return [first, second]
        return [[segment for band in (0, 1) for segment in self.segments[band]]]

    def resets(self, timing):
        if self.case.action not in (1, 2):
            return []
        band = self.case.action - 1
        first, second = self.segments[band][0], self.segments[band][1]
        early = (first.start + first.frames * FRAME_SAMPLES + 512) * SAMPLE_CYCLES
        late = (second.start - 2) * SAMPLE_CYCLES
        return [(band, late if timing.reset_late else early)]

    def run(self, timing):
        runs = []
        for group in self.groups():
            runs.append(run_traffic(group, self.case.settings, timing, self.case.fifo_policy, self.resets(timing)))
        return runs


def compare_runs(built):
    outcomes = [built.run(timing) for timing in TIMINGS]
    reference = outcomes[0]
    tracker_known = []
    problems = []
    for group, runs in enumerate(zip(*outcomes)):
        keys = [[record.key() for record in run.records] for run in runs]
        if any(k != keys[0] for k in keys):
            problems.append(f"record set or order depends on timing in group {group}")
        trackers = [[record.tracker for record in run.records] for run in runs]
        tracker_known += [all(t[i] == trackers[0][i] for t in trackers) for i in range(len(trackers[0]))]

    # a memory test cuts a set short, so its case leaves SEARCH_HYPS unchecked
    hypotheses = [sum(run.hypotheses for run in outcome) for outcome in outcomes]
    built.hypotheses_check = (0, 0)
    built.lane_table = []
    if built.case.lane_table:
        built.hypotheses_check = (0, 2)
        built.lane_table = lane_table(built, reference, problems)
    elif built.case.action != 3 and all(count == hypotheses[0] for count in hypotheses):
        built.hypotheses_check = (hypotheses[0], 1)

    masks = [[mask for run in outcome for mask in run.reset_masks] for outcome in outcomes]
    built.reset_check = (0, 0)
    if masks[0] and all(m == masks[0] for m in masks):
        before, after = masks[0][0]
        built.reset_check = (0x100 | before, 0x100 | after)

    events_mask = 0xFFFFFFFF
    words = [combined_events(outcome) for outcome in outcomes]
    for byte in range(4):
        if any(((w >> 8 * byte) & 0xFF) != ((words[0] >> 8 * byte) & 0xFF) for w in words):
            events_mask &= ~(0xFF << 8 * byte)
    return reference, tracker_known, events_mask, problems


# The model places set starts and slot ends to within a few cycles and puts a slot end's history
# writes at its end, while the chip spreads them over the bin stream before it.
SET_MARGIN = 64
LANE_COUNTS = range(8, 17)


def set_bounds(run, entry):
    # least and most patterns and cycles of one set
    searched = entry["searched"]
    low = high = searched
    if entry["into"] is not None:
        if entry["into"] < SET_MARGIN:
            low -= 1
        if entry["pattern_reads"] - entry["into"] < SET_MARGIN and searched < entry["patterns"]:
            high += 1
    start, end, stream = entry["start"], entry["end"], run.BIN_STREAM
    later = [time for time in run.history_writes if time > entry["queued"]]
    sure = [time for time in later if time - stream - SET_MARGIN > start and time + SET_MARGIN < end]
    near = [time for time in later if time - stream - SET_MARGIN <= end and time + SET_MARGIN > start]
    reads = entry["pattern_reads"]
    return (low, high, low * reads + HISTORY_WORDS * len(sure), high * reads + HISTORY_WORDS * len(near) + 7)


def lane_table(built, reference, problems):
    # for N_LANES 8 to 16: least and most SEARCH_HYPS and SEARCH_CYCLES over every timing variant
    keys = [record.key() for run in reference for record in run.records]
    table = []
    for lanes in LANE_COUNTS:
        bounds = []
        for timing in TIMINGS:
            runs = built.run(timing.with_lanes(lanes))
            if (combined_events(runs) != combined_events(reference)
                    or [record.key() for run in runs for record in run.records] != keys):
                problems.append(f"events or records depend on timing with {lanes} lanes")
            sets = [set_bounds(run, entry) for run in runs for entry in run.sets]
            bounds.append([sum(values) for values in zip(*sets)])
        table.append((256 * min(b[0] for b in bounds), 256 * max(b[1] for b in bounds),
                      min(b[2] for b in bounds), max(b[3] for b in bounds)))
    return table


def transmitted(built):
    for band in (0, 1):
        for segment, stream in zip(built.segments[band], built.case.streams[band]):
            for packet in stream.packets:
                yield segment, packet


def self_check(built, runs):
    records = [record for run in runs for record in run.records]
    report = []
    matched = set()
    for segment, packet in transmitted(built):
        complete = packet.last_frame(built.case.settings.slot_frames) < segment.frames
        found = None
        # a packet that starts inside a slot can be found one slot late
        slots = (packet.slot + 23, packet.slot + 24) if packet.frame_offset else (packet.slot + 23,)
        for number, record in enumerate(records):
            if (record.band == packet.band and record.pattern == packet.pattern
                    and record.slot in slots and abs(record.start - packet.start) <= 1
                    and number not in matched):
                found = number
                break
        entry = {"segment": segment, "packet": packet, "complete": complete, "record": None}
        if found is not None:
            matched.add(found)
            record = records[found]
            sent = packet.payload
            entry["record"] = record
            errors = [8 * j + m for j, (a, b) in enumerate(zip(sent, record.payload)) for m in range(8)
                      if (a ^ b) >> m & 1]
            entry["bit_errors"] = len(errors)
            entry["lost_bits"] = [i for i in errors if i in lost_bits(packet)]
            entry["symbol_errors"], entry["symbols"] = channel_errors(packet, record)
        report.append(entry)
    extra = [records[i] for i in range(len(records)) if i not in matched]
    return report, extra


def lost_bits(packet):
    # input bit i is coded in trellis steps i to i+6, and fragment k holds steps 8k to 8k+7, so a bit
    # with at most three of its steps outside the erased fragments may be decoded wrongly
    steps = 8 * packet.length + 6
    erased = {8 * k + m for k in packet.erased for m in range(8)}
    return {i for i in range(8 * packet.length)
            if sum(1 for step in range(i, min(i + 7, steps)) if step not in erased) <= 3}


def channel_errors(packet, record):
    errors = 0
    symbols = 0
    for index, (soft, symbol) in enumerate(zip(record.soft, packet.symbols[:24 * packet.length + 18])):
        if index // 24 in packet.erased or soft == 0:
            continue
        symbols += 1
        errors += (soft < 0) != bool(symbol)
    return errors, symbols


def clean(built, runs, report, extra, problems):
    # usable when no timing variant changes it and every packet ends as intended
    if problems or extra:
        return False
    for run in runs:
        ends = [(record.band, record.last_frame) for record in run.records]
        if len(set(ends)) != len(ends):
            return False
    events = [run.events for run in runs]
    if any(e["crc"] for e in events):
        return False
    for entry in report:
        packet = entry["packet"]
        if not entry["complete"]:
            if entry["record"] is not None:
                return False
            continue
        if entry["record"] is None:
            if built.case.fifo_policy == 1:
                continue
            return False
        if packet.frame_offset:
            # both slots that the packet straddles must hit, so that one hit is dropped
            hits = [any(pattern == packet.pattern and abs(start - packet.start) <= 1
                        for pattern, start, _ in entry["segment"].search(slot, built.case.settings.patterns))
                    for slot in (packet.slot + 23, packet.slot + 24)]
            if not all(hits):
                return False
        if packet.bin_offset or packet.frame_offset:
            continue
        if entry["bit_errors"] != len(entry["lost_bits"]):
            return False
        if sorted(entry["record"].erased_fragments) != sorted(packet.erased):
            return False
        if packet.payload_amplitude < packet.amplitude and not entry["symbol_errors"]:
            return False
    if built.case.trackers is not None and max(run.most_busy for run in runs) != built.case.trackers:
        return False

    if built.case.action in (1, 2) and not built.reset_check[0] & 0xFF:
        return False
    if built.case.fifo_policy == 1:
        written = sum(len(run.records) for run in runs)
        if written != built.case.expect_records:
            return False
    return True


def check_schedule(built):
    # BIN_SELECT serves both registers, so every frame end that a check reads needs its own frame time
    case = built.case
    events = {}
    for kind, checks in (("bin", case.bin_checks), ("log", case.log_checks)):
        for band, index, number in checks:
            segment = built.segments[band][-1]
            frame = number if kind == "bin" else (number + 1) * case.settings.slot_frames - 1
            if not 0 <= frame < segment.frames or (kind == "log" and number >= segment.slots):
                raise ValueError(f"{case.name}: {kind} check of band {'AB'[band]} outside the samples")
            end = segment.start + FRAME_SAMPLES * (frame + 1)
            events.setdefault(end, set()).add((band, index))
    ends = sorted(events)
    for end in ends:
        if len(events[end]) > 1:
            raise ValueError(f"{case.name}: checks of different bins end at sample time {end}")
    for first, second in zip(ends, ends[1:]):
        if second - first < FRAME_SAMPLES:
            raise ValueError(f"{case.name}: checks end less than a frame apart at sample time {second}")
    for kind, checks in (("bin", case.bin_checks), ("log", case.log_checks)):
        times = [built.segments[band][-1].start + FRAME_SAMPLES * (number + 1) * (1 if kind == "bin" else
                 case.settings.slot_frames) for band, index, number in checks]
        if times != sorted(times):
            raise ValueError(f"{case.name}: {kind} checks are not in time order")


# output files

def combined_events(runs):
    counts = [min(255, sum(run.events[name] for run in runs))
              for name in ("accepted", "dropped", "crc", "packets_dropped")]
    return counts[0] | (counts[1] << 8) | (counts[2] << 16) | (counts[3] << 24)


def hex_lines(words):
    return "".join(f"{int(w) & 0xFFFFFFFF:08X}\n" for w in words)


def write_case(built, runs, tracker_known, events_mask, report):
    case = built.case
    folder = os.path.join(CASE_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    records = [record for run in runs for record in run.records]
    record_words = []
    mask_words = []
    stamps = []
    for record, known in zip(records, tracker_known):
        words = record.words()
        record_words += words
        mask_words += [0xFFFFFFFF if known else 0xFFFFFFF8, 0] + [0xFFFFFFFF] * (len(words) - 2)
        stamps.append((record.band << 31) | record.stamp_sample)

    bin_words = []
    for band, index, frame in case.bin_checks:
        segment = built.segments[band][-1]
        value = ((int(segment.real[frame, index]) & 0xFFFF) << 16) | (int(segment.imag[frame, index]) & 0xFFFF)
        bin_words += [(band << 8) | index, segment.sample_index(frame), value]
    log_words = []
    for band, index, slot in case.log_checks:
        segment = built.segments[band][-1]
        last = (slot + 1) * case.settings.slot_frames - 1
        log_words += [(band << 8) | index, segment.sample_index(last), (slot << 16) | int(segment.logs[slot, index])]

    streams = {band: case.streams[band] + [None] * (2 - len(case.streams[band])) for band in (0, 1)}
    timing_words = []
    for band in (0, 1):
        for stream in streams[band]:
            timing_words += [stream.start, stream.frames * FRAME_SAMPLES] if stream else [0, 0]

    events_word = combined_events(runs)
    control = 1 | (case.settings.band_enable[0] << 1) | (case.settings.band_enable[1] << 2)
    params = [FORMAT_ID, case.settings.slot_frames, case.settings.patterns, case.settings.threshold,
              case.settings.soft_shift, case.settings.erase_thr, control, 0 if case.coef is None else 1,
              case.action] + timing_words + [case.fifo_policy, len(records), len(record_words),
                                             len(case.bin_checks), len(case.log_checks), events_word,
                                             events_mask, max(run.most_busy for run in runs)]
    params += list(built.reset_check) + list(built.hypotheses_check) + [len(case.settings.writes)]
    params += [0] * (32 - len(params))

    files = {"params.hex": params, "rx_a.hex": built.words[0], "rx_b.hex": built.words[1],
             "records.hex": record_words, "record_mask.hex": mask_words, "stamps.hex": stamps,
             "bins.hex": bin_words, "logs.hex": log_words}
    if case.coef is not None:
        files["coef.hex"] = coef_words(built.coef)
    if case.settings.writes:
        files["writes.hex"] = [word for write in case.settings.writes for word in write]
    if built.lane_table:
        files["hyps.hex"] = [word for row in built.lane_table for word in row]
    for name in os.listdir(folder):
        if name.endswith(".hex") and name not in files:
            os.remove(os.path.join(folder, name))
    for name, words in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(hex_lines(words))
    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write(describe(built, runs, report, records, events_mask))


def describe(built, runs, report, records, events_mask):
    case = built.case
    settings = case.settings
    frames = {band: sum(s.frames for s in case.streams[band]) for band in (0, 1)}
    lines = [f"Case {case.name}. Generated by model/make_cases.py; do not edit.", "", case.summary, "",
             f"SLOT_FRAMES {settings.slot_frames}, PATTERNS {settings.patterns}, THRESHOLD {settings.threshold}, "
             f"SOFT_SHIFT {settings.soft_shift}, ERASE_THR {settings.erase_thr}.",
             f"Band A {frames[0]} frames, band B {frames[1]} frames, {len(records)} records."]
    for entry in report:
        packet = entry["packet"]
        where = "midway above" if packet.bin_offset else "start bin"
        line = f"Packet on band {'AB'[packet.band]}"
        if len(case.streams[packet.band]) > 1:
            line += f" segment {built.segments[packet.band].index(entry['segment']) + 1}"
        line += (f": pattern {packet.pattern}, {where} {packet.start}, first slot {packet.slot}, "
                 f"seed {packet.seed}, LEN {packet.length}")
        if packet.erased:
            line += f", fragments {sorted(packet.erased)} not sent"
        if packet.frame_offset:
            line += f", starts {packet.frame_offset} frame into its slot"
        if entry["record"] is not None:
            line += f", record from tracker {entry['record'].tracker} at start bin {entry['record'].start}."
        elif not entry["complete"]:
            line += ", cut before its payload ends, no record."
        else:
            line += ", no record (FIFO full)."
        lines.append(line)
    names = {REGISTER_CTRL: "CTRL", REGISTER_PATTERNS: "PATTERNS"}
    for time, register, value in settings.writes:
        lines.append(f"At sample time {time} the bench writes {names[register]} = {value}.")
    for lanes, row in zip(LANE_COUNTS, built.lane_table):
        hypotheses = f"{row[0]}" if row[0] == row[1] else f"{row[0]} to {row[1]}"
        lines.append(f"With {lanes} lanes SEARCH_HYPS reads {hypotheses} and SEARCH_CYCLES {row[2]} to {row[3]}.")
    if built.lane_table:
        lines.append(f"SEARCH_HYPS is exact where the set's eighth slot end falls at least {SET_MARGIN} cycles from "
                     "a pattern boundary, and may be one pattern off otherwise, because the model places set "
                     "starts and slot ends to within a few cycles. SEARCH_CYCLES is the reads and history writes "
                     "of every set plus up to 7 cycles a set for the last sum, and a slot end whose writes the "
                     f"model places within {SET_MARGIN} cycles of a set's first or last cycle may count or not.")
    events = {name: sum(run.events[name] for run in runs) for name in runs[0].events}
    lines.append(f"EVENTS: {events['accepted']} hits accepted, {events['dropped']} dropped, "
                 f"{events['crc']} header CRC errors, {events['packets_dropped']} packets dropped"
                 + ("." if events_mask == 0xFFFFFFFF else f" (mask {events_mask:08X})."))
    return "\n".join(lines) + "\n"


def case_frames(case):
    groups = [[stream for band in (0, 1) for stream in case.streams[band][index:index + 1]]
              for index in range(2)] if case.action == 3 else [[s for band in (0, 1) for s in case.streams[band]]]
    return sum(math.ceil(max((s.start + s.frames * FRAME_SAMPLES) / FRAME_SAMPLES for s in group))
               for group in groups if group)


def build(case_function, attempts=40):
    for attempt in range(attempts):
        rng = np.random.default_rng(1000 * CASES.index(case_function) + attempt)
        case = case_function(rng)
        built = Built(case)
        runs, tracker_known, events_mask, problems = compare_runs(built)
        failure = case.outcome(built) if case.outcome is not None else None
        if failure:
            raise RuntimeError(f"{case.name}: {failure}")
        report, extra = self_check(built, runs)
        if clean(built, runs, report, extra, problems):
            return built, runs, tracker_known, events_mask, report, attempt
    raise RuntimeError(f"{case_function.__name__}: no clean draw in {attempts} attempts: {problems}")


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    args = parser.parse_args()
    for case_function in CASES:
        if args.names and case_function.__name__ not in args.names:
            continue
        built, runs, tracker_known, events_mask, report, attempt = build(case_function)
        check_schedule(built)
        write_case(built, runs, tracker_known, events_mask, report)
        print(f"{built.case.name}: {case_frames(built.case)} frames, draw {attempt}")
        print(describe(built, runs, report, [r for run in runs for r in run.records], events_mask))


if __name__ == "__main__":
    main()
