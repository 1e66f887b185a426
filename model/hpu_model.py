from dataclasses import dataclass

BINS = 1024
BIN_BEATS = 256
HISTOGRAM_BEATS = 1 + BIN_BEATS
MAX_ECHOES = 4
DEFAULT_TAPS = 8
DEFAULT_NODE_ID = 0x11
DEFAULT_GAIN = 0x10
DEFAULT_OFFSET = 0

REG_ID = 0x00
REG_GAIN = 0x01
REG_OFFSET = 0x02
REG_TEMPLATE_DATA = (0x04, 0x05, 0x06, 0x07)
REG_TEMPLATE_WRITE = 0x08
REG_STATUS = 0x09
REG_FRAMING_ERRORS = 0x0A

STATUS_DONE = 0
STATUS_RETRY = 1
STATUS_NO_REGISTER = 2


def coefficient_width(taps=DEFAULT_TAPS):
    return min(16, 128 // taps)


def filter_width(taps=DEFAULT_TAPS):
    return 16 + coefficient_width(taps) + (taps - 1).bit_length()


def filter_centre(taps=DEFAULT_TAPS):
    return (taps - 1) // 2


def id_register(taps=DEFAULT_TAPS, node_id=DEFAULT_NODE_ID):
    return (0x48 << 24) | (taps << 16) | (node_id << 8) | 0x01


# templates

def unpack_template(bits, taps=DEFAULT_TAPS):
    width = coefficient_width(taps)
    mask = (1 << width) - 1
    return [(bits >> (width * k)) & mask for k in range(taps)]


def pack_template(coefficients, taps=DEFAULT_TAPS):
    width = coefficient_width(taps)
    assert len(coefficients) == taps
    bits = 0
    for k, h in enumerate(coefficients):
        assert 0 <= h < (1 << width), "coefficient out of range"
        bits |= h << (width * k)
    return bits


def template_words(bits):
    """Template memory words at addresses 2t and 2t+1."""
    return bits & (1 << 64) - 1, bits >> 64


def template_registers(bits):
    """TEMPLATE_DATA0 to TEMPLATE_DATA3."""
    return [(bits >> (32 * i)) & 0xFFFFFFFF for i in range(4)]


# processing

def corrected(counts, shots):
    assert len(counts) == BINS
    assert 0 <= shots <= 0xFFFF
    x = []
    earlier = 0
    for c in counts:
        assert 0 <= c <= 0xFFFF
        live = shots - earlier
        if live <= 0:
            x.append(0)
        elif c >= live:
            x.append(0xFFFF)
        else:
            x.append((c << 16) // live)
        earlier += c
    assert earlier < 1 << 26
    return x


def filter_output(x, coefficients):
    taps = len(coefficients)
    centre = filter_centre(taps)
    limit = 1 << filter_width(taps)
    y = []
    for n in range(BINS):
        total = 0
        for k, h in enumerate(coefficients):
            i = n + k - centre
            if 0 <= i < BINS:
                total += h * x[i]
        assert total < limit
        y.append(total)
    return y


def background(y):
    return sum(y)


def threshold(background_sum, gain, offset):
    assert 0 <= gain <= 0xFF and 0 <= offset <= 0xFFFFFFFF
    return (background_sum * gain >> 14) + offset


def peaks(y):
    """The four strongest local maxima as (bin, value), strongest first."""
    found = [n for n in range(1, BINS - 1) if y[n] > y[n - 1] and y[n] >= y[n + 1]]
    found.sort(key=lambda n: (-y[n], n))
    return found[:MAX_ECHOES]


def sub_bin_offset(left, centre, right):
    numerator = 32 * (right - left)
    denominator = 2 * centre - left - right
    assert denominator > 0
    quotient = abs(numerator) // denominator
    offset = quotient if numerator >= 0 else -quotient
    return max(-32, min(32, offset))


@dataclass(frozen=True)
class Echo:
    amplitude: int
    bin: int
    offset: int


@dataclass
class Result:
    x: list
    y: list
    background: int
    threshold: int
    peaks: list
    echoes: list


def process(counts, shots, coefficients, gain=DEFAULT_GAIN, offset=DEFAULT_OFFSET):
    x = corrected(counts, shots)
    y = filter_output(x, coefficients)
    total = background(y)
    level = threshold(total, gain, offset)
    strongest = peaks(y)
    echoes = [Echo(y[n], n, sub_bin_offset(y[n - 1], y[n], y[n + 1]))
              for n in strongest if y[n] > level]
    return Result(x, y, total, level, strongest, echoes)


# port formats

def header_word(zone, shots, template):
    assert 0 <= zone <= 0xFFFF and 0 <= shots <= 0xFFFF and 0 <= template < 64
    return zone | (shots << 16) | (template << 32)


def parse_header(word):
    return word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0x3F


def bin_beats(counts):
    beats = []
    for k in range(BIN_BEATS):
        word = 0
        for i in range(4):
            word |= counts[4 * k + i] << (16 * i)
        beats.append(word)
    return beats


def parse_bins(beats):
    return [(beats[i // 4] >> (16 * (i % 4))) & 0xFFFF for i in range(BINS)]


@dataclass(frozen=True)
class EchoBeat:
    data: int
    user: int
    last: int

    def word(self):
        """{tlast, tuser, tdata} as the testbench reads it."""
        return (self.last << 80) | (self.user << 64) | self.data


def echo_data(echo):
    assert echo.amplitude < 1 << 40 and 0 <= echo.bin < BINS
    assert -32 <= echo.offset <= 32
    return echo.amplitude | (echo.bin << 40) | ((echo.offset & 0x7F) << 50)


def echo_beats(echoes, zone):
    return [EchoBeat(echo_data(e), zone, int(i == len(echoes) - 1))
            for i, e in enumerate(echoes)]


def histogram_beats(zone, shots, template, counts):
    """The 257 beats of a well-framed histogram as (data, last)."""
    words = [header_word(zone, shots, template)] + bin_beats(counts)
    return [(w, int(i == HISTOGRAM_BEATS - 1)) for i, w in enumerate(words)]


# framing

@dataclass
class Histogram:
    zone: int
    shots: int
    template: int
    counts: list
    first_beat: int


class FramingParser:
    """Splits the input beat stream into histograms and counts framing errors."""

    def __init__(self):
        self.reset()
        self.errors = 0

    def reset(self):
        self.beats = []
        self.start = 0
        self.discarding = False

    def feed(self, index, data, last):
        """Takes one beat; returns a Histogram when one completes well framed."""
        if self.discarding:
            if last:
                self.discarding = False
            return None
        if not self.beats:
            self.start = index
        self.beats.append(data)
        count = len(self.beats)
        if count < HISTOGRAM_BEATS:
            if last:
                self._drop()
            return None
        words = self.beats
        self.beats = []
        if not last:
            self._drop()
            self.discarding = True
            return None
        zone, shots, template = parse_header(words[0])
        return Histogram(zone, shots, template, parse_bins(words[1:]), self.start)

    def _drop(self):
        self.beats = []
        self.errors = min(self.errors + 1, 0xFFFF)
