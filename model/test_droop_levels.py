# -----------------------------------------------------------------------------
# test_droop_levels.py : edge-bin tone rows against the chain's gain
# -----------------------------------------------------------------------------

import cmath
import math
import unittest

import zoomraster_model as model

TAU = 2 * math.pi


# -----------------------------------------------------------------------------
# Chain constants from the specification
# -----------------------------------------------------------------------------

STAGES = model.CIC_STAGES
BINS = 256
ROWS = 64

MAIN_GAIN = 8
ZOOM_GAIN = 32767 / 4096
HALFBAND_TAPS = (43, 0, -300, 0, 992, 0, -2697, 0, 10154, 16384,
                 10154, 0, -2697, 0, 992, 0, -300, 0, 43)
HALFBAND_SCALE = 2 ** 15
DAMPING = 1 - 2 ** -10
COMB_FACTOR = 25517 / 2 ** 15
TWIDDLE_SCALE = 2 ** 15
LEVEL_PER_OCTAVE = 64 * 771 / 1024


# -----------------------------------------------------------------------------
# Test settings
# -----------------------------------------------------------------------------

STEP = 16

# The zoom center is a multiple of 2^22, so the NCO phase index steps by
# exactly ZOOM_CENTER_INDEX every sample and its output is one clean tone.
ZOOM_CENTER_INDEX = 300
ZOOM_FREQUENCY = ZOOM_CENTER_INDEX << 22

# Spectrum 268 is the one compared. Every sample in its 256-sample window
# comes after the CIC and halfband have filled (at most 11 decimated samples
# for five stages).
OBSERVED_SPECTRUM = 268

EDGE_BINS = (120, 124, 127, 128, -120, -124, -127, 64, -64)
COUNTER_LIMIT = 255

# At R = 1 the main view's image of a tone at bin b falls in bin -b at
# nearly the tone's level, so mirrored bins go in separate records there.
MAIN_SINGLE_RATE_SETS = ((120, 124, 127, 64), (-120, -124, -127, -64), (128,))

# Tuning moves each amplitude by at most 6%, which keeps the sum below 2,047.
AMPLITUDE_SUM = 1800


# -----------------------------------------------------------------------------
# Tolerance in 1/16 dB
# -----------------------------------------------------------------------------

def round_half_up(value):
    return math.floor(value + 0.5)


def logarithm_error_bounds():
    """Bounds of L2 - 64 log2 P over every value of the six fraction bits."""
    lows = []
    highs = []
    for fraction in range(64):
        exact = 64 * math.log2(1 + fraction / 64)
        table = round_half_up(exact)
        highs.append(table - exact)
        lows.append(table - 64 * math.log2(1 + (fraction + 1) / 64))
    return min(lows), max(highs)


# level = (771 * L2) >> 10 loses up to one unit more in the shift
LOGARITHM_LOW, LOGARITHM_HIGH = logarithm_error_bounds()
LEVEL_LOW = 771 / 1024 * LOGARITHM_LOW - 1
LEVEL_HIGH = 771 / 1024 * LOGARITHM_HIGH

# bound that the specification states for the droop correction
CORRECTION_RESIDUAL = 1.0

# Rounding of the mixer, CIC, halfband, comb and 12-bit input, and above all
# the mantissa truncation in the bin update, which gives about 0.15 units rms
# once a mantissa is 4,096 or more.
CHAIN_ROUNDING = 0.75

TOLERANCE_LOW = LEVEL_LOW - CORRECTION_RESIDUAL - CHAIN_ROUNDING
TOLERANCE_HIGH = LEVEL_HIGH + CORRECTION_RESIDUAL + CHAIN_ROUNDING

# Each record runs at two references. The low one puts the window's lower end
# just above a row boundary and the high one puts its upper end just below the
# next, so a row outside the allowed ones means a level outside the window.
WINDOW = TOLERANCE_HIGH - TOLERANCE_LOW
REFERENCE_OFFSET = math.floor(STEP - WINDOW - 0.5)
ROW_MARGIN = (STEP - WINDOW - REFERENCE_OFFSET) / 2
LOW_POSITION = ROW_MARGIN - TOLERANCE_LOW


# -----------------------------------------------------------------------------
# Chain gain
# -----------------------------------------------------------------------------

def droop(a, decimation):
    """CIC droop of one stage at frequency index a, in 1/16 dB."""
    if a == 0 or decimation == 1:
        return 0.0
    ratio = math.sin(math.pi * a / 512) / (decimation * math.sin(math.pi * a / (512 * decimation)))
    return -320 * math.log10(ratio)


def cic_gain(frequency, decimation):
    shift = STAGES * math.ceil(math.log2(decimation))
    boxcar = sum(cmath.exp(-1j * TAU * frequency * n) for n in range(decimation))
    return boxcar ** STAGES / 2 ** shift


def halfband_gain(frequency):
    total = sum(tap * cmath.exp(-1j * TAU * frequency * i) for i, tap in enumerate(HALFBAND_TAPS))
    return total / HALFBAND_SCALE


