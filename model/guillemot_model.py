import bisect
import heapq
import math

import numpy as np

from uplink import FRAME_SAMPLES, GENERATORS, HOPS, check_header, fragment_bins, hop_offsets, parity

BINS = 256
CYCLE_NS = 8.474
SAMPLE_CYCLES = 500.0 / CYCLE_NS
TRACKERS = 8
HIT_QUEUE = 4
FIFO_WORDS = 256
# a slot end writes 32 history words of eight bins, each taking one cycle from the search
HISTORY_WORDS = 32
# slot t + 9 is written where slot t - 23 was
SET_SLOT_ENDS = 8
REGISTER_CTRL = 0x01
REGISTER_PATTERNS = 0x06


def sat16(values):
    return np.clip(values, -32768, 32767)


def round_half_away(values):
    return np.sign(values) * np.floor(np.abs(values) + 0.5)


TWIDDLE_INDEX = np.arange(128)
TWIDDLE_RE = round_half_away(32767 * np.cos(2 * np.pi * TWIDDLE_INDEX / 256)).astype(np.int64)
TWIDDLE_IM = -round_half_away(32767 * np.sin(2 * np.pi * TWIDDLE_INDEX / 256)).astype(np.int64)
BIT_REVERSE = np.array([int(f"{b:08b}"[::-1], 2) for b in range(BINS)])


def rectangular_prototype():
    coef = np.zeros(1024, dtype=np.int64)
    coef[:256] = 32767
    return coef


def coef_words(coef):
    low = coef[0::2] & 0xFFFF
    high = coef[1::2] & 0xFFFF
    return (high << 16) | low


def split_samples(words):
    words = np.asarray(words, dtype=np.int64)
    in_phase = ((words >> 16) & 0xFFFF).astype(np.int64)
    quadrature = (words & 0xFFFF).astype(np.int64)
    in_phase = np.where(in_phase >= 32768, in_phase - 65536, in_phase)
    quadrature = np.where(quadrature >= 32768, quadrature - 65536, quadrature)
    return in_phase, quadrature


def filter_bank(part, coef):
    frames = part.size // FRAME_SAMPLES
    history = np.zeros((frames + 3, FRAME_SAMPLES), dtype=np.int64)
    history[3:] = part[:frames * FRAME_SAMPLES].reshape(frames, FRAME_SAMPLES)
    acc = np.zeros((frames, FRAME_SAMPLES), dtype=np.int64)
    for k in range(4):
        acc += coef[256 * k:256 * (k + 1)][None, :] * history[3 - k:3 - k + frames]
    return sat16((acc + (1 << 14)) >> 15)


def transform(real, imag):
    real = real[:, BIT_REVERSE].copy()
    imag = imag[:, BIT_REVERSE].copy()
    positions = np.arange(BINS)
    for stage in range(8):
        span = 1 << stage
        top = positions[(positions >> stage) & 1 == 0]
        bottom = top + span
        index = (top % span) << (7 - stage)
        wr = TWIDDLE_RE[index][None, :]
        wi = TWIDDLE_IM[index][None, :]
        ar = real[:, top]
        ai = imag[:, top]
        br = real[:, bottom]
        bi = imag[:, bottom]
        pr = (wr * br - wi * bi + (1 << 14)) >> 15
        pi = (wr * bi + wi * br + (1 << 14)) >> 15
        real[:, top] = sat16((ar + pr) >> 1)
        imag[:, top] = sat16((ai + pi) >> 1)
        real[:, bottom] = sat16((ar - pr) >> 1)
        imag[:, bottom] = sat16((ai - pi) >> 1)
    return real, imag


def channelize(words, coef):
    in_phase, quadrature = split_samples(words)
    return transform(filter_bank(in_phase, coef), filter_bank(quadrature, coef))


def log_energy(acc):
    acc = np.asarray(acc, dtype=np.int64)
    exponent = np.zeros(acc.shape, dtype=np.int64)
    for bit in range(1, 32):
        exponent += (acc >> bit) > 0
    mantissa = ((acc << 3) >> exponent) & 7
    return np.where(acc == 0, 0, 8 * exponent + mantissa)


