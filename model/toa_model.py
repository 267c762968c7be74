# TOA engine reference model

import math
from dataclasses import dataclass, field

# Interpolator coefficients h[phase][tap]
COEFFICIENTS = (
    (0, 0, 0, 16384, 0, 0, 0, 0),
    (-165, 560, -1551, 15933, 2105, -719, 238, -17),
    (-247, 908, -2495, 14638, 4631, -1502, 516, -65),
    (-253, 1039, -2856, 12635, 7388, -2218, 784, -135),
    (-207, 979, -2720, 10140, 10140, -2720, 979, -207),
    (-135, 784, -2218, 7388, 12635, -2856, 1039, -253),
    (-65, 516, -1502, 4631, 14638, -2495, 908, -247),
    (-17, 238, -719, 2105, 15933, -1551, 560, -165),
)

SAMPLES_PER_WINDOW = 16
POINTS_PER_PULSE = 24
EARLY_POINTS = 12
MAX_PULSES = 16
PASSES = 4
TEMPLATE_WORDS = 512
TEMPLATE_ORIGIN = 259
POINT_BASE = 195
TAU_LIMIT = 132
DTAU_LIMIT = 511
AMPLITUDE_LIMIT = 65535
QUALITY_LIMIT = 65535
SUM_BITS = 48
ENERGY_BITS = 40
NORMAL_BITS = 17
INFO_FLOOR_A = 1 << 24
INFO_FLOOR_DET = 1 << 16
AMPLITUDE_SHIFT = 14
WEIGHT_CODES = (4, 2, 1, 0)
TIME_BITS = 54

DEFAULT_WEIGHT_CFG = 0x421
DEFAULT_ENERGY_FLOOR = 0x40000


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


# Interpolator

def interpolate(samples, offset):
    """Return the 24 points of one pulse and its offset fraction o_p.

    samples are the 16 unsigned window samples, offset the header's nominal offset in 1/64 sample."""
    if len(samples) != SAMPLES_PER_WINDOW:
        raise ValueError(f"a window holds {SAMPLES_PER_WINDOW} samples, not {len(samples)}")
    for sample in samples:
        if not 0 <= sample <= 0xFFFF:
            raise ValueError(f"sample {sample} is not an unsigned 16-bit value")
    points = []
    for k in range(POINTS_PER_PULSE):
        center = 6 + k // 8
        phase = k % 8
        acc = 0
        for j in range(8):
            acc += COEFFICIENTS[phase][j] * samples[center - 3 + j]
        points.append(saturate(acc >> 15, -32768, 32767))
    return points, offset % 64


def point_saturates(samples):
    """True when some point of the window is limited to the 16-bit range."""
    for k in range(POINTS_PER_PULSE):
        center = 6 + k // 8
        acc = sum(COEFFICIENTS[k % 8][j] * samples[center - 3 + j] for j in range(8))
        if not -32768 <= acc >> 15 <= 32767:
            return True
    return False


def window_buffer(points, buffer):
    """Words that the interpolator writes into a lane's window SRAM for one reply, as {address: word}.

    points are the reply's points in order (24 a pulse), buffer is 0 or 1."""
    if len(points) > MAX_PULSES * POINTS_PER_PULSE:
        raise ValueError(f"a buffer holds at most {MAX_PULSES * POINTS_PER_PULSE} points")
    words = {}
    for index, point in enumerate(points):
        address = 256 * buffer + index // 2
        half = (point & 0xFFFF) << (16 * (index % 2))
        words[address] = words.get(address, 0) | half
    return words


# Template words

def template_entry(word):
    return signed(word >> 16, 16), signed(word, 16)


def template_position(k, fraction, tau):
    return 8 * k + POINT_BASE - fraction - tau


# Weight test

def weight_code(early, late, weight_cfg=DEFAULT_WEIGHT_CFG, energy_floor=DEFAULT_ENERGY_FLOOR):
    shifts = (weight_cfg & 0xF, (weight_cfg >> 4) & 0xF, (weight_cfg >> 8) & 0xF)
    floor = energy_floor & 0xFFFFFFFF
    for shift, code in zip(shifts, WEIGHT_CODES):
        if late <= (early << shift) + floor:
            return code
    return 0