def twiddle(k):
    cosine = round_half_up(TWIDDLE_SCALE * DAMPING * math.cos(TAU * k / BINS))
    sine = round_half_up(TWIDDLE_SCALE * DAMPING * math.sin(TAU * k / BINS))
    return complex(cosine, sine) / TWIDDLE_SCALE


def decimated_phasor(amplitude, frequency, decimation):
    """A mixer output tone as the transform input z[t] = Z exp(j 2 pi mu t)."""
    # CIC output m is taken at input sample mR + R - 1
    cic_rate = frequency * decimation
    cic_output = (amplitude * cic_gain(frequency, decimation)
                  * cmath.exp(1j * TAU * frequency * (decimation - 1)))

    # halfband output j is taken at CIC output 2j + 1
    transform_input = cic_output * halfband_gain(cic_rate) * cmath.exp(1j * TAU * cic_rate)
    return transform_input, 2 * cic_rate


def bin_value(phasors, k, t):
    """Bin k after spectrum t, from X[t] = sum of rho^i d[t - i]."""
    rho = twiddle(k)
    total = 0j
    for transform_input, frequency in phasors:
        ratio = rho * cmath.exp(-1j * TAU * frequency)

        def geometric(count):
            return (1 - ratio ** count) / (1 - ratio)

        newest = cmath.exp(1j * TAU * frequency * t) * geometric(t + 1)
        delayed = cmath.exp(1j * TAU * frequency * (t - BINS)) * geometric(t - BINS + 1)
        total += transform_input * (newest - COMB_FACTOR * delayed)
    return total


# -----------------------------------------------------------------------------
# Tones and records
# -----------------------------------------------------------------------------

def view_center(view):
    return 0.25 if view == "main" else ZOOM_CENTER_INDEX / 1024


def tone_frequency(view, b, decimation):
    return view_center(view) + b / (512 * decimation)


def mixer_phasors(view, tones, decimation):
    """Mixer output tones of a sum of cosines with zero phase."""
    phasors = []
    if view == "main":
        gain = MAIN_GAIN
    else:
        # the quarter-wave table is read half a phase step into each index
        gain = ZOOM_GAIN * cmath.exp(-1j * math.pi / 1024)

    for b, amplitude in tones:
        frequency = tone_frequency(view, b, decimation)
        for sign in (1, -1):
            shifted = sign * frequency - view_center(view)
            phasors.append(decimated_phasor(amplitude / 2 * gain, shifted, decimation))
    return phasors


def bin_of(b):
    return b % BINS


def corrected_level(phasors, b, decimation):
    """Level plus the exact droop correction, before the reference."""
    power = abs(bin_value(phasors, bin_of(b), OBSERVED_SPECTRUM)) ** 2
    return LEVEL_PER_OCTAVE * math.log2(power) + STAGES * droop(abs(b), decimation)


def tone_samples(view, tones, decimation, count):
    # Every frequency is a whole multiple of 1/(1024 R), so one table serves all.
    period = 1024 * decimation
    table = [math.cos(TAU * i / period) for i in range(period)]
    total = [0.0] * count
    for b, amplitude in tones:
        step = round(tone_frequency(view, b, decimation) * period) % period
        for n in range(count):
            total[n] += amplitude * table[(step * n) % period]
    return [round(value) & 0xFFFF for value in total]


def level_register(reference):
    return (STEP << 16) | (reference & 0xFFFF)


def last_spectrum_plane(view, samples, decimation, reference):
    """Counts before spectrum OBSERVED_SPECTRUM, and that spectrum's hits alone."""
    control = 1 if view == "main" else 2

    def plane_of(count):
        record = model.Record(control=control,
                              main_decimation=decimation - 1,
                              zoom_decimation=decimation - 1,
                              zoom_frequency=ZOOM_FREQUENCY,
                              main_level=level_register(reference),
                              zoom_level=level_register(reference),
                              samples=samples[:count])
        main_plane, zoom_plane = model.run_records([record])
        return main_plane if view == "main" else zoom_plane

    span = 2 * decimation
    before = plane_of(span * OBSERVED_SPECTRUM)
    after = plane_of(span * (OBSERVED_SPECTRUM + 1))
    hits = [[count_after - count_before for count_after, count_before in zip(row_after, row_before)]
            for row_after, row_before in zip(after, before)]
    return before, hits