def slot_energy(real, imag, slot_frames):
    power = real * real + imag * imag
    slots = real.shape[0] // slot_frames
    scaled = (power[:slots * slot_frames] >> 8).reshape(slots, slot_frames, BINS)
    return log_energy(scaled.sum(axis=1) & 0xFFFFFFFF)


def search_slot(logs, slot, offsets, threshold):
    window = np.zeros((HOPS, BINS), dtype=np.int64)
    for hop in range(HOPS):
        source = slot - 23 + hop
        if source >= 0:
            window[hop] = logs[source]
    starts = np.arange(BINS)
    sums = np.zeros((offsets.shape[0], BINS), dtype=np.int64)
    for hop in range(HOPS):
        sums += window[hop][(starts[None, :] + offsets[:, hop][:, None]) % BINS]
    left = np.concatenate([np.zeros((sums.shape[0], 1), dtype=np.int64), sums[:, :-1]], axis=1)
    right = np.concatenate([sums[:, 1:], np.zeros((sums.shape[0], 1), dtype=np.int64)], axis=1)
    hit = (sums >= threshold) & (sums > left) & (sums >= right)
    return [(int(p), int(s), int(sums[p, s])) for p, s in zip(*np.nonzero(hit))], sums


def soft_values(real, imag, bins, frames, soft_shift, erase_thr):
    soft = []
    erased = []
    for fragment, reference in enumerate(bins):
        first, second = frames[2 * fragment], frames[2 * fragment + 1]
        values = []
        for frame in (first, second):
            for q in range(1, 13):
                now = (reference + q) % BINS
                before = (reference + q - 1) % BINS
                product = int(real[frame, now]) * int(real[frame, before]) + int(imag[frame, now]) * int(imag[frame, before])
                values.append(max(-7, min(7, product >> soft_shift)))
        energy = sum(int(real[frame, reference]) ** 2 + int(imag[frame, reference]) ** 2 for frame in (first, second))
        if (energy >> 16) < erase_thr:
            values = [0] * 24
            erased.append(fragment)
        soft += values
    return soft, erased


def viterbi(soft, length):
    steps = 8 * length + 6
    metric = [768] * 64
    metric[0] = 0
    path = [0] * 64
    output = []
    branch = {}
    for state in range(64):
        for oldest in range(2):
            predecessor = ((state & 31) << 1) | oldest
            register = ((state >> 5) << 6) | predecessor
            branch[state, oldest] = [parity(register & g) for g in GENERATORS]

    for step in range(steps):
        symbols = soft[3 * step:3 * step + 3]
        new_metric = [0] * 64
        new_path = [0] * 64
        for state in range(64):
            candidate = []
            for oldest in range(2):
                predecessor = ((state & 31) << 1) | oldest
                coded = branch[state, oldest]
                value = sum(-symbols[g] if coded[g] else symbols[g] for g in range(3))
                candidate.append(((metric[predecessor] + value) % 1024, predecessor))
            if 1 <= (candidate[1][0] - candidate[0][0]) % 1024 <= 511:
                chosen = candidate[1]
            else:
                chosen = candidate[0]
            new_metric[state] = chosen[0]
            new_path[state] = ((path[chosen[1]] << 1) | (state >> 5)) & 0xFFFFFFFF
        metric = new_metric
        path = new_path
        if step >= 31:
            output.append((path[0] >> 31) & 1)

    remaining = min(steps, 31)
    output += [(path[0] >> bit) & 1 for bit in range(remaining - 1, -1, -1)]
    bits = output[:8 * length]
    return [sum(bits[8 * j + m] << m for m in range(8)) for j in range(length)]


def clamp_patterns(patterns):
    return min(2048, max(1, patterns))


class Settings:
    # writes: (sample time, register, value) of PATTERNS and CTRL while traffic runs

    def __init__(self, slot_frames=1, patterns=1, threshold=4096, soft_shift=16,
                 erase_thr=0, band_enable=(True, True), writes=()):
        self.slot_frames = max(1, slot_frames)
        self.patterns = clamp_patterns(patterns)
        self.threshold = threshold
        self.soft_shift = soft_shift
        self.erase_thr = erase_thr
        self.band_enable = band_enable
        self.writes = list(writes)


