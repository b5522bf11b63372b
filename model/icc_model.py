from fractions import Fraction

BINARY16_MAX = 0x7bff
CODE16_MAX = 65535
CODE12_MAX = 4095

FP32_MIN_NORMAL = Fraction(1, 2**126)
FP32_MAX = Fraction(2**24 - 1) * 2**104

# ring commands
CMD_WRITE = 0x01
CMD_READ = 0x02
CMD_COMMIT = 0x03
CMD_CANCEL = 0x04
CMD_FETCH = 0x05
CMD_CLEAR = 0x06

HOP_SPENT = 254
HOP_BROADCAST = 255

# register map
ADDR_STATUS = 0x0000
ADDR_BLANK_CLOCKS = 0x0001
ADDR_GAIN = 0x0010
ADDR_MATRIX = 0x0020
ADDR_GRADE_SLOPE = 0x0030
ADDR_GRADE_OFFSET = 0x0034
ADDR_GRADE_SATURATION = 0x0038
ADDR_HUE = 0x0040
ADDR_TABLE = 0x1000

TABLE_LINEARIZE = 0
TABLE_LOG = 1
TABLE_REENCODE = 2
TABLE_COUNT = 9
TABLE_ENTRIES = 256

STAGE_NAMES = ("linearize", "log encode", "re-encode")
COMPONENT_NAMES = ("R", "G", "B")

LATENCY_CLOCKS = 46
SWAP_CLOCKS = 41


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rne(a, k):
    q = a >> k
    r = a - (q << k)
    half = 1 << (k - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


# rounding of exact values

def round_half_even(value):
    n = value.numerator // value.denominator
    remainder = value - n
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and n & 1):
        n += 1
    return n


