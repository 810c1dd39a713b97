# -----------------------------------------------------------------------------
# zoomraster_model.py : bit-exact reference model of ZoomRaster
# -----------------------------------------------------------------------------
"""Bit-exact reference model of the ZoomRaster signal chain and planes.

Build a list of Record objects (register words as written, samples as
rec_tdata words) and call run_records() to get the main and zoom planes, then
readout_beats() to get a plane's 2,048 readout words::

    main_plane, zoom_plane = run_records([Record(control=3, samples=words)])
    beats = readout_beats(main_plane)

Plain Python 3 with integers only. Tables are built once with floating point
and rounded, and none of their values lies near a rounding tie.
"""

import math
from dataclasses import dataclass, field

CIC_STAGES = 3

BINS = 256
ROWS = 64
COLUMNS = 128
COUNTER_LIMIT = 255

MANTISSA_MIN = -8192
MANTISSA_MAX = 8191
EXPONENT_MAX = 15
COMB_SCALE = 25517
LEVEL_SCALE = 771

HALFBAND = [43, 0, -300, 0, 992, 0, -2697, 0, 10154, 16384,
            10154, 0, -2697, 0, 992, 0, -300, 0, 43]


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def saturate16(value):
    return saturate(value, -32768, 32767)


def round_half_up(value):
    return math.floor(value + 0.5)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

DAMPING = 1 - 2 ** -10

QUARTER_SINE_EXACT = [32767 * math.sin(math.pi / 2 * (a + 0.5) / 256) for a in range(256)]
COSINE_EXACT = [32768 * DAMPING * math.cos(2 * math.pi * k / BINS) for k in range(BINS)]
SINE_EXACT = [32768 * DAMPING * math.sin(2 * math.pi * k / BINS) for k in range(BINS)]
LOG_EXACT = [64 * math.log2(1 + f / 64) for f in range(64)]

QUARTER_SINE = [round_half_up(value) for value in QUARTER_SINE_EXACT]
COSINE_COEFFICIENT = [round_half_up(value) for value in COSINE_EXACT]
SINE_COEFFICIENT = [round_half_up(value) for value in SINE_EXACT]
LOG_TABLE = [round_half_up(value) for value in LOG_EXACT]

# CIC rate classes as (lowest R, highest R)
RATE_CLASSES = [(1, 1), (2, 2), (3, 3), (4, 4), (5, 7), (8, 1024)]


def stage_droop(a, decimation):
    """Droop of one CIC stage at bin distance a, in 1/16 dB."""
    if a == 0:
        return 0.0
    response = (math.sin(math.pi * a / 512)
                / (decimation * math.sin(math.pi * a / (512 * decimation))))
    return -320 * math.log10(response)


def class_droop_exact(stages, lowest, highest):
    return [stages * (stage_droop(a, lowest) + stage_droop(a, highest)) / 2 for a in range(129)]


DROOP_EXACT = {stages: [class_droop_exact(stages, *rates) for rates in RATE_CLASSES]
               for stages in (3, 4, 5)}
DROOP_TABLE = {stages: [[round_half_up(value) for value in exact] for exact in tables]
               for stages, tables in DROOP_EXACT.items()}


# -----------------------------------------------------------------------------
# Records and settings
# -----------------------------------------------------------------------------

@dataclass
class Record:
    control: int = 0x0000_0003
    main_decimation: int = 0x0000_0000
    zoom_decimation: int = 0x0000_0000
    zoom_frequency: int = 0x0000_0000
    main_level: int = 0x0010_0000
    zoom_level: int = 0x0010_0000
    samples: list = field(default_factory=list)

    def words(self):
        return [self.control, self.main_decimation, self.zoom_decimation,
                self.zoom_frequency, self.main_level, self.zoom_level,
                len(self.samples)]


def decimation_of(register):
    return (register & 0x3FF) + 1


def reference_of(register):
    return to_signed(register, 16)


def step_of(register):
    return (register >> 16) & 0xFF


def sample_value(word):
    return to_signed(word, 12)


# -----------------------------------------------------------------------------
# Mixers
# -----------------------------------------------------------------------------

