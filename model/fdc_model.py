#!/usr/bin/env python3
# ============================================================================
# fdc_model.py  Bit-exact reference model of the Seimas-FDC slice
# ============================================================================

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ENGINE_WIDTH     = 20
WIDTH_RANGE      = range(16, 21)

POINTS           = 1024
BUTTERFLIES      = 256
HOP              = 768
HISTORY          = 256
FIRST_KEPT       = 192
TAIL_START       = 960
FADE_LENGTH      = 64
OUTPUT_LATENCY   = 64

TAPS_MAX         = 192
BEATS_MAX        = 96
TWIDDLE_ENTRIES  = 256
TWIDDLE_ONE      = 1 << 18

BUTTERFLY_BOUND  = 23171
PRODUCT_T_BOUND  = 1 << 18
SHIFT_MIN        = -17
SHIFT_MAX        = 16
OUTPUT_OFFSET    = 25

FORWARD_STRIDES  = (256, 64, 16, 4, 1)
INVERSE_STRIDES  = (1, 4, 16, 64, 256)

PHASE_MODULUS    = 1 << 32
INDEX_SHIFT      = 20
SINE_ENTRIES     = 1025
SINE_ONE         = 1 << 12
QUARTER          = 1024
SPLIT_MARGIN     = 5

REPOSITORY       = Path(__file__).resolve().parent.parent
CASES_FOLDER     = REPOSITORY / "tests" / "cases"


class SpecificationError(Exception):
    """A bound or rule that the specification promises was violated."""


# ----------------------------------------------------------------------------
# Positions and digits
# ----------------------------------------------------------------------------

def digit_reverse(position):
    reversed_position = 0
    for _ in range(5):
        reversed_position = reversed_position * 4 + position % 4
        position //= 4
    return reversed_position


def digit_sum(value):
    total = 0
    while value:
        total += value % 4
        value //= 4
    return total


REVERSE = np.array([digit_reverse(p) for p in range(POINTS)], dtype=np.int64)


def stride_exponent(stride):
    return {1: 0, 4: 1, 16: 2, 64: 3, 256: 4}[stride]