def floor_log2(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    return exponent


def round_significand(magnitude, fraction_bits, min_exponent):
    exponent = max(floor_log2(magnitude), min_exponent)
    n = round_half_even(magnitude / Fraction(2) ** (exponent - fraction_bits))
    if n == 2 << fraction_bits:
        n >>= 1
        exponent += 1
    return n, exponent


def f16_value(bits):
    exponent = (bits >> 10) & 0x1f
    fraction = bits & 0x3ff

    # an all-ones exponent is read as the largest finite value, never as an infinity or NaN
    if exponent == 31:
        exponent = 30
        fraction = 0x3ff

    if exponent == 0:
        magnitude = Fraction(fraction, 2**24)
    else:
        magnitude = (1024 + fraction) * Fraction(2) ** (exponent - 25)
    return -magnitude if bits & 0x8000 else magnitude


# rounding to binary16 as in "Low-precision conversions in C", 15.7, except that
# a result beyond 65504 saturates instead of becoming an infinity.
def round16(value):
    value = Fraction(value)
    if value == 0:
        return 0

    n, exponent = round_significand(abs(value), 10, -14)
    if n == 0:
        return 0

    sign = 0x8000 if value < 0 else 0
    if exponent > 15:
        return sign | BINARY16_MAX
    if n < 1024:
        return sign | n
    return sign | (exponent + 15) << 10 | (n - 1024)


def fp32_round(value):
    value = Fraction(value)
    if value == 0:
        return Fraction(0)

    n, exponent = round_significand(abs(value), 23, -126)
    if exponent > 127:
        return FP32_MAX if value > 0 else -FP32_MAX

    magnitude = n * Fraction(2) ** (exponent - 23)
    return magnitude if value > 0 else -magnitude


def fp32_sum(a, b):
    exact = a + b
    assert exact == 0 or FP32_MIN_NORMAL <= abs(exact) < 2**127, exact
    return fp32_round(exact)


# pixel units

def linearize(code, word):
    base = f16_value(word & 0xffff)
    slope = f16_value(word >> 16)
    weight = code & 0xf
    return round16(base + slope * weight / 16)


def gain(x, g):
    return round16(f16_value(x) * f16_value(g))


def matrix(xs, m):
    result = []
    for row in m:
        p0 = f16_value(row[0]) * f16_value(xs[0])
        p1 = f16_value(row[1]) * f16_value(xs[1])
        p2 = f16_value(row[2]) * f16_value(xs[2])
        s1 = fp32_sum(p0, p1)
        s = fp32_sum(s1, p2)
        result.append(round16(s))
    return result


def log_encode(x, word):
    base = word & 0xffff
    slope = signed(word >> 16, 16)
    weight = x & 0xff
    return clamp(base + rne(slope * weight, 8), 0, CODE16_MAX)


def grade(v, slope, offset, saturation):
    u = []
    for c in range(3):
        scaled = rne(v[c] * slope[c], 10) + 16 * signed(offset[c], 12)
        u.append(clamp(scaled, 0, CODE16_MAX))

    luma = rne(1076 * u[0] + 2777 * u[1] + 243 * u[2], 12)

    w = []
    for c in range(3):
        w.append(clamp(luma + rne(saturation * (u[c] - luma), 10), 0, CODE16_MAX))
    return w


def hue(r, g, b):
    if r >= g >= b:
        sector, high, mid, low = 0, r, g, b
    elif g > r >= b:
        sector, high, mid, low = 1, g, r, b
    elif g >= b > r:
        sector, high, mid, low = 2, g, b, r
    elif b > g > r:
        sector, high, mid, low = 3, b, g, r
    elif b > r >= g:
        sector, high, mid, low = 4, b, r, g
    else:
        sector, high, mid, low = 5, r, b, g

    if high == low:
        return None

    q = min(255, 256 * (mid - low) // (high - low))
    if sector % 2:
        return 256 * (sector + 1) - 1 - q
    return 256 * sector + q


def hue_key(h, center, width, softness):
    if h is None:
        return 0

    d0 = abs(h - center)
    distance = min(d0, abs(1536 - d0))
    if distance >= width:
        return 0
    return 255 - min(255, (distance * softness) >> 2)


def qualify(w, vectors):
    h = hue(w[0], w[1], w[2])

    acc = [0, 0, 0]
    for center, width, softness, offsets in vectors:
        key = hue_key(h, center, width, softness)
        for c in range(3):
            acc[c] += key * offsets[c]

    return [clamp(w[c] + rne(acc[c], 2), 0, CODE16_MAX) for c in range(3)]


def reencode(code, word):
    base = word & 0xffff
    slope = signed(word >> 16, 16)
    weight = code & 0xff
    return clamp(rne(256 * base + slope * weight, 12), 0, CODE12_MAX)


# ring frames

def frame(hop, command, address, data):
    return [
        hop & 0xff,
        command & 0xff,
        (address >> 8) & 0xff,
        address & 0xff,
        (data >> 24) & 0xff,
        (data >> 16) & 0xff,
        (data >> 8) & 0xff,
        data & 0xff,
    ]


# register map and pixel pipeline

class TableEntryMissing(LookupError):

    def __init__(self, table, entry):
        stage = STAGE_NAMES[table // 3]
        component = COMPONENT_NAMES[table % 3]
        super().__init__(f"TABLE[{table}][{entry}] ({stage} {component}, address "
                         f"0x{ADDR_TABLE + TABLE_ENTRIES * table + entry:04x}) was never written")
        self.table = table
        self.entry = entry


def coefficient_registers(hue_vectors):
    registers = {}

    for c in range(3):
        registers[ADDR_GAIN + c] = (16, 0x3c00)

    for r in range(3):
        for k in range(3):
            registers[ADDR_MATRIX + 3 * r + k] = (16, 0x3c00 if r == k else 0)

    for c in range(3):
        registers[ADDR_GRADE_SLOPE + c] = (12, 0x400)
        registers[ADDR_GRADE_OFFSET + c] = (12, 0)
    registers[ADDR_GRADE_SATURATION] = (12, 0x400)

    for i in range(hue_vectors):
        registers[ADDR_HUE + 4 * i] = (11, 0)
        registers[ADDR_HUE + 4 * i + 1] = (8, 0)
        registers[ADDR_HUE + 4 * i + 2] = (8, 0)
        registers[ADDR_HUE + 4 * i + 3] = (24, 0)

    return registers


class IccModel:

    frame = staticmethod(frame)

    def __init__(self, hue_vectors=6):
        self.hue_vectors = hue_vectors
        self.registers = coefficient_registers(hue_vectors)
        self.tables = [[None] * TABLE_ENTRIES for _ in range(TABLE_COUNT)]
        self.reset()

    def reset(self):
        self.shadow = {address: value for address, (width, value) in self.registers.items()}
        self.active = dict(self.shadow)
        self.blank_clocks = 0xffff
        self.armed = False
        self.pending = False

        # blanking of each table stage as the testbench sees it, shown in STATUS only
        self.blanking = [False, False, False]

    # configuration requests

    def write(self, address, data):
        address &= 0xffff
        data &= 0xffffffff

        if address == ADDR_BLANK_CLOCKS:
            self.blank_clocks = data & 0xffff
            return "OK"

        if ADDR_TABLE <= address < ADDR_TABLE + TABLE_COUNT * TABLE_ENTRIES:
            table, entry = divmod(address - ADDR_TABLE, TABLE_ENTRIES)
            self.tables[table][entry] = data
            return "OK"

        # icc_config refuses the whole shadow range while pending, before any unit decodes it
        if self.pending and address != ADDR_STATUS and address < ADDR_TABLE:
            return "PENDING"

        if address in self.registers:
            width = self.registers[address][0]
            self.shadow[address] = data & ((1 << width) - 1)
            return "OK"

        return "ADDRESS"

    def read(self, address):
        address &= 0xffff

        if address == ADDR_STATUS:
            return "OK", self.status()

        if address == ADDR_BLANK_CLOCKS:
            return "OK", self.blank_clocks

        # a table entry that was never written reads as None, since the SRAM holds no defined value
        if ADDR_TABLE <= address < ADDR_TABLE + TABLE_COUNT * TABLE_ENTRIES:
            table, entry = divmod(address - ADDR_TABLE, TABLE_ENTRIES)
            return "OK", self.tables[table][entry]

        if address in self.registers:
            return "OK", self.shadow[address]

        return "ADDRESS", 0

    def status(self):
        value = int(self.pending)
        for stage in range(3):
            value |= int(self.blanking[stage]) << (stage + 1)
        return value

    def commit(self):
        if not self.pending:
            self.armed = True
            self.pending = True
        return "OK"

    def cancel(self):
        if self.armed:
            self.armed = False
            self.pending = False
            return "OK"
        if self.pending:
            return "PENDING"
        return "OK"

    def start_of_frame(self):
        if not self.armed:
            return False
        self.active = dict(self.shadow)
        self.armed = False
        return True

    def swap_done(self):
        if not self.armed:
            self.pending = False

    # pixels

    def pixel(self, data):
        return self.process(data, set())

    def tables_used(self, data):
        # stop at the first stage with an unwritten entry, because the later reads depend on its value.
        # a generator loads what is returned and asks again until the pixel runs through.
        reads = set()
        try:
            self.process(data, reads)
        except TableEntryMissing:
            pass
        return reads

    def table_words(self, stage, entries, reads):
        words = []
        for c in range(3):
            reads.add((3 * stage + c, entries[c]))
            words.append(self.tables[3 * stage + c][entries[c]])
        for c in range(3):
            if words[c] is None:
                raise TableEntryMissing(3 * stage + c, entries[c])
        return words

    def hue_vector_set(self):
        vectors = []
        for i in range(self.hue_vectors):
            base = ADDR_HUE + 4 * i
            offset = self.active[base + 3]
            offsets = (signed(offset, 8), signed(offset >> 8, 8), signed(offset >> 16, 8))
            vectors.append((self.active[base], self.active[base + 1], self.active[base + 2], offsets))
        return vectors

    def process(self, data, reads):
        active = self.active
        codes = [(data >> (12 * c)) & 0xfff for c in range(3)]

        words = self.table_words(TABLE_LINEARIZE, [code >> 4 for code in codes], reads)
        linear = [linearize(codes[c], words[c]) for c in range(3)]

        gained = [gain(linear[c], active[ADDR_GAIN + c]) for c in range(3)]

        coefficients = [[active[ADDR_MATRIX + 3 * r + k] for k in range(3)] for r in range(3)]
        mixed = matrix(gained, coefficients)

        words = self.table_words(TABLE_LOG, [x >> 8 for x in mixed], reads)
        logs = [log_encode(mixed[c], words[c]) for c in range(3)]

        slopes = [active[ADDR_GRADE_SLOPE + c] for c in range(3)]
        offsets = [active[ADDR_GRADE_OFFSET + c] for c in range(3)]
        graded = grade(logs, slopes, offsets, active[ADDR_GRADE_SATURATION])

        qualified = qualify(graded, self.hue_vector_set())

        words = self.table_words(TABLE_REENCODE, [code >> 8 for code in qualified], reads)
        result = 0
        for c in range(3):
            result |= reencode(qualified[c], words[c]) << (12 * c)
        return result