# Solve

@dataclass
class Solve:
    info: bool
    k1: int = 0
    k2: int = 0
    det: int = 0
    na: int = 0
    nt: int = 0
    dtau: int = 0
    tau: int = 0
    amplitude: int = 0
    step: int = 0
    saturated: bool = False


def solve(sums, tau, amplitude):
    """Solve the normal equations of one pass and return the updated tau and A."""
    a, c, e, u, v = sums["a"], sums["c"], sums["e"], sums["u"], sums["v"]

    # Normalize
    k1 = max(0, max(a, e).bit_length() - NORMAL_BITS)
    k2 = max(0, max(abs(u), abs(v)).bit_length() - NORMAL_BITS)
    an = a >> k1
    cn = c >> k1
    en = e >> k1
    un = u >> k2
    vn = v >> k2
    for name, value in (("an", an), ("cn", cn), ("en", en), ("un", un), ("vn", vn)):
        if not -(1 << 17) <= value < (1 << 17):
            raise AssertionError(f"normalized {name} = {value} does not fit in 18 signed bits")

    # Form determinant and numerators
    det = an * en - cn * cn
    na = en * un - cn * vn
    nt = cn * un - an * vn
    result = Solve(info=False, k1=k1, k2=k2, det=det, na=na, nt=nt, tau=tau, amplitude=amplitude)

    # Test for information
    if a < INFO_FLOOR_A or det < INFO_FLOOR_DET or na <= 0:
        return result
    result.info = True

    # Divide for the delay step, rounded toward zero
    quotient = abs(8 * nt) // na
    dtau = quotient if nt >= 0 else -quotient
    dtau = saturate(dtau, -DTAU_LIMIT, DTAU_LIMIT)
    result.dtau = dtau

    # Update tau
    wanted = tau + dtau
    result.tau = saturate(wanted, -TAU_LIMIT, TAU_LIMIT)
    result.saturated = result.tau != wanted
    result.step = result.tau - tau

    # Divide for the amplitude
    shift = AMPLITUDE_SHIFT + k2 - k1
    if shift >= 0:
        new_amplitude = (na << shift) // det
    else:
        new_amplitude = na // (det << -shift)
    result.amplitude = min(new_amplitude, AMPLITUDE_LIMIT)
    return result


def residual_energy(sums, amplitude, step):
    """Integer R of the quality figure for one solving pass."""
    a, c, e, u, v, g = (sums[name] for name in "aceuvg")
    square = amplitude * amplitude
    return ((g << 34) - (amplitude * u << 21) + (amplitude * step * v << 18) + (square * a << 6)
            - (square * step * c << 4) + square * step * step * e)