class Segment:
    # samples of one band between two resets of that band

    def __init__(self, band, start, words, file_offset, coef, settings):
        self.band = band
        self.start = start
        self.file_offset = file_offset
        self.frames = len(words) // FRAME_SAMPLES
        self.real, self.imag = channelize(words, coef)
        self.logs = slot_energy(self.real, self.imag, settings.slot_frames)
        self.slots = self.logs.shape[0]
        self.settings = settings
        self.hits = {}
        self.demodulated = {}

    def search(self, slot, patterns):
        key = (slot, patterns)
        if key not in self.hits:
            self.hits[key], _ = search_slot(self.logs, slot, hop_offsets(patterns), self.settings.threshold)
        return self.hits[key]

    def frame_end(self, frame):
        return (self.start + FRAME_SAMPLES * (frame + 1)) * SAMPLE_CYCLES

    def sample_index(self, frame):
        return self.file_offset + FRAME_SAMPLES * frame + FRAME_SAMPLES - 1

    def demodulate(self, pattern, start, slot):
        key = (pattern, start, slot)
        if key not in self.demodulated:
            self.demodulated[key] = self._demodulate(pattern, start, slot)
        return self.demodulated[key]

    def _demodulate(self, pattern, start, slot):
        frames_per_slot = self.settings.slot_frames
        offsets = hop_offsets(pattern + 1)[pattern]
        result = {"header_frame": (slot + 3) * frames_per_slot,
                  "decision_frame": (slot + 27) * frames_per_slot - 1}
        if result["decision_frame"] >= self.frames:
            return result
        sums = []
        for hop in range(HOPS):
            bin_index = (start + int(offsets[hop])) % BINS
            first = (slot + 3 + hop) * frames_per_slot
            frames = range(first, first + frames_per_slot)
            sums.append((sum(int(self.real[f, bin_index]) for f in frames),
                         sum(int(self.imag[f, bin_index]) for f in frames)))
        bits = []
        for hop in range(1, HOPS):
            product = sums[hop][0] * sums[hop - 1][0] + sums[hop][1] * sums[hop - 1][1]
            bits.append(1 if product < 0 else 0)
        crc_ok, seed, length = check_header(bits)
        result.update(header=bits, seed=seed, length=length)
        result["crc_ok"] = crc_ok and 1 <= length <= 12
        if not result["crc_ok"]:
            return result
        first = (slot + 28) * frames_per_slot
        result["last_frame"] = first + 2 * length + 1
        if result["last_frame"] >= self.frames:
            return result
        bins = fragment_bins(seed, start, length + 1)
        frames = list(range(first, first + 2 * length + 2))
        soft, erased = soft_values(self.real, self.imag, bins, frames,
                                   self.settings.soft_shift, self.settings.erase_thr)
        result.update(bins=bins, soft=soft, erased=erased, payload=viterbi(soft, length))
        return result


class Timing:
    # write_delay: cycles from a write's sample time until the register takes it

    def __init__(self, bin_latency=(6000, 6000), lanes=12, read_cycles=300, decode_cycles=600,
                 reset_late=False, write_delay=200):
        self.bin_latency = bin_latency
        self.lanes = lanes
        self.read_cycles = read_cycles
        self.decode_cycles = decode_cycles
        self.reset_late = reset_late
        self.write_delay = write_delay

    def __repr__(self):
        return (f"latency {self.bin_latency}, lanes {self.lanes}, decode {self.read_cycles}/"
                f"{self.decode_cycles}, reset {'late' if self.reset_late else 'early'}, "
                f"writes {self.write_delay}")

    def with_lanes(self, lanes):
        return Timing(self.bin_latency, lanes, self.read_cycles, self.decode_cycles, self.reset_late,
                      self.write_delay)


