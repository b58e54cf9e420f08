# Reference model self-check

import os

# Keep BLAS to one thread, because the tiny matrix products gain nothing
# from more threads.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import math
import sys

import numpy as np

import coastline_model as model
import morlet
import schedule

HERE = os.path.dirname(os.path.abspath(__file__))
WORKLOAD = os.path.join(HERE, "..", "tests", "cases", "workload")

failures = []


def check(condition, text):
    print(f"  {'ok  ' if condition else 'FAIL'} {text}", flush=True)
    if not condition:
        failures.append(text)


def half_band_dc():
    print("half-band decimator")
    check(sum(weight for _, weight in model.HALF_BAND) == 65536, "weights sum to 65536")

    # Hold octave 0 at a constant and read back octave 1 and 2 once valid
    chip = model.Chip(6)
    for _ in range(64):
        chip.frame((1234, -4321, -32768))
    for octave, index in ((1, 31), (2, 15)):
        values = [int(chip.dl[model.dl_location(octave, axis, index)]) for axis in range(model.AXES)]
        check(values == [1234 << 16, -4321 << 16, -32768 << 16], f"octave {octave} DC gain is exactly 1")

    # Step from negative to positive full scale and look for the clamp
    chip = model.Chip(6)
    for count in range(40):
        chip.frame((32767, -32768, 0) if count >= 20 else (-32768, 32767, 0))
    check(chip.decimator_saturations > 0, "a full-scale step saturates the half-band output")
    top = max(int(chip.dl[1, word]) for word in range(0, 64))
    check(top == (1 << 31) - 1, "the positive clamp is 0x7fffffff")


def morlet_taps(voices, real, imag, centre):
    print(f"Morlet coefficients, {voices} voices")
    for voice in range(voices):
        taps = morlet.continuous_taps(voice, voices, centre)
        symmetric = np.allclose(taps.real, taps.real[::-1]) and np.allclose(taps.imag, -taps.imag[::-1])
        check(symmetric, f"voice {voice} real part even and imaginary part odd about the centre")
        check(np.abs(np.concatenate([real[voice], imag[voice]])).max() <= 2047, f"voice {voice} fits 12 bits")
        real_full, _ = morlet.full_taps(real[voice], imag[voice])
        check(int(real_full.sum()) == 0, f"voice {voice} has no DC response")

    cf0, cf1 = morlet.pack(real, imag)
    back_real, back_imag = morlet.unpack(cf0, cf1, voices)
    check(np.array_equal(back_real, real) and np.array_equal(back_imag, imag), "CF0/CF1 packing round trip")
    spare = 0
    for word in cf0 + cf1:
        for slot in range(4):
            spare |= word >> (16 * slot + 12) & 0xF
    check(spare == 0, "upper 4 bits of every slot are zero")


def tone_peaks(voices, shifts_offset=0):
    print(f"pure tones, {voices} voices")
    real, imag = morlet.coefficients(voices)
    cf0, cf1 = morlet.pack(real, imag)
    shifts = [shift + shifts_offset for shift in morlet.default_shifts(real, imag)]
    for voice in range(voices):
        frequency = morlet.centre_frequency(voice, voices)
        t = np.arange(112)
        samples = [(int(round(32767 * math.cos(2 * math.pi * frequency * n))),
                    int(round(32767 * math.sin(2 * math.pi * frequency * n))), 0) for n in t]
        records, chip = model.run(samples, voices, cf0, cf1, shifts)
        power = {}
        for record in records:
            fields = model.unpack_record(record.words)
            power.setdefault(record.voice, 0)
            power[record.voice] = max(power[record.voice], fields["power_mantissa"] << fields["power_exponent"])
        best = max(power, key=power.get)
        check(best == voice and chip.saturation == 0,
              f"tone at {frequency:.4f} peaks in voice {best} without saturation")


