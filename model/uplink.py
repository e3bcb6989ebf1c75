import numpy as np

FRAME_SAMPLES = 256
HOPS = 24
FRAGMENT_BINS = 13
GENERATORS = (0o133, 0o171, 0o165)
HOP_REGISTER_PREFIX = 0b10110


def hop_offset(pattern, hop):
    if hop == 0:
        return 0
    x = (24 * pattern + hop) % 65536
    x ^= x >> 8
    x = (x * 0x6B43) % 65536
    x ^= x >> 7
    x = (x * 0x9E37) % 65536
    x ^= x >> 8
    return x & 0xFF


def hop_offsets(patterns):
    table = np.zeros((patterns, HOPS), dtype=np.int64)
    for pattern in range(patterns):
        for hop in range(HOPS):
            table[pattern, hop] = hop_offset(pattern, hop)
    return table


def crc8(bits):
    crc = 0
    for bit in bits:
        feedback = bit ^ (crc >> 7)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def header_bits(seed, length):
    bits = [(seed >> i) & 1 for i in range(11)]
    bits += [(length >> i) & 1 for i in range(4)]
    crc = crc8(bits)
    bits += [(crc >> (7 - j)) & 1 for j in range(8)]
    return bits


def check_header(bits):
    crc = crc8(bits[:15])
    sent = sum(bits[15 + j] << (7 - j) for j in range(8))
    seed = sum(bits[i] << i for i in range(11))
    length = sum(bits[11 + i] << i for i in range(4))
    return crc == sent, seed, length


def fragment_bins(seed, start, count):
    state = (HOP_REGISTER_PREFIX << 11) | (seed & 0x7FF)
    bins = []
    for _ in range(count):
        for _ in range(8):
            lsb = state & 1
            state >>= 1
            if lsb:
                state ^= 0xB400
        bins.append((start + (state & 0xFF)) % 256)
    return bins


def parity(value):
    return bin(value).count("1") & 1


def payload_bits(payload):
    return [(byte >> m) & 1 for byte in payload for m in range(8)]


def encode(payload):
    bits = payload_bits(payload) + [0] * 6
    register = 0
    symbols = []
    for bit in bits:
        register = (bit << 6) | (register >> 1)
        symbols += [parity(register & g) for g in GENERATORS]
    return symbols + [0] * 6


class Packet:
    def __init__(self, band, pattern, start, slot, seed, payload,
                 amplitude=2000.0, erased=(), bin_offset=0.0, payload_amplitude=None, rng=None,
                 frame_offset=0):
        self.band = band
        self.pattern = pattern
        self.start = start
        self.slot = slot
        self.seed = seed
        self.payload = list(payload)
        self.length = len(self.payload)
        self.amplitude = amplitude
        self.payload_amplitude = amplitude if payload_amplitude is None else payload_amplitude
        self.erased = set(erased)
        self.bin_offset = bin_offset
        # frames by which the packet starts after its slot's first frame
        self.frame_offset = frame_offset
        self.header = header_bits(seed, self.length)
        self.symbols = encode(self.payload)
        self.fragments = fragment_bins(seed, start, self.length + 1)
        rng = rng if rng is not None else np.random.default_rng(0)
        self.replica_phase = rng.uniform(0, 2 * np.pi, 2)
        self.fragment_phase = rng.uniform(0, 2 * np.pi, (self.length + 1, 2))

    def first_payload_frame(self, slot_frames):
        return (self.slot + 51) * slot_frames + self.frame_offset

    def last_frame(self, slot_frames):
        return self.first_payload_frame(slot_frames) + 2 * self.length + 1

    def second_replica_frame(self, slot_frames):
        return (self.slot + 26) * slot_frames + self.frame_offset

    def cells(self, slot_frames):
        parts = {"replica1": set(), "replica2": set(), "payload": set()}
        first = self.first_payload_frame(slot_frames)
        second = self.second_replica_frame(slot_frames)
        for frame, bin_index, _ in self.tones(slot_frames):
            part = "payload" if frame >= first else "replica2" if frame >= second else "replica1"
            parts[part].add((frame, bin_index))
        return parts

    def tones(self, slot_frames):
        # (frame, bin, complex amplitude) of every tone in the packet
        # a midway tone puts 2/pi of its amplitude in each of the two bins
        scale = np.pi / 2 if self.bin_offset else 1.0
        amplitude = self.amplitude * scale
        hop_phase = [0.0]
        for hop in range(1, HOPS):
            hop_phase.append(hop_phase[-1] + np.pi * self.header[hop - 1])

        result = []
        for replica, first_slot in enumerate((self.slot, self.slot + 26)):
            for hop in range(HOPS):
                bin_index = (self.start + hop_offset(self.pattern, hop)) % 256
                phase = self.replica_phase[replica] + hop_phase[hop]
                value = amplitude * np.exp(1j * phase)
                first_frame = (first_slot + hop) * slot_frames + self.frame_offset
                for frame in range(first_frame, first_frame + slot_frames):
                    result.append((frame, bin_index, value))

        first = self.first_payload_frame(slot_frames)
        for fragment in range(self.length + 1):
            if fragment in self.erased:
                continue
            reference = self.fragments[fragment]
            for half in range(2):
                phase = self.fragment_phase[fragment, half]
                frame = first + 2 * fragment + half
                for q in range(FRAGMENT_BINS):
                    level = amplitude
                    if q:
                        phase += np.pi * self.symbols[24 * fragment + 12 * half + q - 1]
                        level = self.payload_amplitude * scale
                    value = level * np.exp(1j * phase)
                    result.append((frame, (reference + q) % 256, value))
        return result


def synthesize(frames, packets, slot_frames, noise, seed, continuous=(), bursts=()):
    # bursts: (frame, bin, complex amplitude) of single-frame tones on the raster
    spectra = {}
    tones = [(frame, bin_index, value, packet.bin_offset) for packet in packets
             for frame, bin_index, value in packet.tones(slot_frames)]
    tones += [(frame, bin_index, value, 0.0) for frame, bin_index, value in bursts]
    for frame, bin_index, value, bin_offset in tones:
        if frame < 0 or frame >= frames:
            continue
        key = (frame, bin_offset)
        if key not in spectra:
            spectra[key] = np.zeros(FRAME_SAMPLES, dtype=complex)
        spectra[key][bin_index] += value

    signal = np.zeros(frames * FRAME_SAMPLES, dtype=complex)
    time = np.arange(signal.size)
    for frequency, amplitude, phase in continuous:
        signal += amplitude * np.exp(1j * (2 * np.pi * frequency * time / FRAME_SAMPLES + phase))
    n = np.arange(FRAME_SAMPLES)
    for (frame, bin_offset), spectrum in spectra.items():
        wave = np.fft.ifft(spectrum) * FRAME_SAMPLES
        if bin_offset:
            wave = wave * np.exp(2j * np.pi * bin_offset * n / FRAME_SAMPLES)
        signal[frame * FRAME_SAMPLES:(frame + 1) * FRAME_SAMPLES] += wave

    rng = np.random.default_rng(seed)
    if noise:
        signal = signal + rng.normal(0, noise, signal.size) + 1j * rng.normal(0, noise, signal.size)
    in_phase = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    quadrature = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)