def main_mixer(values):
    mixed = []
    for n, x in enumerate(values):
        phase = n % 4
        if phase == 0:
            mixed.append((8 * x, 0))
        elif phase == 1:
            mixed.append((0, -8 * x))
        elif phase == 2:
            mixed.append((-8 * x, 0))
        else:
            mixed.append((0, 8 * x))
    return mixed


def zoom_sine_cosine(phase_index):
    quadrant = (phase_index >> 8) & 3
    offset = phase_index & 0xFF
    rising = QUARTER_SINE[offset]
    falling = QUARTER_SINE[255 - offset]
    if quadrant == 0:
        return rising, falling
    if quadrant == 1:
        return falling, -rising
    if quadrant == 2:
        return -rising, -falling
    return -falling, rising


def zoom_mixer(values, frequency):
    mixed = []
    for n, x in enumerate(values):
        phase = (n * frequency) & 0xFFFF_FFFF
        sine, cosine = zoom_sine_cosine(phase >> 22)
        mixed.append(((x * cosine) >> 12, (x * -sine) >> 12))
    return mixed


# -----------------------------------------------------------------------------
# CIC decimator
# -----------------------------------------------------------------------------

def cic_decimator(values, decimation, stages=CIC_STAGES):
    width = 16 + 10 * stages
    mask = (1 << width) - 1
    shift = stages * (decimation - 1).bit_length()
    integrators = [0] * stages
    comb_delays = [0] * stages
    outputs = []

    for n, value in enumerate(values):
        carry = value
        for k in range(stages):
            integrators[k] = (integrators[k] + carry) & mask
            carry = integrators[k]

        if n % decimation != decimation - 1:
            continue

        comb = integrators[-1]
        for k in range(stages):
            previous = comb_delays[k]
            comb_delays[k] = comb
            comb = (comb - previous) & mask
        outputs.append(to_signed(to_signed(comb, width) >> shift, 16))

    return outputs


# -----------------------------------------------------------------------------
# Halfband decimator
# -----------------------------------------------------------------------------

def halfband_decimator(values):
    outputs = []
    for j in range(len(values) // 2):
        newest = 2 * j + 1
        total = 0
        for i, tap in enumerate(HALFBAND):
            if newest - i >= 0:
                total += tap * values[newest - i]
        outputs.append(saturate16((total + 16384) >> 15))
    return outputs


# -----------------------------------------------------------------------------
# Damped sliding DFT
# -----------------------------------------------------------------------------

def pack_bin(exponent, real, imaginary):
    return (exponent << 28) | ((real & 0x3FFF) << 14) | (imaginary & 0x3FFF)


def unpack_bin(word):
    return word >> 28, to_signed(word >> 14, 14), to_signed(word, 14)


def pack_sample(in_phase, quadrature):
    return ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)