def record_round_trip():
    print("record packing")
    rng = np.random.default_rng(9)
    for trial in range(200):
        lanes = rng.integers(-20000, 20000, size=(16, 6))
        sums = [0] * model.ELEMENTS
        for xr, xi, yr, yi, zr, zi in (row.tolist() for row in lanes):
            products = (xr * xr + xi * xi, yr * yr + yi * yi, zr * zr + zi * zi,
                        xr * yr + xi * yi, yr * zr + yi * zi, zr * xr + zi * xi,
                        xi * yr - xr * yi, yi * zr - yr * zi, zi * xr - zr * xi)
            sums = [total + product for total, product in zip(sums, products)]
        octave, voice, count = trial % 8, trial % 7, int(rng.integers(0, 1 << 24))
        record = model.make_record(octave, voice, count, sums)
        fields = model.unpack_record(record.words)
        mantissas, exponent = model.block_float(sums)
        trace = sum(sums[:3])
        ellipticity, planarity, polar, azimuth = model.eigen_fields(mantissas)
        good = (fields["octave"], fields["voice"], fields["count"]) == (octave, voice, count)
        good &= fields["zero_trace"] == 0 and fields["zero_axial"] == 0
        power = fields["power_mantissa"] << fields["power_exponent"]
        good &= power <= trace < power + (1 << fields["power_exponent"]) + 3 * (1 << exponent)
        good &= abs(fields["ellipticity"] - min(ellipticity, 65535 / 65536)) <= 1 / 65536
        good &= abs(fields["planarity"] - min(planarity, 65535 / 65536)) <= 1 / 65536
        good &= abs(fields["polar"] - polar) <= 2 * math.pi / 65536
        good &= abs(math.remainder(fields["azimuth"] - azimuth, 2 * math.pi)) <= 2 * math.pi / 65536
        if not good:
            break
    check(good, "200 random matrices survive packing and unpacking")

    zero = model.make_record(3, 2, 77, [0] * model.ELEMENTS)
    check(zero.words == (3 << 29 | 2 << 26 | 3 << 24 | 77, 0, 0, 0), "zero matrix gives both flags and zero fields")
    linear = model.make_record(0, 0, 5, [100, 100, 100, 100, 100, 100, 0, 0, 0])
    fields = model.unpack_record(linear.words)
    check(fields["zero_axial"] == 1 and fields["zero_trace"] == 0 and linear.words[2] == 0,
          "linear wave gives the zero-axial flag and zero angles")
    check(linear.words[3] == 0x0000FFFF, "linear wave has ellipticity 0 and planarity saturated at 0xffff")


def direct_recompute(voices=6, frames=200):
    # Recompute every record of a run from reset with whole-signal arrays and
    # plain 64-tap convolutions, and compare with the frame-by-frame model
    print(f"direct recomputation, {voices} voices, {frames} frames")
    rng = np.random.default_rng(4)
    samples = np.clip(np.rint(rng.normal(0.0, 9000.0, size=(frames, 3))), -32768, 32767).astype(np.int64)
    real, imag = morlet.coefficients(voices)
    cf0, cf1 = morlet.pack(real, imag)
    shifts = morlet.default_shifts(real, imag)
    records, _ = model.run(samples.tolist(), voices, cf0, cf1, shifts)

    octave0 = [[int(value) << 16 for value in samples[:, axis]] for axis in range(3)]
    octave1 = []
    for axis in range(3):
        line = []
        for m in range((frames - 2) // 2 + 1):
            total = sum(weight * octave0[axis][2 * m - k] for k, weight in model.HALF_BAND) if 2 * m >= 10 else None
            line.append(None if total is None else min(max((total + (1 << 15)) >> 16, -(1 << 31)), (1 << 31) - 1))
        octave1.append(line)

    def lane(line, n, voice):
        window = [line[n - 63 + t] >> 16 for t in range(64)]
        real_full, imag_full = morlet.full_taps(real[voice], imag[voice])
        parts = []
        for taps in (real_full, imag_full):
            value = sum(int(tap) * sample for tap, sample in zip(taps, window))
            shift = shifts[voice]
            value = (value + (1 << shift >> 1)) >> shift
            parts.append(min(max(value, -32768), 32767))
        return parts

    expected = []
    for count in range(frames):
        for octave, lines, first in ((0, octave0, 0), (1, octave1, 5)):
            if octave == 1 and count % 2 == 0:
                continue
            n = count >> octave
            for voice in range(voices):
                if n % 16 != model.window_phase(octave, voice) or n - 15 - 63 < first:
                    continue
                sums = [0] * model.ELEMENTS
                for sample in range(n - 15, n + 1):
                    (xr, xi), (yr, yi), (zr, zi) = (lane(lines[axis], sample, voice) for axis in range(3))
                    products = (xr * xr + xi * xi, yr * yr + yi * yi, zr * zr + zi * zi,
                                xr * yr + xi * yi, yr * zr + yi * zi, zr * xr + zi * xi,
                                xi * yr - xr * yi, yi * zr - yr * zi, zi * xr - zr * xi)
                    sums = [total + product for total, product in zip(sums, products)]
                expected.append(model.make_record(octave, voice, count, sums).words)

    check(len(expected) > 40, f"{len(expected)} records expected")
    check([record.words for record in records] == expected, "frame-by-frame model matches the direct computation")


def schedule_peaks():
    print("eigen queue schedule")
    for voices in range(4, 8):
        top, _ = schedule.peak(schedule.arrivals(voices, 2))
        check(top <= 2, f"{voices} voices, stagger (2v+3o) mod 16 peaks at {top} waiting")
    for voices, expected in ((6, 6), (7, 9)):
        top, _ = schedule.peak(schedule.arrivals(voices, 1))
        check(top == expected, f"{voices} voices, stagger (v+3o) mod 16 peaks at {top} waiting")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in (raw.strip() for raw in handle) if line and not line.startswith("//")]