def column_of(k):
    return ((k + BINS // 2) % BINS) >> 1


def allowed_rows(level, reference):
    rows = set()
    for distance in range(math.ceil(level + TOLERANCE_LOW - reference),
                          math.floor(level + TOLERANCE_HIGH - reference) + 1):
        rows.add(0 if distance < 0 else min(ROWS - 1, distance // STEP))
    return rows


# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------

class EdgeBinLevelTest(unittest.TestCase):

    def tune(self, view, bins, decimation):
        """Amplitudes that put every tone at LOW_POSITION within a row."""
        amplitudes = {b: AMPLITUDE_SUM / len(bins) for b in bins}
        phasors = mixer_phasors(view, amplitudes.items(), decimation)
        levels = {b: corrected_level(phasors, b, decimation) for b in bins}
        reference = math.floor(min(levels.values())) - 40 * STEP

        for _ in range(6):
            for b in bins:
                shift = (LOW_POSITION - (levels[b] - reference) + STEP / 2) % STEP - STEP / 2
                amplitudes[b] *= 10 ** (shift / 320)
            phasors = mixer_phasors(view, amplitudes.items(), decimation)
            levels = {b: corrected_level(phasors, b, decimation) for b in bins}

        self.assertLess(sum(amplitudes.values()), 2047, "tones would clip at 12 bits")
        return amplitudes, phasors, levels, reference

    def check_record(self, view, bins, decimation):
        amplitudes, phasors, levels, low_reference = self.tune(view, bins, decimation)
        count = 2 * decimation * (OBSERVED_SPECTRUM + 1)
        samples = tone_samples(view, amplitudes.items(), decimation, count)

        # a bin alone in its column must stand two rows above its partner
        tested = {bin_of(b): b for b in bins}
        for b in bins:
            partner = bin_of(b) ^ 1
            if partner in tested:
                continue
            partner_level = LEVEL_PER_OCTAVE * math.log2(
                abs(bin_value(phasors, partner, OBSERVED_SPECTRUM)) ** 2)
            self.assertLess(partner_level + TOLERANCE_HIGH + 2 * STEP,
                            levels[b] + TOLERANCE_LOW,
                            f"{view} R {decimation}: bin {partner} is too close to tone bin {b}")

        references = (low_reference, low_reference - REFERENCE_OFFSET)
        columns = {}
        for b in bins:
            columns.setdefault(column_of(bin_of(b)), []).append(b)

        rows = {column: [] for column in columns}
        for reference in references:
            before, plane = last_spectrum_plane(view, samples, decimation, reference)
            for column in columns:
                self.assertLess(max(row[column] for row in before), COUNTER_LIMIT,
                                f"{view} R {decimation}: column {column} saturated")
                hits = [row for row in range(ROWS) for _ in range(plane[row][column])]
                self.assertEqual(len(hits), 2, f"{view} R {decimation}: column {column} hits")
                rows[column].append(hits)

        misses = []
        for column, members in columns.items():
            for hits, reference in zip(rows[column], references):
                allowed = [allowed_rows(levels[b], reference) for b in members]
                if len(members) == 1:
                    fits = hits[1] in allowed[0]
                else:
                    # two tone bins in one column cannot be told apart
                    fits = any(x in allowed[0] and y in allowed[1]
                               for x, y in (hits, hits[::-1]))
                if not fits:
                    misses.append(self.describe(view, decimation, members, levels, rows[column],
                                                references))
                    break
        self.assertFalse(misses, "\n" + "\n".join(misses))

    @staticmethod
    def describe(view, decimation, members, levels, column_rows, references):
        allowed = [[sorted(allowed_rows(levels[b], reference)) for reference in references]
                   for b in members]
        if len(members) == 2:
            return (f"{view} R {decimation} bins {members[0]:+d} and {members[1]:+d} (one column): "
                    f"rows {column_rows} at REF {list(references)}, "
                    f"allowed {allowed[0]} and {allowed[1]}")

        # the rows at both references bound the level error
        b = members[0]
        rows = [hits[1] for hits in column_rows]
        low = -math.inf
        high = math.inf
        for row, reference in zip(rows, references):
            if row > 0:
                low = max(low, reference + STEP * row - levels[b])
            if row < ROWS - 1:
                high = min(high, reference + STEP * row + STEP - 1 - levels[b])
        return (f"{view} R {decimation} bin {b:+d}: rows {rows} at REF {list(references)}, "
                f"allowed {allowed[0]}, level error {low:+.2f} to {high:+.2f} "
                f"against {TOLERANCE_LOW:+.2f} to {TOLERANCE_HIGH:+.2f}")

    def check(self, view, decimation):
        if view == "main" and decimation == 1:
            sets = MAIN_SINGLE_RATE_SETS
        else:
            sets = (EDGE_BINS,)
        for bins in sets:
            with self.subTest(view=view, decimation=decimation, bins=bins):
                self.check_record(view, bins, decimation)

    def test_main_decimation_1(self):
        self.check("main", 1)

    def test_main_decimation_2(self):
        self.check("main", 2)

    def test_main_decimation_3(self):
        self.check("main", 3)

    def test_main_decimation_4(self):
        self.check("main", 4)

    def test_main_decimation_8(self):
        self.check("main", 8)

    def test_main_decimation_1024(self):
        self.check("main", 1024)

    def test_zoom_decimation_1(self):
        self.check("zoom", 1)

    def test_zoom_decimation_2(self):
        self.check("zoom", 2)

    def test_zoom_decimation_3(self):
        self.check("zoom", 3)

    def test_zoom_decimation_4(self):
        self.check("zoom", 4)

    def test_zoom_decimation_8(self):
        self.check("zoom", 8)

    def test_zoom_decimation_1024(self):
        self.check("zoom", 1024)


if __name__ == "__main__":
    unittest.main()