def quality_figure(sums, amplitude, step):
    energy = residual_energy(sums, amplitude, step)
    if energy < 0:
        raise AssertionError(f"residual energy {energy} is negative")
    if sums["g"] <= 0:
        raise AssertionError("a solving pass has no signal energy")
    return min(energy // (sums["g"] << 18), QUALITY_LIMIT)


# Fit

@dataclass
class Pass:
    tau: int
    amplitude: int
    weights: list
    sums: dict
    energies: list
    solve: Solve
    codes: list = field(default_factory=list)
    quality: int = QUALITY_LIMIT


@dataclass
class Fit:
    tau: int = 0
    amplitude: int = 0
    quality: int = QUALITY_LIMIT
    flags: int = 0
    saturated: bool = False
    no_information: bool = False
    passes: list = field(default_factory=list)

    @property
    def multipath(self):
        return self.flags != 0

    @property
    def marks(self):
        return {"multipath": self.multipath, "saturated": self.saturated, "no_information": self.no_information}


def accumulate(points, fractions, slopes, values, weights, tau, amplitude, with_residuals):
    sums = dict.fromkeys("aceuvg", 0)
    energies = []
    for pulse, (pulse_points, fraction) in enumerate(zip(points, fractions)):
        weight = weights[pulse]
        early = 0
        late = 0
        for k, y in enumerate(pulse_points):
            position = template_position(k, fraction, tau)
            if not 0 <= position < TEMPLATE_WORDS:
                raise AssertionError(f"template position {position} is outside the table")
            s = values[position]
            slope = slopes[position]

            # Accumulate weighted products
            sums["a"] += weight * s * s
            sums["c"] += weight * s * slope
            sums["e"] += weight * slope * slope
            sums["u"] += weight * y * s
            sums["v"] += weight * y * slope
            sums["g"] += weight * y * y

            # Accumulate residual energy
            if with_residuals:
                r = y - ((amplitude * s) >> AMPLITUDE_SHIFT)
                if k < EARLY_POINTS:
                    early += r * r
                else:
                    late += r * r
        if with_residuals:
            for name, energy in (("early", early), ("late", late)):
                if energy >= 1 << ENERGY_BITS:
                    raise AssertionError(f"{name} energy {energy} exceeds {ENERGY_BITS} bits")
            energies.append((early, late))
    for name, total in sums.items():
        if signed(total, SUM_BITS) != total:
            raise AssertionError(f"sum {name} = {total} exceeds {SUM_BITS} signed bits")
    return sums, energies


def fit(points, fracs, template, weight_cfg=DEFAULT_WEIGHT_CFG, energy_floor=DEFAULT_ENERGY_FLOOR):
    """Run the four passes of one reply and return a Fit.

    points holds one list of 24 points per pulse, fracs the offset fractions o_p, template the 512 words."""
    if not 1 <= len(points) <= MAX_PULSES or len(points) != len(fracs):
        raise ValueError(f"a fit takes 1 to {MAX_PULSES} pulses with one fraction each")
    if len(template) != TEMPLATE_WORDS:
        raise ValueError(f"a template holds {TEMPLATE_WORDS} words")
    values = [template_entry(word)[0] for word in template]
    slopes = [template_entry(word)[1] for word in template]

    result = Fit()
    tau = 0
    amplitude = 0
    weights = [4] * len(points)
    for index in range(PASSES):
        sums, energies = accumulate(points, fracs, slopes, values, weights, tau, amplitude, index >= 1)
        step = solve(sums, tau, amplitude)
        record = Pass(tau=tau, amplitude=amplitude, weights=list(weights), sums=sums, energies=energies, solve=step)

        # Apply the solve or keep the previous fit
        if step.info:
            tau = step.tau
            amplitude = step.amplitude
            result.saturated |= step.saturated
            record.quality = quality_figure(sums, amplitude, step.step)
            result.quality = record.quality
        else:
            result.no_information = True
        result.passes.append(record)

        # Set the weights of the next pass
        codes = [weight_code(early, late, weight_cfg, energy_floor) for early, late in energies]
        record.codes = codes
        if index in (1, 2):
            weights = codes
        if index == PASSES - 1:
            result.flags = sum(1 << pulse for pulse, code in enumerate(codes) if code < 4)

    result.tau = tau
    result.amplitude = amplitude
    return result


# Descriptor and window beats

@dataclass
class Descriptor:
    timestamp: int
    count: int
    tag: int
    channel: int
    reserved: int = 0

    def word(self):
        return ((self.timestamp & ((1 << 48) - 1)) | (self.count & 0x1F) << 48 | (self.reserved & 0x7) << 53
                | (self.tag & 0xF) << 56 | (self.channel & 0xF) << 60)

    @classmethod
    def from_word(cls, word):
        return cls(timestamp=word & ((1 << 48) - 1), count=(word >> 48) & 0x1F, reserved=(word >> 53) & 0x7,
                   tag=(word >> 56) & 0xF, channel=(word >> 60) & 0xF)

    @property
    def malformed(self):
        return not 1 <= self.count <= MAX_PULSES


def header_beat(offset, index, tag, reserved=0):
    return (1, (offset & 0xFFFF) | (index & 0xF) << 16 | (tag & 0xF) << 20 | (reserved & 0xFF) << 24)


def sample_beats(samples):
    return [(0, samples[2 * j] | samples[2 * j + 1] << 16) for j in range(SAMPLES_PER_WINDOW // 2)]


def beat_tuple(beat):
    if isinstance(beat, int):
        return (beat >> 32) & 1, beat & 0xFFFFFFFF
    return int(beat[0]), int(beat[1])


@dataclass
class Config:
    weight_cfg: int = DEFAULT_WEIGHT_CFG
    energy_floor: int = DEFAULT_ENERGY_FLOOR


# Capture framing

class Capture:
    """Split a window stream among descriptors as the capture unit does."""

    def __init__(self, beats):
        self.beats = [beat_tuple(beat) for beat in beats]
        self.position = 0

    def take(self, descriptor):
        """Return the (offset, samples) list of one well-formed reply, or None when its framing breaks."""
        # Search for pulse 0
        while True:
            if self.position >= len(self.beats):
                raise ValueError(f"window stream ends before pulse 0 of tag {descriptor.tag}")
            header, data = self.beats[self.position]
            self.position += 1
            if header and (data >> 16) & 0xF == 0 and (data >> 20) & 0xF == descriptor.tag:
                break

        # Collect pulses while the framing holds
        pulses = []
        offset = data & 0xFFFF
        for index in range(descriptor.count):
            if index > 0:
                header, data = self.next_beat(descriptor)
                if not header or (data >> 16) & 0xF != index or (data >> 20) & 0xF != descriptor.tag:
                    self.position -= 1
                    return None
                offset = data & 0xFFFF
            samples = []
            for _ in range(SAMPLES_PER_WINDOW // 2):
                header, data = self.next_beat(descriptor)
                if header:
                    self.position -= 1
                    return None
                samples += [data & 0xFFFF, data >> 16]
            pulses.append((offset, samples))
        return pulses

    def next_beat(self, descriptor):
        if self.position >= len(self.beats):
            raise ValueError(f"window stream ends inside the reply of tag {descriptor.tag}")
        beat = self.beats[self.position]
        self.position += 1
        return beat


# Result beats

def result_beats(descriptor, tau=0, amplitude=0, quality=QUALITY_LIMIT, flags=0, malformed=False,
                 saturated=False, no_information=False):
    time = (descriptor.timestamp * 64 + tau) % (1 << TIME_BITS)
    beat0 = time | descriptor.tag << 54 | descriptor.channel << 58
    beat1 = (amplitude | quality << 16 | flags << 32 | descriptor.count << 48 | int(flags != 0) << 53
             | int(malformed) << 54 | int(saturated) << 55 | int(no_information) << 56 | descriptor.tag << 57
             | 1 << 63)
    return beat0, beat1


def pulses_result(descriptor, pulses, template, config):
    """Result beats and fit of one reply from its captured pulses (None for a broken framing)."""
    if descriptor.malformed or pulses is None:
        return result_beats(descriptor, malformed=True), None
    points = []
    fractions = []
    for offset, samples in pulses:
        pulse_points, fraction = interpolate(samples, offset)
        points.append(pulse_points)
        fractions.append(fraction)
    outcome = fit(points, fractions, template, config.weight_cfg, config.energy_floor)
    beats = result_beats(descriptor, outcome.tau, outcome.amplitude, outcome.quality, outcome.flags,
                         saturated=outcome.saturated, no_information=outcome.no_information)
    return beats, outcome


def reply_result(descriptor, window_beats, template, config=None):
    """Return the two 64-bit result beats of one reply.

    descriptor is the 64-bit word, window_beats the reply's beats as (header, data) pairs or 33-bit words."""
    config = config or Config()
    descriptor = Descriptor.from_word(descriptor) if isinstance(descriptor, int) else descriptor
    if descriptor.malformed:
        return result_beats(descriptor, malformed=True)
    pulses = Capture(window_beats).take(descriptor)
    return pulses_result(descriptor, pulses, template, config)[0]


def stream_results(descriptors, window_beats, template, config=None):
    """Return (beats, fit) for every descriptor of a whole stream, in descriptor order."""
    config = config or Config()
    capture = Capture(window_beats)
    results = []
    for descriptor in descriptors:
        descriptor = Descriptor.from_word(descriptor) if isinstance(descriptor, int) else descriptor
        pulses = None if descriptor.malformed else capture.take(descriptor)
        results.append(pulses_result(descriptor, pulses, template, config))
    leftover = len(capture.beats) - capture.position
    return results, leftover


# Signal generator

SAMPLE_RATE_MHZ = 25.0
MODE_S_PREAMBLE_US = (0.0, 1.0, 3.5, 4.5)
MODE_S_PULSE_US = 0.5
MODE_S_DATA_US = 8.0
MODE_AC_PULSE_US = 0.45
MODE_AC_SPACING_US = 1.45
MODE_AC_FRAME_US = 20.3
MODE_AC_SPI_US = 24.65
# Code pulses after F1 at multiples of 1.45 us, where position 7 (X) is never sent
MODE_AC_CODE = ("C1", "A1", "C2", "A2", "C4", "A4", "X", "B1", "D1", "B2", "D2", "B4", "D4")


@dataclass(frozen=True)
class EdgeShape:
    """Leading edge of a pulse after the receiver filter, rising from 0 to 1 around t = 0 (t in samples).

    kind "gaussian" is a step through a Gaussian filter of standard deviation width. Kind "ringing" is a step
    through a linear-phase low-pass filter with cutoff width (cycles a sample), a sinc under a Gaussian window of
    RINGING_WINDOW samples, so that it dips below 0 before the edge and overshoots after it."""
    kind: str = "gaussian"
    width: float = 1.0

    def value(self, t):
        if self.kind == "gaussian":
            return 0.5 * (1.0 + math.erf(t / (self.width * math.sqrt(2.0))))
        return ringing_table(self.width).value(t)

    def slope(self, t):
        if self.kind == "gaussian":
            return math.exp(-0.5 * (t / self.width) ** 2) / (self.width * math.sqrt(2.0 * math.pi))
        return ringing_table(self.width).slope(t)


RINGING_WINDOW = 1.5
RINGING_SPAN = 12.0
RINGING_STEPS = 1024


class RingingEdge:
    """Step response of the windowed-sinc filter, integrated once on a fine grid."""

    def __init__(self, cutoff):
        self.cutoff = cutoff
        count = int(2 * RINGING_SPAN * RINGING_STEPS)
        self.impulse = [self.response(-RINGING_SPAN + index / RINGING_STEPS) for index in range(count + 1)]
        self.step = [0.0]
        for index in range(count):
            self.step.append(self.step[-1] + 0.5 * (self.impulse[index] + self.impulse[index + 1]) / RINGING_STEPS)
        self.scale = self.step[-1]

    def response(self, t):
        x = 2.0 * self.cutoff * t
        sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
        return 2.0 * self.cutoff * sinc * math.exp(-0.5 * (t / RINGING_WINDOW) ** 2)

    def lookup(self, table, t):
        position = (t + RINGING_SPAN) * RINGING_STEPS
        index = int(math.floor(position))
        if index < 0:
            return table[0]
        if index >= len(table) - 1:
            return table[-1]
        part = position - index
        return table[index] + part * (table[index + 1] - table[index])

    def value(self, t):
        return self.lookup(self.step, t) / self.scale

    def slope(self, t):
        return self.lookup(self.impulse, t) / self.scale


RINGING_TABLES = {}


def ringing_table(cutoff):
    if cutoff not in RINGING_TABLES:
        RINGING_TABLES[cutoff] = RingingEdge(cutoff)
    return RINGING_TABLES[cutoff]


GAUSSIAN_EDGE = EdgeShape("gaussian", 1.0)
RINGING_EDGE = EdgeShape("ringing", 0.25)


def leading_edge_template(shape=GAUSSIAN_EDGE, peak=16384):
    """Template words: s at (i - 259)/64 samples from the leading edge, s' in template units per 1/8 sample."""
    words = []
    for position in range(TEMPLATE_WORDS):
        t = (position - TEMPLATE_ORIGIN) / 64
        value = saturate(round(peak * shape.value(t)), -32768, 32767)
        slope = saturate(round(peak * shape.slope(t) / 8), -32768, 32767)
        words.append((value & 0xFFFF) << 16 | (slope & 0xFFFF))
    return words


def mode_s_pulses(bits):
    """Pulses (start, width) in us of a Mode S reply, with adjacent data chips merged."""
    chips = [(start, MODE_S_PULSE_US) for start in MODE_S_PREAMBLE_US]
    for index, bit in enumerate(bits):
        start = MODE_S_DATA_US + index + (0.0 if bit else 0.5)
        last_start, last_width = chips[-1]
        if abs(last_start + last_width - start) < 1e-9:
            chips[-1] = (last_start, last_width + MODE_S_PULSE_US)
        else:
            chips.append((start, MODE_S_PULSE_US))
    return chips


def mode_ac_pulses(code_pulses, spi=False):
    """Pulses (start, width) in us of a Mode A/C reply with the named code pulses."""
    unknown = set(code_pulses) - set(MODE_AC_CODE)
    if unknown:
        raise ValueError(f"unknown code pulses {sorted(unknown)}")
    pulses = [(0.0, MODE_AC_PULSE_US)]
    for slot, name in enumerate(MODE_AC_CODE, start=1):
        if name in code_pulses:
            pulses.append((round(slot * MODE_AC_SPACING_US, 4), MODE_AC_PULSE_US))
    pulses.append((MODE_AC_FRAME_US, MODE_AC_PULSE_US))
    if spi:
        pulses.append((MODE_AC_SPI_US, MODE_AC_PULSE_US))
    return pulses


@dataclass
class Echo:
    ratio: float
    delay: float
    phase: float = 0.0


@dataclass
class Reply:
    descriptor: Descriptor
    beats: list
    delay: float
    amplitude: float
    offsets: list
    kind: str = ""


def gauss(rng):
    """Standard normal value from rng.random() alone, so that a seed gives the same stream on every version."""
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    return radius * math.cos(2.0 * math.pi * rng.random())


def synthesize_reply(rng, pulses_us, count, amplitude, delay, noise=0.0, echoes=None, timestamp=0, tag=0,
                     channel=0, lead=8.0, shape=GAUSSIAN_EDGE, sample_rate=SAMPLE_RATE_MHZ, reserved=0,
                     header_reserved=0, kind="", video=False):
    """Sample a reply and cut the windows of its first count pulses.

    pulses_us are the reply's pulses as (start, width) in us, lead the first edge after the timestamp in samples,
    delay the true delay in 1/64 sample, amplitude the pulse height in sample units, noise the standard deviation
    of each of the I and Q noise terms, echoes a map from pulse index to Echo. With video set, the samples are the
    real envelope plus noise, limited at 0, as from a video filter after the detector, rather than the magnitude."""
    echoes = echoes or {}
    offsets = [round(64 * (lead + start * sample_rate)) for start, _ in pulses_us]
    if not 1 <= count <= min(MAX_PULSES, len(offsets)) or offsets[count - 1] > 0xFFFF:
        raise ValueError(f"{count} pulses of this reply do not fit a descriptor and 16-bit offsets")
    edges = [(offset + delay) / 64 for offset in offsets]
    widths = [width * sample_rate for _, width in pulses_us]

    # Form the complex envelope
    def envelope(t):
        in_phase = 0.0
        quadrature = 0.0
        for index, (edge, width) in enumerate(zip(edges, widths)):
            direct = shape.value(t - edge) - shape.value(t - edge - width)
            in_phase += amplitude * direct
            echo = echoes.get(index)
            if echo:
                late = t - edge - echo.delay
                reflected = shape.value(late) - shape.value(late - width)
                in_phase += amplitude * echo.ratio * reflected * math.cos(echo.phase)
                quadrature += amplitude * echo.ratio * reflected * math.sin(echo.phase)
        return in_phase, quadrature

    # Sample the windows with noise
    beats = []
    for index in range(count):
        first = offsets[index] // 64 - 7
        samples = []
        for n in range(SAMPLES_PER_WINDOW):
            in_phase, quadrature = envelope(first + n)
            if noise:
                in_phase += noise * gauss(rng)
            if noise and not video:
                quadrature += noise * gauss(rng)
            magnitude = max(0.0, in_phase) if video else math.hypot(in_phase, quadrature)
            samples.append(saturate(int(magnitude + 0.5), 0, 0xFFFF))
        beats.append(header_beat(offsets[index], index, tag, header_reserved))
        beats += sample_beats(samples)
    descriptor = Descriptor(timestamp=timestamp, count=count, tag=tag, channel=channel, reserved=reserved)
    return Reply(descriptor=descriptor, beats=beats, delay=delay, amplitude=amplitude, offsets=offsets[:count],
                 kind=kind)
