#!/usr/bin/env python3
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
from guillemot_model import filter_bank, rectangular_prototype, transform, viterbi
from uplink import check_header, crc8, encode, header_bits

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def arithmetic():
    rng = np.random.default_rng(7)

    real = rng.integers(-16000, 16000, (16, 256))
    imag = rng.integers(-16000, 16000, (16, 256))
    xr, xi = transform(real, imag)
    error = np.max(np.abs((xr + 1j * xi) - np.fft.fft(real + 1j * imag, axis=1) / 256))
    print(f"transform against float DFT / 256: largest error {error:.2f} LSB")
    expect(error < 6, "transform differs from the DFT by more than rounding")

    samples = rng.integers(-30000, 30000, 256 * 6)
    coef = make_cases.prototype_filter()
    fixed = filter_bank(samples, coef)
    history = np.concatenate([np.zeros(768), samples]).reshape(-1, 256)
    exact = sum(coef[256 * k:256 * (k + 1)] * history[3 - k:3 - k + 6] for k in range(4)) / 32768
    error = np.max(np.abs(fixed - np.clip(exact, -32768, 32767)))
    print(f"filter bank against float sum: largest error {error:.2f} LSB")
    expect(error <= 0.5, "filter bank rounding")
    expect(np.array_equal(filter_bank(samples, rectangular_prototype()), (samples.reshape(-1, 256) * 32767 + 16384) >> 15),
           "rectangular prototype")

    message = [(byte >> (7 - i)) & 1 for byte in b"123456789" for i in range(8)]
    expect(crc8(message) == 0xF4, "CRC-8 check value of 123456789")
    bits = header_bits(1234, 7)
    expect(check_header(bits) == (True, 1234, 7), "header round trip")
    bits[5] ^= 1
    expect(not check_header(bits)[0], "header CRC misses a bit error")

    for length in (1, 5, 12):
        payload = [int(b) for b in rng.integers(0, 256, length)]
        symbols = encode(payload)
        expect(len(symbols) == 24 * (length + 1), "coded length")
        soft = [(-4 if s else 4) for s in symbols]
        for index in rng.choice(24 * length + 18, length, replace=False):
            soft[index] = -soft[index]
        expect(viterbi(soft, length) == payload, f"Viterbi with {length} symbol errors in LEN {length}")
    print("header CRC, encoder and Viterbi checks done")


def cases():
    print()
    print(f"{'case':16} {'band':4} {'pattern':>7} {'start':>6} {'LEN':>3} {'SNR dB':>7} {'record':>7} "
          f"{'bit err':>7} {'sym err':>11} {'erased':>7}")
    for case_function in make_cases.CASES:
        built, runs, tracker_known, events_mask, report, attempt = make_cases.build(case_function)
        for entry in report:
            packet = entry["packet"]
            stream = [s for s in built.case.streams[packet.band] if packet in s.packets][0]
            snr = 10 * math.log10(packet.payload_amplitude ** 2 * 256 / (2 * stream.noise ** 2))
            record = entry["record"]
            if record is None:
                state = "cut" if not entry["complete"] else "dropped"
                print(f"{built.case.name:16} {'AB'[packet.band]:4} {packet.pattern:7} {packet.start:6} "
                      f"{packet.length:3} {snr:7.1f} {state:>7}")
                if entry["complete"] and built.case.fifo_policy == 0:
                    expect(False, f"{built.case.name}: packet not decoded")
                continue
            errors = f"{entry['symbol_errors']}/{entry['symbols']}"
            print(f"{built.case.name:16} {'AB'[packet.band]:4} {packet.pattern:7} {packet.start:6} "
                  f"{packet.length:3} {snr:7.1f} {'yes':>7} {entry['bit_errors']:7} {errors:>11} "
                  f"{str(record.erased_fragments):>7}")
            if not packet.bin_offset and not packet.frame_offset:
                expect(entry["bit_errors"] == len(entry["lost_bits"]), f"{built.case.name}: payload errors")
                expect(sorted(record.erased_fragments) == sorted(packet.erased),
                       f"{built.case.name}: erasures")
        for run in runs:
            expect(run.events["crc"] == 0, f"{built.case.name}: header CRC errors")


if __name__ == "__main__":
    arithmetic()
    cases()
    print()
    if failures:
        print(f"self-check failed: {len(failures)} problems")
        sys.exit(1)
    print("self-check passed")