def unpack_sample(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def normalize(real, imaginary):
    for exponent in range(EXPONENT_MAX + 1):
        real_shifted = real >> exponent
        imaginary_shifted = imaginary >> exponent
        if (MANTISSA_MIN <= real_shifted <= MANTISSA_MAX
                and MANTISSA_MIN <= imaginary_shifted <= MANTISSA_MAX):
            return exponent, real_shifted, imaginary_shifted
    return (EXPONENT_MAX,
            saturate(real >> EXPONENT_MAX, MANTISSA_MIN, MANTISSA_MAX),
            saturate(imaginary >> EXPONENT_MAX, MANTISSA_MIN, MANTISSA_MAX))


def update_bin(k, word, comb_real, comb_imaginary):
    exponent, real, imaginary = unpack_bin(word)
    cosine = COSINE_COEFFICIENT[k]
    sine = SINE_COEFFICIENT[k]
    product_real = ((cosine * real - sine * imaginary) << exponent) + 16384
    product_imaginary = ((cosine * imaginary + sine * real) << exponent) + 16384
    return normalize((product_real >> 15) + comb_real,
                     (product_imaginary >> 15) + comb_imaginary)


def sliding_dft(samples):
    """Yield the 256 updated bins (exponent, real, imaginary) of every sample."""
    # A fresh memory stands for the rule that bins and the delay line read as
    # zero at the start of a record.
    memory = [0] * (2 * BINS)

    for t, (in_phase, quadrature) in enumerate(samples):
        delay_address = BINS + t % BINS
        old_in_phase, old_quadrature = unpack_sample(memory[delay_address])
        memory[delay_address] = pack_sample(in_phase, quadrature)
        comb_real = in_phase - ((COMB_SCALE * old_in_phase) >> 15)
        comb_imaginary = quadrature - ((COMB_SCALE * old_quadrature) >> 15)

        spectrum = []
        for k in range(BINS):
            state = update_bin(k, memory[k], comb_real, comb_imaginary)
            memory[k] = pack_bin(*state)
            spectrum.append(state)
        yield spectrum


# -----------------------------------------------------------------------------
# Log magnitude, droop and row
# -----------------------------------------------------------------------------

def bin_level(exponent, real, imaginary):
    """Level in 1/16 dB, or None for zero power."""
    power = real * real + imaginary * imaginary
    if power == 0:
        return None
    top = power.bit_length() - 1
    fraction = ((power << 6) >> top) & 0x3F
    log2_level = 64 * (top + 2 * exponent) + LOG_TABLE[fraction]
    return (LEVEL_SCALE * log2_level) >> 10


def rate_class(decimation):
    for number, (lowest, highest) in enumerate(RATE_CLASSES):
        if lowest <= decimation <= highest:
            return number
    raise ValueError(f"decimation {decimation} outside 1 to 1,024")


def droop_correction(k, decimation, stages=CIC_STAGES):
    frequency_index = k if k < BINS // 2 else k - BINS
    return DROOP_TABLE[stages][rate_class(decimation)][abs(frequency_index)]


def level_row(level, k, decimation, reference, step, stages=CIC_STAGES):
    if level is None:
        return 0
    distance = level + droop_correction(k, decimation, stages) - reference
    if distance < 0:
        return 0
    if distance >= ROWS * step:
        return ROWS - 1
    return distance // step


def column_of(k):
    return ((k + BINS // 2) % BINS) >> 1


# -----------------------------------------------------------------------------
# Histogram planes
# -----------------------------------------------------------------------------

def new_plane():
    return [[0] * COLUMNS for _ in range(ROWS)]


def add_hit(plane, row, column):
    plane[row][column] = min(plane[row][column] + 1, COUNTER_LIMIT)


def readout_beats(plane):
    beats = []
    for row in range(ROWS - 1, -1, -1):
        for j in range(COLUMNS // 4):
            word = 0
            for i in range(4):
                word |= plane[row][4 * j + i] << (8 * i)
            beats.append(word)
    return beats


# -----------------------------------------------------------------------------
# Views and records
# -----------------------------------------------------------------------------

def view_spectra(mixed, decimation, stages=CIC_STAGES):
    in_phase = cic_decimator([pair[0] for pair in mixed], decimation, stages)
    quadrature = cic_decimator([pair[1] for pair in mixed], decimation, stages)
    samples = zip(halfband_decimator(in_phase), halfband_decimator(quadrature))
    return sliding_dft(samples)


def run_view(plane, mixed, decimation, level_register, stages=CIC_STAGES):
    reference = reference_of(level_register)
    step = step_of(level_register)
    for spectrum in view_spectra(mixed, decimation, stages):
        for k, state in enumerate(spectrum):
            row = level_row(bin_level(*state), k, decimation, reference, step, stages)
            add_hit(plane, row, column_of(k))


def run_records(records, stages=CIC_STAGES, planes=None):
    """Run records in order on two planes that accumulate, and return them."""
    main_plane, zoom_plane = planes if planes else (new_plane(), new_plane())

    for record in records:
        values = [sample_value(word) for word in record.samples]
        if record.control & 1:
            run_view(main_plane, main_mixer(values),
                     decimation_of(record.main_decimation), record.main_level, stages)
        if record.control & 2:
            run_view(zoom_plane, zoom_mixer(values, record.zoom_frequency),
                     decimation_of(record.zoom_decimation), record.zoom_level, stages)

    return main_plane, zoom_plane