class ProductCounter(model.Chip):
    def __init__(self, voices, window):
        super().__init__(voices, "zero")
        self.window = window
        self.frames = 0
        self.active = np.zeros((model.OCTAVES, voices), dtype=np.int64)

    def smooth(self, octave, index, full, lanes, count):
        if self.frames < self.window:
            for voice in range(self.voices):
                if any(part != 0 for results, _ in lanes for part in results[voice]):
                    self.active[octave, voice] += 1
        return super().smooth(octave, index, full, lanes, count)

    def frame(self, sample):
        records = super().frame(sample)
        self.frames += 1
        return records


def workload_scales(folder, drop_preload):
    # Run the workload case from zero-filled memories, as the testbench's
    # SRAM models start, and count the samples of frames 0 to N-3 (the power
    # window) whose lane results are not all zero
    shown = os.path.relpath(folder)
    shown = folder if shown.startswith("..") else shown
    print(f"workload products per scale, {shown}{', preload dropped' if drop_preload else ''}")
    try:
        params = read_hex(os.path.join(folder, "params.hex"))
        coefficients = read_hex(os.path.join(folder, "coef.hex"))
        shifts = read_hex(os.path.join(folder, "shift.hex"))
        samples = [tuple(model.signed(word >> shift, 16) for shift in (32, 16, 0))
                   for word in read_hex(os.path.join(folder, "adc.hex"))]
        preload = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(os.path.join(folder, "preload.hex"))]
        frames, preset_used, preset, _, preload_words, voices = params[:6]
    except (OSError, ValueError) as error:
        check(False, f"workload case cannot be read: {error}")
        return
    check(len(samples) == frames and len(preload) == preload_words and len(coefficients) == 2 * model.CF_WORDS,
          f"case files hold {frames} frames and {preload_words} preload words")
    if drop_preload:
        preload = []

    chip = ProductCounter(voices, frames - 2)
    chip.load_coefficients(coefficients[:model.CF_WORDS], coefficients[model.CF_WORDS:])
    chip.set_shifts(shifts)
    for address, data in preload:
        chip.window_write(address, data)
    if preset_used:
        chip.preset(preset)
    chip.run(samples)

    silent = [(octave, voice) for octave in range(model.OCTAVES) for voice in range(voices)
              if chip.active[octave, voice] == 0]
    for octave in range(model.OCTAVES):
        counts = " ".join(f"{int(value):3d}" for value in chip.active[octave])
        print(f"    octave {octave}: samples with products per voice {counts}")
    scales = model.OCTAVES * voices
    check(not silent, f"{scales - len(silent)} of {scales} scales have non-zero products in frames 0 to {frames - 3}"
                      + (f", silent: {' '.join(f'{octave}.{voice}' for octave, voice in silent)}" if silent else ""))


def main():
    parser = argparse.ArgumentParser(description="Self-check of the reference model")
    parser.add_argument("--break", dest="broken", choices=("half-band", "morlet", "shift", "preload"),
                        help="corrupt one input to see the check fail")
    parser.add_argument("--workload", default=WORKLOAD, help="workload case folder")
    args = parser.parse_args()

    if args.broken == "half-band":
        model.HALF_BAND = tuple((k, weight - 1 if k == 5 else weight) for k, weight in model.HALF_BAND)
    half_band_dc()

    for voices in range(4, 8):
        real, imag = morlet.coefficients(voices)
        centre = (morlet.TAPS - 2) / 2.0 if args.broken == "morlet" else (morlet.TAPS - 1) / 2.0
        morlet_taps(voices, real, imag, centre)

    for voices in (4, 6, 7):
        tone_peaks(voices, -2 if args.broken == "shift" else 0)
    record_round_trip()
    direct_recompute()
    schedule_peaks()
    workload_scales(os.path.abspath(args.workload), args.broken == "preload")

    if failures:
        print(f"FAIL {len(failures)} checks failed")
        return 1
    print("PASS reference model self-check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