class Traffic:
    # search sets, hit queue, trackers, decoder and FIFO in event order

    BIN_STREAM = 600

    def __init__(self, segments, settings, timing, fifo_policy=0, resets=()):
        self.segments = segments
        self.settings = settings
        self.timing = timing
        self.fifo_policy = fifo_policy
        self.resets = resets
        self.queue = []
        self.order = 0
        self.sets_waiting = []
        self.search_busy = False
        self.patterns = settings.patterns
        self.band_enable = list(settings.band_enable)
        self.history_writes = []
        self.hit_queue = []
        self.trackers = [None] * TRACKERS
        self.decoder_queue = []
        self.decoder_busy = False
        self.fifo_level = 0
        self.records = []
        self.events = {"accepted": 0, "dropped": 0, "crc": 0, "packets_dropped": 0}
        self.most_busy = 0
        self.reset_masks = []
        self.sets = []
        self.hypotheses = 0
        self.log = []

    def push(self, time, kind, *args):
        heapq.heappush(self.queue, (time, self.order, kind, args))
        self.order += 1

    def bins_time(self, segment, frame):
        return segment.frame_end(frame) + self.timing.bin_latency[segment.band]

    def slot_time(self, segment, slot):
        last = (slot + 1) * self.settings.slot_frames - 1
        return self.bins_time(segment, last) + self.BIN_STREAM

    def cut_time(self, segment):
        # the first reset of the segment's band after it started
        times = [time for band, time in self.resets if band == segment.band and segment.start * SAMPLE_CYCLES < time]
        return min(times) if times else math.inf

    def run(self):
        for segment in self.segments:
            for slot in range(segment.slots):
                time = self.slot_time(segment, slot)
                self.push(time, "slot", segment, slot)
                if time < self.cut_time(segment):
                    self.history_writes.append(time)
        self.history_writes.sort()
        for band, time in self.resets:
            self.push(time, "reset", band)
        for sample_time, register, value in self.settings.writes:
            self.push(sample_time * SAMPLE_CYCLES + self.timing.write_delay, "write", register, value)
        while self.queue:
            time, _, kind, args = heapq.heappop(self.queue)
            getattr(self, "on_" + kind)(time, *args)
        return self

    def on_write(self, time, register, value):
        if register == REGISTER_PATTERNS:
            self.patterns = clamp_patterns(value)
            return
        if register != REGISTER_CTRL or value & 0x19 != 0x01:
            raise ValueError(f"write of 0x{value:08X} to register 0x{register:02X} is not modelled in traffic")
        enable = [bool(value & 0x2), bool(value & 0x4)]
        for band in (0, 1):
            if self.band_enable[band] and not enable[band]:
                for number, tracker in enumerate(self.trackers):
                    if tracker is not None and tracker["segment"].band == band:
                        self.trackers[number] = None
                self.hit_queue = [hit for hit in self.hit_queue if hit["segment"].band != band]
                self.log.append((time, f"band {'AB'[band]} disabled"))
        self.band_enable = enable
        self.allocate(time)

    def on_reset(self, time, band):
        for segment in self.segments:
            if segment.band == band and segment.alive_until is None and segment.start * SAMPLE_CYCLES < time:
                segment.alive_until = time
        before = self.busy_mask()
        for number, tracker in enumerate(self.trackers):
            if tracker is not None and tracker["segment"].band == band:
                self.trackers[number] = None
        self.hit_queue = [hit for hit in self.hit_queue if hit["segment"].band != band]
        self.sets_waiting = [entry for entry in self.sets_waiting if entry[0].band != band]
        self.log.append((time, f"band {'AB'[band]} reset"))
        self.allocate(time)
        self.reset_masks.append((before, self.busy_mask()))

    def busy_mask(self):
        return sum(1 << number for number, tracker in enumerate(self.trackers) if tracker is not None)

    def active(self, segment, time):
        return segment.alive_until is None or time < segment.alive_until

    def on_slot(self, time, segment, slot):
        if not self.active(segment, time):
            return
        band = segment.band
        places = [index for index, entry in enumerate(self.sets_waiting) if entry[0].band == band]
        if self.band_enable[band] and places:
            # a replaced set keeps its place in the queue
            self.sets_waiting[places[0]] = (segment, slot)
            self.start_set(time)
        elif self.band_enable[band]:
            self.sets_waiting.append((segment, slot))
            self.start_set(time)
        else:
            self.sets_waiting = [entry for entry in self.sets_waiting if entry[0].band != band]
            self.log.append((time, f"band {'AB'[band]} slot {slot} ends disabled, no set waits"))

    def writes_between(self, first, last):
        return bisect.bisect_right(self.history_writes, last) - bisect.bisect_right(self.history_writes, first)

    def read_time(self, start, reads):
        # when a set that began at start has issued its given number of reads
        time = start + reads
        index = bisect.bisect_right(self.history_writes, start)
        while index < len(self.history_writes) and self.history_writes[index] <= time:
            time += HISTORY_WORDS
            index += 1
        return time

    def reads_done(self, start, time):
        return time - start - HISTORY_WORDS * self.writes_between(start, time)

    def start_set(self, time):
        if self.search_busy or not self.sets_waiting:
            return
        segment, slot = self.sets_waiting.pop(0)
        self.search_busy = True
        groups = math.ceil(BINS / self.timing.lanes)
        pattern_reads = HOPS * groups
        patterns = self.patterns
        searched = patterns
        into = None

        # the pattern in progress when the band's slot t + 8 ends is the last one searched
        last_end = self.slot_time(segment, slot + SET_SLOT_ENDS)
        if slot + SET_SLOT_ENDS < segment.slots and last_end < self.cut_time(segment):
            done = self.reads_done(time, last_end)
            if done < patterns * pattern_reads:
                searched = int(done // pattern_reads) + 1
                into = done - (searched - 1) * pattern_reads

        for pattern, start, _ in segment.search(slot, patterns):
            if pattern < searched:
                reads = HOPS * (pattern * groups + start // self.timing.lanes + 1)
                self.push(self.read_time(time, reads) + 7, "hit", segment, slot, pattern, start)
        end = self.read_time(time, searched * pattern_reads) + 8
        self.sets.append({"band": segment.band, "slot": slot, "patterns": patterns, "searched": searched,
                          "queued": self.slot_time(segment, slot), "start": time, "end": end, "into": into,
                          "pattern_reads": pattern_reads})
        self.hypotheses += 256 * searched
        if searched < patterns:
            self.log.append((time, f"set of {'AB'[segment.band]} slot {slot} ends after {searched} of "
                                   f"{patterns} patterns"))
        self.push(end, "set_end")

    def on_set_end(self, time):
        self.search_busy = False
        self.start_set(time)

    def matches(self, hit, other):
        return (hit["segment"].band == other["segment"].band and hit["pattern"] == other["pattern"]
                and abs(hit["start"] - other["start"]) <= 1 and abs(hit["slot"] - other["slot"]) <= 53)

    def on_hit(self, time, segment, slot, pattern, start):
        if not self.active(segment, time):
            return
        hit = {"segment": segment, "slot": slot, "pattern": pattern, "start": start}
        busy = [tracker for tracker in self.trackers if tracker is not None]
        if any(self.matches(hit, other) for other in self.hit_queue + busy):
            self.events["dropped"] += 1
            self.log.append((time, f"hit {self.describe(hit)} dropped as duplicate"))
            return
        if len(self.hit_queue) >= HIT_QUEUE:
            self.events["dropped"] += 1
            self.log.append((time, f"hit {self.describe(hit)} dropped, queue full"))
            return
        self.hit_queue.append(hit)
        replica = segment.demodulate(pattern, start, slot)["header_frame"]
        self.push(self.bins_time(segment, replica), "stale", hit)
        self.allocate(time)

    def describe(self, hit):
        return f"{'AB'[hit['segment'].band]} p{hit['pattern']} s{hit['start']} t{hit['slot']}"

    def on_stale(self, time, hit):
        if hit in self.hit_queue:
            self.hit_queue.remove(hit)
            self.events["dropped"] += 1
            self.log.append((time, f"hit {self.describe(hit)} stale"))

    def allocate(self, time):
        while self.hit_queue and None in self.trackers:
            hit = self.hit_queue.pop(0)
            number = self.trackers.index(None)
            hit["tracker"] = number
            self.trackers[number] = hit
            self.events["accepted"] += 1
            self.most_busy = max(self.most_busy, sum(t is not None for t in self.trackers))
            self.log.append((time, f"hit {self.describe(hit)} takes tracker {number}"))
            segment = hit["segment"]
            result = segment.demodulate(hit["pattern"], hit["start"], hit["slot"])
            if result["decision_frame"] >= segment.frames:
                continue
            decided = self.bins_time(segment, result["decision_frame"]) + self.BIN_STREAM
            if not result["crc_ok"]:
                self.push(decided, "crc_error", hit)
            elif result["last_frame"] < segment.frames:
                ready = self.bins_time(segment, result["last_frame"]) + self.BIN_STREAM
                self.push(ready, "ready", hit)

    def owns(self, hit):
        return hit.get("tracker") is not None and self.trackers[hit["tracker"]] is hit

    def on_crc_error(self, time, hit):
        if not self.owns(hit):
            return
        self.trackers[hit["tracker"]] = None
        self.events["crc"] += 1
        self.log.append((time, f"tracker {hit['tracker']} header CRC error"))
        self.allocate(time)

    def on_ready(self, time, hit):
        if not self.owns(hit):
            return
        hit["ready"] = time
        self.decoder_queue.append(hit)
        self.start_decode(time)

    def start_decode(self, time):
        self.decoder_queue = [hit for hit in self.decoder_queue if self.owns(hit)]
        if self.decoder_busy or not self.decoder_queue:
            return
        hit = self.decoder_queue.pop(0)
        self.decoder_busy = True
        self.push(time + self.timing.read_cycles, "decoded", hit)
        self.push(time + self.timing.decode_cycles, "record", hit)

    def on_decoded(self, time, hit):
        if self.owns(hit):
            self.trackers[hit["tracker"]] = None
            self.allocate(time)

    def on_record(self, time, hit):
        self.decoder_busy = False
        segment = hit["segment"]
        result = segment.demodulate(hit["pattern"], hit["start"], hit["slot"])
        words = 2 + (result["length"] + 3) // 4
        # only a FIFO read after traffic (policy 1) lets records pile up
        if self.fifo_policy != 1:
            self.fifo_level = 0
        if FIFO_WORDS - self.fifo_level < words:
            self.events["packets_dropped"] += 1
            self.log.append((time, f"record of tracker {hit['tracker']} dropped, FIFO full"))
        else:
            self.fifo_level += words
            self.records.append(Record(hit, result))
            self.log.append((time, f"record {self.records[-1].describe()}"))
        self.start_decode(time)

    def events_word(self):
        counts = [min(255, self.events[name]) for name in ("accepted", "dropped", "crc", "packets_dropped")]
        return counts[0] | (counts[1] << 8) | (counts[2] << 16) | (counts[3] << 24)


class Record:
    def __init__(self, hit, result):
        segment = hit["segment"]
        self.band = segment.band
        self.pattern = hit["pattern"]
        self.start = hit["start"]
        self.slot = hit["slot"]
        self.length = result["length"]
        self.erased = 1 if result["erased"] else 0
        self.erased_fragments = result["erased"]
        self.tracker = hit["tracker"]
        self.payload = result["payload"]
        self.soft = result["soft"]
        self.stamp_sample = segment.sample_index(result["header_frame"])
        self.last_frame = result["last_frame"]

    def key(self):
        return (self.band, self.pattern, self.start, self.slot, self.length, self.erased,
                tuple(self.payload), self.stamp_sample)

    def header_word(self):
        return ((0xA << 28) | (self.band << 27) | (self.pattern << 16) | (self.start << 8)
                | (self.length << 4) | (self.erased << 3) | self.tracker)

    def words(self):
        payload = self.payload + [0] * (-len(self.payload) % 4)
        data = [payload[i] | (payload[i + 1] << 8) | (payload[i + 2] << 16) | (payload[i + 3] << 24)
                for i in range(0, len(payload), 4)]
        return [self.header_word(), 0] + data

    def describe(self):
        return (f"band {'AB'[self.band]} pattern {self.pattern} start {self.start} slot {self.slot} "
                f"LEN {self.length} erased {self.erased_fragments} tracker {self.tracker}")


def run_traffic(segments, settings, timing, fifo_policy=0, resets=()):
    for segment in segments:
        segment.alive_until = None
    return Traffic(segments, settings, timing, fifo_policy, resets).run()