def butterfly_bases(stride):
    beta = np.arange(BUTTERFLIES, dtype=np.int64)
    return (beta // stride) * 4 * stride + beta % stride


def forward_twiddle_index(stride):
    beta = np.arange(BUTTERFLIES, dtype=np.int64)
    return (beta % stride) * (256 // stride)


def inverse_twiddle_index(stride):
    i = stride_exponent(stride)
    return (REVERSE[butterfly_bases(stride)] % 4 ** (4 - i)) * 4 ** i


def twiddle_index(stride, inverse):
    return inverse_twiddle_index(stride) if inverse else forward_twiddle_index(stride)


# ----------------------------------------------------------------------------
# Twiddle table
# ----------------------------------------------------------------------------

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def twiddle_value(exponent):
    angle = 2.0 * math.pi * exponent / POINTS
    return (round_half_away(TWIDDLE_ONE * math.cos(angle)),
            round_half_away(-TWIDDLE_ONE * math.sin(angle)))


def twiddle_table():
    table = []
    for k in range(TWIDDLE_ENTRIES):
        entry = 0
        for r in range(1, 4):
            real, imag = twiddle_value(r * k)
            entry |= (real & 0xFFFFF) << (40 * (r - 1))
            entry |= (imag & 0xFFFFF) << (40 * (r - 1) + 20)
        table.append(entry)
    return table


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def twiddle_fields(table):
    """Decode to arrays [k, r] of Re and Im W^(rk), r = 0 (one) to 3."""
    real = np.zeros((TWIDDLE_ENTRIES, 4), dtype=np.int64)
    imag = np.zeros((TWIDDLE_ENTRIES, 4), dtype=np.int64)
    real[:, 0] = TWIDDLE_ONE
    for k, entry in enumerate(table):
        for r in range(1, 4):
            real[k, r] = signed(entry >> (40 * (r - 1)), 20)
            imag[k, r] = signed(entry >> (40 * (r - 1) + 20), 20)
    return real, imag


# ----------------------------------------------------------------------------
# Sample words
# ----------------------------------------------------------------------------

def pack_samples(real, imag):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    real = words & 0xFFFF
    imag = (words >> 16) & 0xFFFF
    real = np.where(real >= 0x8000, real - 0x10000, real)
    imag = np.where(imag >= 0x8000, imag - 0x10000, imag)
    return real, imag


# ----------------------------------------------------------------------------
# Tap framing
# ----------------------------------------------------------------------------

@dataclass
class TapSet:
    beats: list

    @property
    def count(self):
        return len(self.beats)

    def taps(self):
        """Taps as complex integers at positions 0 to 1,023."""
        words = np.zeros(2 * BEATS_MAX, dtype=np.int64)
        for index, data in enumerate(self.beats):
            words[2 * index] = data & 0xFFFFFFFF
            words[2 * index + 1] = (data >> 32) & 0xFFFFFFFF
        real = np.zeros(POINTS, dtype=np.int64)
        imag = np.zeros(POINTS, dtype=np.int64)
        real[:TAPS_MAX], imag[:TAPS_MAX] = unpack_samples(words)
        return real, imag


def frame_taps(beats):
    """Split (data, last) beats into tap sets. Returns (sets, tap_error)."""
    sets = []
    current = []
    dropping = False
    tap_error = False
    for data, last in beats:
        if dropping:
            tap_error = True
            if last:
                dropping = False
            continue
        current.append(int(data))
        if last:
            sets.append(TapSet(current))
            current = []
        elif len(current) == BEATS_MAX:
            sets.append(TapSet(current))
            current = []
            dropping = True
    return sets, tap_error


# ----------------------------------------------------------------------------
# Engine arithmetic
# ----------------------------------------------------------------------------

def shift(values, amount):
    return values << amount if amount >= 0 else values >> -amount


def round_to_store(values, width):
    if width == 16:
        return values
    return (values + (1 << (width - 17))) >> (width - 16)


def headroom(real, imag):
    combined = np.concatenate((real.ravel(), imag.ravel()))
    magnitude = np.where(combined < 0, ~combined, combined)
    mask = int(np.bitwise_or.reduce(magnitude))
    return 15 - mask.bit_length()


def complex_round(real, imag, twiddle_real, twiddle_imag):
    half = 1 << 17
    product_real = (real * twiddle_real - imag * twiddle_imag + half) >> 18
    product_imag = (real * twiddle_imag + imag * twiddle_real + half) >> 18
    return product_real, product_imag


def check_range(name, real, imag, low, high):
    smallest = int(min(real.min(), imag.min()))
    largest = int(max(real.max(), imag.max()))
    if smallest < low or largest > high:
        raise SpecificationError(f"{name}: o in [{smallest}, {largest}] "
                                 f"is outside [{low}, {high}]")


def radix4(real, imag, inverse):
    """z[r] for legs v[q] along the last axis (legs are columns)."""
    v0r, v1r, v2r, v3r = (real[:, q] for q in range(4))
    v0i, v1i, v2i, v3i = (imag[:, q] for q in range(4))
    z_real = np.empty_like(real)
    z_imag = np.empty_like(imag)

    z_real[:, 0] = v0r + v1r + v2r + v3r
    z_imag[:, 0] = v0i + v1i + v2i + v3i
    z_real[:, 2] = v0r - v1r + v2r - v3r
    z_imag[:, 2] = v0i - v1i + v2i - v3i

    # z = v0 - j v1 - v2 + j v3 and its mirror
    minus_real = v0r + v1i - v2r - v3i
    minus_imag = v0i - v1r - v2i + v3r
    plus_real = v0r - v1i - v2r + v3i
    plus_imag = v0i + v1r - v2i - v3r
    if inverse:
        z_real[:, 1], z_imag[:, 1] = plus_real, plus_imag
        z_real[:, 3], z_imag[:, 3] = minus_real, minus_imag
    else:
        z_real[:, 1], z_imag[:, 1] = minus_real, minus_imag
        z_real[:, 3], z_imag[:, 3] = plus_real, plus_imag
    return z_real, z_imag


@dataclass
class PassRecord:
    name: str
    shift: int
    exponent: int
    headroom: int
    real: np.ndarray
    imag: np.ndarray


def butterfly_pass(name, real, imag, stride, inverse, input_shift, width,
                   twiddles, multiply=True):
    legs = butterfly_bases(stride)[:, None] + stride * np.arange(4)

    # input shift
    amount = width - 16 + input_shift
    u_real = shift(real[legs], amount)
    u_imag = shift(imag[legs], amount)

    z_real, z_imag = radix4(u_real, u_imag, inverse)

    # twiddles on results 1 to 3
    p_real = z_real.copy()
    p_imag = z_imag.copy()
    k = twiddle_index(stride, inverse)
    if multiply:
        table_real, table_imag = twiddles
        for r in range(1, 4):
            t_real = table_real[k, r]
            t_imag = -table_imag[k, r] if inverse else table_imag[k, r]
            p_real[:, r], p_imag[:, r] = complex_round(
                z_real[:, r], z_imag[:, r], t_real, t_imag)
    elif np.any(k != 0):
        raise SpecificationError(f"{name}: bypassed multiplier with k != 0")

    o_real = round_to_store(p_real, width)
    o_imag = round_to_store(p_imag, width)
    check_range(name, o_real, o_imag, -BUTTERFLY_BOUND, BUTTERFLY_BOUND)

    out_real = np.zeros(POINTS, dtype=np.int64)
    out_imag = np.zeros(POINTS, dtype=np.int64)
    out_real[legs] = o_real
    out_imag[legs] = o_imag
    return out_real, out_imag, headroom(o_real, o_imag)


def product_pass(x_real, x_imag, x_headroom, h_real, h_imag, h_headroom, width):
    input_shift = x_headroom - 2
    u_real = shift(x_real, width - 16 + input_shift)
    u_imag = shift(x_imag, width - 16 + input_shift)

    t_real = h_real << (h_headroom + 3)
    t_imag = h_imag << (h_headroom + 3)
    peak = int(max(np.abs(t_real).max(), np.abs(t_imag).max()))
    if peak > PRODUCT_T_BOUND:
        raise SpecificationError(f"P: |t| = {peak} exceeds 2^18")

    p_real, p_imag = complex_round(u_real, u_imag, t_real, t_imag)
    o_real = round_to_store(p_real, width)
    o_imag = round_to_store(p_imag, width)
    check_range("P", o_real, o_imag, -32768, 32767)
    return o_real, o_imag, headroom(o_real, o_imag), input_shift


def convert_output(real, imag, exponent):
    d = min(max(exponent - OUTPUT_OFFSET, SHIFT_MIN), SHIFT_MAX)
    if d >= 0:
        wide_real = real << d
        wide_imag = imag << d
        s_real = np.clip(wide_real, -32768, 32767)
        s_imag = np.clip(wide_imag, -32768, 32767)
        saturated = (s_real != wide_real) | (s_imag != wide_imag)
    else:
        half = 1 << (-d - 1)
        s_real = (real + half) >> -d
        s_imag = (imag + half) >> -d
        saturated = np.zeros(POINTS, dtype=bool)
    return s_real, s_imag, saturated, d


# ----------------------------------------------------------------------------
# Block processing
# ----------------------------------------------------------------------------

@dataclass
class BlockResult:
    real: np.ndarray
    imag: np.ndarray
    saturated: np.ndarray
    output_shift: int
    records: list = field(default_factory=list)


def run_transform(name, real, imag, width, twiddles, records):
    headroom_previous = None
    exponent = 0
    for index, stride in enumerate(FORWARD_STRIDES):
        # T1 has one live leg, so it needs two bits less headroom than F1
        first_shift = -1 if name == "T" else -3
        input_shift = first_shift if index == 0 else headroom_previous - 3
        real, imag, headroom_previous = butterfly_pass(
            f"{name}{index + 1}", real, imag, stride, False, input_shift,
            width, twiddles)
        exponent -= input_shift
        records.append(PassRecord(f"{name}{index + 1}", input_shift, exponent,
                                  headroom_previous, real, imag))
    return real, imag, exponent, headroom_previous


def run_block(window_real, window_imag, taps_real, taps_imag,
              width=ENGINE_WIDTH, twiddles=None):
    if width not in WIDTH_RANGE:
        raise ValueError(f"ENGINE_WIDTH {width} is outside 16 to 20")
    if twiddles is None:
        twiddles = twiddle_fields(twiddle_table())
    records = []

    # tap DFT and forward FFT
    h_real, h_imag, h_exponent, h_headroom = run_transform(
        "T", taps_real, taps_imag, width, twiddles, records)
    x_real, x_imag, x_exponent, x_headroom = run_transform(
        "F", window_real, window_imag, width, twiddles, records)

    # product
    real, imag, headroom_previous, input_shift = product_pass(
        x_real, x_imag, x_headroom, h_real, h_imag, h_headroom, width)
    exponent = x_exponent + h_exponent + 15 - input_shift - h_headroom
    records.append(PassRecord("P", input_shift, exponent, headroom_previous,
                              real, imag))

    # inverse FFT, I1 taking the headroom of P
    for index, stride in enumerate(INVERSE_STRIDES):
        name = f"I{index + 1}"
        input_shift = headroom_previous - 3
        real, imag, headroom_previous = butterfly_pass(
            name, real, imag, stride, True, input_shift, width, twiddles,
            multiply=index < 4)
        exponent -= input_shift
        records.append(PassRecord(name, input_shift, exponent,
                                  headroom_previous, real, imag))

    s_real, s_imag, saturated, output_shift = convert_output(real, imag, exponent)
    return BlockResult(s_real, s_imag, saturated, output_shift, records)


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

@dataclass
class StreamResult:
    real: np.ndarray
    imag: np.ndarray
    tap_error: bool
    blocks: list
    saturated: int
    rotator_saturated: int = 0


def run_stream(samples, beats, width=ENGINE_WIDTH, table=None, rotation=None):
    """Samples as 32-bit words, beats as (data, last). Returns StreamResult.

    rotation None is revision base. For revision final it lists the rotator
    settings as (first output sample, ROT_STEP), ROT_STEP None while the core
    sees ROT_CTRL.ENABLE clear; see rotator_phases()."""
    twiddles = twiddle_fields(table if table is not None else twiddle_table())
    sets, tap_error = frame_taps(beats)
    sample_real, sample_imag = unpack_samples(samples)
    block_count = min(len(sample_real) // HOP, len(sets))

    padded_real = np.concatenate((np.zeros(HISTORY, dtype=np.int64), sample_real))
    padded_imag = np.concatenate((np.zeros(HISTORY, dtype=np.int64), sample_imag))

    tail_real = np.zeros(FADE_LENGTH, dtype=np.int64)
    tail_imag = np.zeros(FADE_LENGTH, dtype=np.int64)
    ramp = np.arange(FADE_LENGTH, dtype=np.int64)
    out_real = []
    out_imag = []
    blocks = []
    saturated = 0

    for k in range(block_count):
        start = HOP * k
        taps_real, taps_imag = sets[k].taps()
        result = run_block(padded_real[start:start + POINTS],
                           padded_imag[start:start + POINTS],
                           taps_real, taps_imag, width, twiddles)
        blocks.append(result)

        new_real = result.real[FIRST_KEPT:TAIL_START].copy()
        new_imag = result.imag[FIRST_KEPT:TAIL_START].copy()
        new_real[:FADE_LENGTH] = (tail_real * (FADE_LENGTH - ramp)
                                  + new_real[:FADE_LENGTH] * ramp + 32) >> 6
        new_imag[:FADE_LENGTH] = (tail_imag * (FADE_LENGTH - ramp)
                                  + new_imag[:FADE_LENGTH] * ramp + 32) >> 6
        out_real.append(new_real)
        out_imag.append(new_imag)
        saturated += int(result.saturated[FIRST_KEPT:TAIL_START].sum())

        tail_real = result.real[TAIL_START:]
        tail_imag = result.imag[TAIL_START:]

    if block_count:
        real = np.concatenate(out_real)
        imag = np.concatenate(out_imag)
    else:
        real = np.zeros(0, dtype=np.int64)
        imag = np.zeros(0, dtype=np.int64)
    rotator_saturated = 0
    if rotation is not None:
        real, imag, rotator_saturated = run_rotator(real, imag, rotation)
    return StreamResult(real, imag, tap_error, blocks, saturated, rotator_saturated)


# ----------------------------------------------------------------------------
# Rotator of revision final
# ----------------------------------------------------------------------------

def sine_table():
    return [round_half_away(SINE_ONE * math.sin(math.pi * i / 2048))
            for i in range(SINE_ENTRIES)]


SINE = np.array(sine_table(), dtype=np.int64)


def rotator_coefficients(phases):
    """c and s of the table for 32-bit phases."""
    phases = np.asarray(phases, dtype=np.int64)
    index = ((phases + (1 << (INDEX_SHIFT - 1))) % PHASE_MODULUS) >> INDEX_SHIFT
    quadrant = index >> 10
    offset = index % QUARTER
    cosine = SINE[QUARTER - offset]
    sine = SINE[offset]
    c = np.choose(quadrant, (cosine, -sine, -cosine, sine))
    s = np.choose(quadrant, (sine, cosine, -sine, -cosine))
    return c, s


def rotate(real, imag, phases):
    """Rotated components and a mask of the samples that saturated."""
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    c, s = rotator_coefficients(phases)
    half = 1 << 11
    wide_real = (real * c - imag * s + half) >> 12
    wide_imag = (real * s + imag * c + half) >> 12
    out_real = np.clip(wide_real, -32768, 32767)
    out_imag = np.clip(wide_imag, -32768, 32767)
    return out_real, out_imag, (out_real != wide_real) | (out_imag != wide_imag)


def rotator_phases(count, settings):
    """Phase of each output sample and whether the rotator turns it.

    settings are (first output sample, ROT_STEP) in increasing order of first
    sample, ROT_STEP None for the enable clear. Each setting holds until the
    next one, and a run with the enable set starts at phase zero, however
    short the disable before it was."""
    phases = np.zeros(count, dtype=np.int64)
    turned = np.zeros(count, dtype=bool)
    firsts = [first for first, _ in settings]
    if firsts != sorted(firsts) or (firsts and firsts[0] < 0):
        raise ValueError(f"rotator settings out of order: {firsts}")
    for index, (first, step) in enumerate(settings):
        end = settings[index + 1][0] if index + 1 < len(settings) else count
        end = min(end, count)
        if step is None or first >= end:
            continue
        if not 0 <= step < PHASE_MODULUS:
            raise ValueError(f"ROT_STEP {step:#x} is not a 32-bit word")
        phases[first:end] = (np.arange(end - first, dtype=np.int64) * step) % PHASE_MODULUS
        turned[first:end] = True
    return phases, turned


def run_rotator(real, imag, settings):
    """Output samples of revision final and the count that saturated."""
    phases, turned = rotator_phases(len(real), settings)
    out_real, out_imag, saturated = rotate(real, imag, phases)
    return (np.where(turned, out_real, real), np.where(turned, out_imag, imag),
            int((saturated & turned).sum()))


# ----------------------------------------------------------------------------
# Floating-point references
# ----------------------------------------------------------------------------

def float_pass(data, stride, inverse, twiddle_real=None, twiddle_imag=None):
    """One radix-4 pass on complex floats, exact or table twiddles."""
    legs = butterfly_bases(stride)[:, None] + stride * np.arange(4)
    v = data[legs]
    sign = 1j if inverse else -1j
    r = np.arange(4)
    butterfly = sign ** ((r[:, None] * r[None, :]) % 4)
    z = v @ butterfly.T
    k = twiddle_index(stride, inverse)
    if twiddle_real is None:
        angle = -2.0 * np.pi * (r[None, :] * k[:, None]) / POINTS
        twiddle = np.exp(1j * angle)
    else:
        twiddle = (twiddle_real[k] + 1j * twiddle_imag[k]) / TWIDDLE_ONE
    if inverse:
        twiddle = np.conj(twiddle)
    out = np.zeros(POINTS, dtype=complex)
    out[legs] = z * twiddle
    return out


def float_forward(data, twiddles=None):
    for stride in FORWARD_STRIDES:
        data = float_pass(data, stride, False, *(twiddles or ()))
    return data


def float_inverse(data, twiddles=None):
    for stride in INVERSE_STRIDES:
        data = float_pass(data, stride, True, *(twiddles or ()))
    return data


def reference_stream(samples, beats):
    """Numpy convolution with Q1.15 taps, cross-faded. Returns (outputs, saturated)."""
    sets, _ = frame_taps(beats)
    real, imag = unpack_samples(samples)
    signal = real + 1j * imag
    block_count = min(len(signal) // HOP, len(sets))
    tail = np.zeros(FADE_LENGTH, dtype=complex)
    ramp = np.arange(FADE_LENGTH)
    outputs = []
    saturated = 0
    padded = np.concatenate((np.zeros(OUTPUT_LATENCY + TAPS_MAX), signal))
    for k in range(block_count):
        taps_real, taps_imag = sets[k].taps()
        taps = (taps_real[:TAPS_MAX] + 1j * taps_imag[:TAPS_MAX]) / 32768.0

        # instants 768k - 64 to 768k + 767, the last 64 for the next block
        segment = padded[HOP * k:HOP * k + TAPS_MAX + HOP + FADE_LENGTH]
        ideal = np.convolve(segment, taps)[TAPS_MAX:TAPS_MAX + HOP + FADE_LENGTH]
        full = saturate_complex(ideal)
        saturated += int(np.sum(full[:HOP] != ideal[:HOP]))

        block = full[:HOP].copy()
        block[:FADE_LENGTH] = (tail * (FADE_LENGTH - ramp)
                               + block[:FADE_LENGTH] * ramp) / FADE_LENGTH
        outputs.append(block)
        tail = full[HOP:]
    if not outputs:
        return np.zeros(0, dtype=complex), 0
    return np.concatenate(outputs), saturated


def saturate_complex(values):
    return (np.clip(values.real, -32768, 32767)
            + 1j * np.clip(values.imag, -32768, 32767))


def compare_stream(result, reference):
    """SNR in dB (None if the reference is zero) and peak error in LSB."""
    model = result.real + 1j * result.imag
    error = model - reference
    peak = float(max(np.abs(error.real).max(initial=0),
                     np.abs(error.imag).max(initial=0)))
    signal_power = float(np.sum(np.abs(reference) ** 2))
    noise_power = float(np.sum(np.abs(error) ** 2))
    if signal_power == 0:
        return None, peak
    if noise_power == 0:
        return math.inf, peak
    return 10.0 * math.log10(signal_power / noise_power), peak


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_case(folder):
    folder = Path(folder)
    samples = read_hex(folder / "input.hex")
    beats = [(word & ((1 << 64) - 1), word >> 64) for word in read_hex(folder / "taps.hex")]
    return samples, beats


def resolve_case(name, cases_folder):
    path = Path(name)
    if (path / "input.hex").exists():
        return path
    path = Path(cases_folder) / name
    if (path / "input.hex").exists():
        return path
    raise SystemExit(f"error: no case '{name}' (looked in {cases_folder})")


# ----------------------------------------------------------------------------
# Specification checks
# ----------------------------------------------------------------------------

def check_twiddle_table(table):
    worst = 1.0
    for m in range(POINTS):
        angle = 2.0 * math.pi * m / POINTS
        for value in (TWIDDLE_ONE * math.cos(angle), TWIDDLE_ONE * math.sin(angle)):
            fraction = abs(value) - math.floor(abs(value))
            if value != math.floor(value):
                worst = min(worst, abs(fraction - 0.5))
    real, imag = twiddle_fields(table)
    magnitude = int(max(np.abs(real).max(), np.abs(imag).max()))
    ok = worst > 1e-6 and magnitude <= TWIDDLE_ONE
    print(f"  twiddle table: nearest rounding tie {worst:.3g}, "
          f"largest component {magnitude}: {'pass' if ok else 'FAIL'}")
    return ok


def check_forward(rng):
    ok = True
    for label, twiddles, limit in (("exact twiddles", None, 1e-9),
                                   ("table twiddles", twiddle_fields(twiddle_table()), 1e-4)):
        worst = 0.0
        for _ in range(8):
            x = rng.standard_normal(POINTS) + 1j * rng.standard_normal(POINTS)
            expected = np.fft.fft(x)
            positions = float_forward(x, twiddles)
            worst = max(worst, np.max(np.abs(positions[REVERSE] - expected))
                        / np.max(np.abs(expected)))
        passed = worst < limit
        ok &= passed
        print(f"  (1) forward passes, {label}: X[f] at rev(f), "
              f"relative error {worst:.2e}: {'pass' if passed else 'FAIL'}")
    return ok


def check_inverse(rng):
    ok = True
    for label, twiddles, limit in (("exact twiddles", None, 1e-9),
                                   ("table twiddles", twiddle_fields(twiddle_table()), 1e-4)):
        worst = 0.0
        for _ in range(8):
            spectrum = rng.standard_normal(POINTS) + 1j * rng.standard_normal(POINTS)
            expected = np.fft.ifft(spectrum) * POINTS
            positions = np.zeros(POINTS, dtype=complex)
            positions[REVERSE] = spectrum
            result = float_inverse(positions, twiddles)
            worst = max(worst, np.max(np.abs(result - expected))
                        / np.max(np.abs(expected)))
        passed = worst < limit
        ok &= passed
        print(f"  (2) inverse passes, {label}: y[w] at w = 1,024 IFFT, "
              f"relative error {worst:.2e}: {'pass' if passed else 'FAIL'}")
    return ok


def check_integer_transform(rng):
    """Integer forward passes against numpy with the exponent applied."""
    ok = True
    twiddles = twiddle_fields(twiddle_table())
    for width in WIDTH_RANGE:
        worst = math.inf
        for _ in range(4):
            real = rng.integers(-8192, 8192, POINTS)
            imag = rng.integers(-8192, 8192, POINTS)
            records = []
            out_real, out_imag, exponent, _ = run_transform(
                "F", real, imag, width, twiddles, records)
            expected = np.fft.fft(real + 1j * imag)
            model = (out_real + 1j * out_imag)[REVERSE] * 2.0 ** exponent
            noise = np.sum(np.abs(model - expected) ** 2)
            worst = min(worst, 10 * math.log10(np.sum(np.abs(expected) ** 2) / noise))
        passed = worst > 40
        ok &= passed
        print(f"      integer forward passes, E = {width}: SNR {worst:.1f} dB: "
              f"{'pass' if passed else 'FAIL'}")
    return ok


def product_schedule():
    """Per cycle: t, the (bank, address) reads and the current and previous TF words."""
    cycles = []
    current = None
    previous = None
    for group in range(86):
        last_group = group == 85
        for t in range(2 if last_group else 4):
            if t <= 2:
                previous, current = current, 3 * group + t
            reads = []
            for bank in range(4):
                if bank == t:
                    continue
                address = 3 * group + (t if t < bank else t - 1)
                if address < 256:
                    reads.append((bank, address))
            cycles.append((t, reads, current, previous))
    return cycles


def check_product_schedule():
    cycles = product_schedule()
    seen = {}
    problems = []
    for cycle, (t, reads, current, previous) in enumerate(cycles):
        banks = [bank for bank, _ in reads]
        if len(set(banks)) != len(banks):
            problems.append(f"cycle {cycle}: bank conflict {banks}")
        if len(reads) != 3 and cycle != len(cycles) - 1:
            problems.append(f"cycle {cycle}: {len(reads)} reads")
        for bank, address in reads:
            lane = (bank - digit_sum(address)) % 4
            position = 4 * address + lane
            seen[position] = seen.get(position, 0) + 1
            if address not in (current, previous):
                problems.append(f"cycle {cycle}: bank {bank} needs TF word {address}, "
                                f"holds {current} and {previous}")
    missing = [p for p in range(POINTS) if seen.get(p, 0) != 1]
    if missing:
        problems.append(f"{len(missing)} positions not read exactly once")
    if len(cycles) != 342:
        problems.append(f"{len(cycles)} cycles, not 342")
    t, reads, current, previous = cycles[-1]
    print(f"  (4) product schedule: {len(cycles)} cycles, {len(seen)} positions, "
          f"{sum(len(c[1]) for c in cycles)} reads: {'pass' if not problems else 'FAIL'}")
    print(f"      last cycle reads {len(reads)} bank with TF words {current} (current) "
          f"and {previous} (previous)")
    for problem in problems[:10]:
        print(f"      {problem}")
    return not problems


def check_butterfly_bound():
    """Largest |o| over every twiddle in use, with the legs at their extremes."""
    real, imag = twiddle_fields(twiddle_table())
    used = set()
    for stride in FORWARD_STRIDES:
        used.update(int(k) for k in forward_twiddle_index(stride))
    for stride in INVERSE_STRIDES[:4]:
        used.update(int(k) for k in inverse_twiddle_index(stride))
    ok = True
    for width in WIDTH_RANGE:
        leg_limit = 1 << (width - 4)
        z_limit = 4 * leg_limit - 2
        worst = round_to_store(np.array([4 * leg_limit]), width)[0]
        for k in used:
            for r in range(1, 4):
                gain = abs(int(real[k, r])) + abs(int(imag[k, r]))
                p = (z_limit * gain + (1 << 17)) >> 18
                worst = max(worst, int(round_to_store(np.array([p]), width)[0]))
        passed = worst <= BUTTERFLY_BOUND
        ok &= passed
        print(f"  (5) butterfly bound, E = {width}: largest |o| {worst}: "
              f"{'pass' if passed else 'FAIL'}")

    # product: |u| <= 2^(E-3) with a = h_X - 2, |t| <= 2^18
    for width in WIDTH_RANGE:
        leg_limit = 1 << (width - 3)
        p = (2 * leg_limit * PRODUCT_T_BOUND + (1 << 17)) >> 18
        worst = int(round_to_store(np.array([p]), width)[0])
        passed = worst <= 32767
        ok &= passed
        print(f"  (5) product bound, E = {width}: largest |o| {worst}: "
              f"{'pass' if passed else 'FAIL'}")
    return ok


def check_banks():
    problems = 0
    for stride in FORWARD_STRIDES:
        legs = butterfly_bases(stride)[:, None] + stride * np.arange(4)
        for row in legs:
            banks = {digit_sum(int(p)) % 4 for p in row}
            problems += len(banks) != 4
    for a in range(256):
        for i in range(4):
            if digit_sum(4 * a + i) % 4 != (digit_sum(a) + i) % 4:
                problems += 1
    print(f"  (6) bank mapping: legs in four banks, TF lane rule: "
          f"{'pass' if not problems else 'FAIL'}")
    return problems == 0


def check_streams(cases_folder, snr_limit):
    # the cases of revision final repeat the inputs of base's cases
    folder = Path(cases_folder)
    cases = sorted(p for p in folder.iterdir()
                   if (p / "input.hex").exists() and not (p / "rotator.hex").exists()) \
        if folder.is_dir() else []
    if not cases:
        print(f"  (3) stream against convolution: no cases in {cases_folder}: FAIL")
        return False

    # A wrong scale, sign or alignment shows as an SNR near 0 dB, so 40 dB
    # separates a formula fault from rounding loss.
    scale_ok = True
    accuracy_ok = True
    header = "".join(f"{'E=' + str(w):>16}" for w in WIDTH_RANGE)
    print("  (3) stream against numpy convolution, SNR dB / peak error LSB")
    print(f"      {'case':<14}{header}")
    for case in cases:
        samples, beats = read_case(case)
        reference, saturated = reference_stream(samples, beats)
        level = math.sqrt(np.mean(np.abs(reference) ** 2)) if reference.size else 0.0
        columns = ""
        for width in WIDTH_RANGE:
            if saturated * 100 > len(reference):
                columns += f"{'saturated':>16}"
                continue
            result = run_stream(samples, beats, width)
            snr, peak = compare_stream(result, reference)
            text = "zero ref" if snr is None else f"{snr:.1f}"
            columns += f"{text + ' / ' + format(peak, '.1f'):>16}"
            if level >= 100 and snr < 40:
                scale_ok = False
            if width == ENGINE_WIDTH and level >= 1000 and snr < snr_limit:
                accuracy_ok = False
        print(f"      {case.name:<14}{columns}")
    print(f"      SNR at least 40 dB where the reference RMS is 100 LSB or more: "
          f"{'pass' if scale_ok else 'FAIL'}")
    print(f"      SNR at E = {ENGINE_WIDTH} at least {snr_limit:g} dB where the reference "
          f"RMS is 1,000 LSB or more: {'pass' if accuracy_ok else 'FAIL'}")
    return scale_ok and accuracy_ok


def check_sine_table():
    worst = 1.0
    for i in range(SINE_ENTRIES):
        value = SINE_ONE * math.sin(math.pi * i / 2048)
        worst = min(worst, abs(value - math.floor(value) - 0.5))
    table = sine_table()
    shape_ok = (table[0] == 0 and table[-1] == SINE_ONE and len(table) == SINE_ENTRIES
                and all(b >= a for a, b in zip(table, table[1:])))
    c, s = rotator_coefficients(np.arange(4096, dtype=np.int64) << INDEX_SHIFT)
    gain = float(np.sqrt(c * c + s * s).max()) / SINE_ONE

    # a sample of magnitude 32,762 at every index and angle must not saturate
    angles = np.linspace(0.0, 2.0 * np.pi, 256, endpoint=False)
    real = np.round(32762 * np.cos(angles)).astype(np.int64)
    imag = np.round(32762 * np.sin(angles)).astype(np.int64)
    inside = np.hypot(real, imag) <= 32762
    real, imag = real[inside], imag[inside]
    saturated = 0
    for index in range(4096):
        _, _, mask = rotate(real, imag, np.full(real.size, index << INDEX_SHIFT))
        saturated += int(mask.sum())
    passthrough = rotate(np.array([32767, -32768]), np.array([-32768, 32767]),
                         np.array([0, 0]))
    exact = list(passthrough[0]) == [32767, -32768] and list(passthrough[1]) == [-32768, 32767]
    ok = worst >= 0.0005 and shape_ok and gain <= 1.00015 and saturated == 0 and exact
    print(f"  (7) rotator table: nearest rounding tie {worst:.4f}, words 0 to "
          f"{table[-1]}, largest gain {gain:.6f}, saturated at 32,762: {saturated}, "
          f"phase 0 exact: {'pass' if ok else 'FAIL'}")
    return ok


FLATTOP = (0.21557895, 0.41663158, 0.277263158, 0.083578947, 0.006947368)


def rotator_error(step, count, amplitude=23170):
    """SNR and largest spur away from the carrier (dBc) for a constant input."""
    phases, _ = rotator_phases(count, [(0, step)])
    real = np.full(count, amplitude, dtype=np.int64)
    imag = np.zeros(count, dtype=np.int64)
    out_real, out_imag, _ = rotate(real, imag, phases)
    turn = np.exp(2j * np.pi * phases / PHASE_MODULUS)
    exact = amplitude * turn
    noise = float(np.sum(np.abs(out_real + 1j * out_imag - exact) ** 2))
    snr = 10 * math.log10(np.sum(np.abs(exact) ** 2) / noise) if noise else math.inf

    # Derotated by the exact phase, the carrier sits at DC and each spur at its
    # distance from the carrier. The flat-top window reads a line between
    # bins within 0.1 dB, and its main lobe is five bins wide on either side.
    position = 2 * np.pi * np.arange(count) / count
    window = sum((-1) ** k * a * np.cos(k * position) for k, a in enumerate(FLATTOP))
    spectrum = np.abs(np.fft.fft((out_real + 1j * out_imag) / turn * window))
    spur = 20 * math.log10(max(spectrum[6:count - 5].max(), 1e-300) / spectrum[0])
    return snr, spur


def check_rotator_accuracy(rng, count=16384):
    half = 1 << (INDEX_SHIFT - 1)
    worst_steps = [half, 3 * half, (1 << 31) - half, (1 << 31) + half, PHASE_MODULUS - half]
    worst_steps += [int(rng.integers(0, 1 << 12)) * (1 << INDEX_SHIFT) + half for _ in range(4)]
    typical_steps = [int(rng.integers(0, PHASE_MODULUS)) for _ in range(24)]
    results = [(step, *rotator_error(step, count)) for step in worst_steps + typical_steps]
    worst_snr = min(results, key=lambda item: item[1])
    worst_spur = max(results, key=lambda item: item[2])
    typical = float(np.median([snr for step, snr, _ in results[len(worst_steps):]]))
    ok = worst_snr[1] >= 65.0 and worst_spur[2] <= -68.0
    print(f"  (8) rotator accuracy, {len(results)} steps over {count} samples: SNR at least "
          f"{worst_snr[1]:.2f} dB (step {worst_snr[0]:08x}), median of random steps "
          f"{typical:.2f} dB, largest spur {worst_spur[2]:.2f} dBc (step {worst_spur[0]:08x}): "
          f"{'pass' if ok else 'FAIL'}")
    return ok


def command_check(arguments):
    rng = np.random.default_rng(2024)
    table = twiddle_table()
    results = [
        check_twiddle_table(table),
        check_forward(rng),
        check_integer_transform(rng),
        check_inverse(rng),
        check_streams(arguments.cases, arguments.min_snr),
        check_product_schedule(),
        check_butterfly_bound(),
        check_banks(),
        check_sine_table(),
        check_rotator_accuracy(rng),
    ]
    passed = all(results)
    print("CHECK PASS" if passed else "CHECK FAIL")
    return 0 if passed else 1


# ----------------------------------------------------------------------------
# Pass dump
# ----------------------------------------------------------------------------

def write_words(path, header, words, digits=8):
    lines = [f"// {header}"] + [f"{int(w):0{digits}x}" for w in words]
    Path(path).write_text("\n".join(lines) + "\n")


def command_dump(arguments):
    folder = resolve_case(arguments.case, arguments.cases)
    samples, beats = read_case(folder)
    result = run_stream(samples, beats, arguments.width)
    if not 0 <= arguments.block < len(result.blocks):
        raise SystemExit(f"error: case {folder.name} runs {len(result.blocks)} blocks")
    block = result.blocks[arguments.block]
    target = Path(arguments.folder)
    target.mkdir(parents=True, exist_ok=True)
    label = f"case {folder.name} block {arguments.block} E={arguments.width}"

    # pass inputs
    sets, _ = frame_taps(beats)
    taps_real, taps_imag = sets[arguments.block].taps()
    write_words(target / "tap_input.hex", f"{label} T1 input",
                pack_samples(taps_real, taps_imag))
    real, imag = unpack_samples(samples)
    padded_real = np.concatenate((np.zeros(HISTORY, dtype=np.int64), real))
    padded_imag = np.concatenate((np.zeros(HISTORY, dtype=np.int64), imag))
    start = HOP * arguments.block
    write_words(target / "window.hex", f"{label} F1 input",
                pack_samples(padded_real[start:start + POINTS],
                             padded_imag[start:start + POINTS]))

    # pass outputs
    lines = [f"{'pass':<6}{'a':>6}{'e':>6}{'h':>6}"]
    for record in block.records:
        write_words(target / f"{record.name}.hex",
                    f"{label} {record.name} a={record.shift} e={record.exponent} "
                    f"h={record.headroom}",
                    pack_samples(record.real, record.imag))
        lines.append(f"{record.name:<6}{record.shift:>6}{record.exponent:>6}"
                     f"{record.headroom:>6}")
    lines.append(f"D {block.output_shift}")
    (target / "summary.txt").write_text("\n".join(lines) + "\n")

    # block output
    first = HOP * arguments.block
    write_words(target / "output.hex", f"{label} output samples {first} to {first + HOP - 1}",
                pack_samples(result.real[first:first + HOP], result.imag[first:first + HOP]))
    print(f"wrote {len(block.records) + 4} files to {target}")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

DUMP_HELP = """\
Writes the state of one block into FOLDER. Every .hex file starts with one //
comment line and then holds one 32-bit word per line as 8 hex digits, {Q[15:0],
I[15:0]}. Line p (counted after the comment) is position p of the working set,
so its bank is (digit sum of p) mod 4 and its address p div 4.

  tap_input.hex  T1 input, 1,024 positions (taps 0 to 191, zero elsewhere)
  window.hex     F1 input, window samples w = 0 to 1,023
  T1.hex ...     stored array after each of the sixteen passes (T5 is the TF
  I5.hex         contents, word a lane i at position 4a + i, and I5 is taken
                 before the output conversion)
  output.hex     the block's 768 output samples after the cross-fade
  summary.txt    one line per pass with the input shift a, the exponent e of
                 the stored result and its headroom h, then the line "D <shift>"
                 (D after clamping). For P, a is the shift of X.
"""

CHECK_HELP = """\
Checks the specification itself and prints one result per item, then CHECK
PASS or CHECK FAIL (exit 1):

  twiddle table  no W^m (m = 0 to 1,023) lies within 1e-6 of a rounding tie
  (1)  the forward passes give numpy's FFT in digit-reversed order, and the
       integer passes reach 40 dB against it for E = 16 to 20
  (2)  the inverse passes on digit-reversed data give 1,024 times numpy's IFFT
  (3)  every case in --cases against numpy's convolution with Q1.15 taps,
       cross-faded and saturated like the slice, for E = 16 to 20. The SNR
       must reach 40 dB wherever the reference RMS is 100 LSB or more, and
       at the default width it must reach --min-snr where the RMS is 1,000 LSB. Cases where
       more than 1% of the reference outputs saturate are skipped.
  (4)  the product schedule reads three banks per cycle, every position once,
       and only the current or the previous TF word
  (5)  the worst-case butterfly output is within 23,171 and the product pass
       output within 16 bits for E = 16 to 20
  (6)  the bank mapping puts the four legs in four banks
  (7)  the rotator's quarter-wave table has no entry within 0.0005 of a
       rounding tie, runs from 0 to 4,096, has a gain of at most 1.00015,
       saturates no sample of magnitude 32,762 and passes phase 0 exactly
  (8)  a constant sample of magnitude 23,170 rotated by the worst steps (odd
       multiples of 2^19) and by random steps reaches 65 dB against the exact
       rotation, with no spur above -68 dBc away from the carrier

The cases of revision final (folders with rotator.hex) repeat the inputs of
revision base's cases and are left out of item (3).
"""


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Bit-exact model of the Seimas-FDC slice. Import it for "
                    "run_stream(samples, beats, width=ENGINE_WIDTH), "
                    "twiddle_table() and frame_taps(beats), or run one of the "
                    "commands below. Samples are 32-bit words {Q, I} and beats "
                    "are (tap_data, tap_last) pairs.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="check the specification",
                                description=CHECK_HELP,
                                formatter_class=argparse.RawDescriptionHelpFormatter)
    check.add_argument("--cases", default=CASES_FOLDER, type=Path,
                       help="case folder for item (3) (default tests/cases)")
    check.add_argument("--min-snr", default=55.0, type=float,
                       help="SNR required in item (3) at the default width, dB (default 55)")
    check.set_defaults(handler=command_check)

    dump = commands.add_parser("dump", help="write one block's passes for debugging",
                               description=DUMP_HELP,
                               formatter_class=argparse.RawDescriptionHelpFormatter)
    dump.add_argument("case", help="case name in --cases, or a case folder")
    dump.add_argument("block", type=int, help="block number from 0")
    dump.add_argument("folder", help="output folder (created)")
    dump.add_argument("--width", type=int, default=ENGINE_WIDTH, choices=WIDTH_RANGE,
                      help="ENGINE_WIDTH E (default 18)")
    dump.add_argument("--cases", default=CASES_FOLDER, type=Path,
                      help="case folder (default tests/cases)")
    dump.set_defaults(handler=command_dump)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
