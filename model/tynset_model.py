from fractions import Fraction

from tables import LOG2E, exp2_table, recip_table, rsqrt_table

SOFTMAX = 0
LAYERNORM = 1
GAMMA = 2
BETA = 3

MAX_LENGTH = 2048
TMAX = (1 << 23) - 1
SUM_GUARD = 8
TAP_MAX = (1 << 23) - 1
BF16_NAN = 0x7FC0

ADDR_ID = 0x00
ADDR_MODE = 0x01
ADDR_EPSILON = 0x02
ADDR_SOFTMAX_TOL = 0x03
ADDR_LAYERNORM_TOL = 0x04
ADDR_STATUS = 0x08
ADDR_ROW_COUNT = 0x09
ADDR_FAULT_COUNT = 0x0A
ADDR_ILLEGAL_COUNT = 0x0B

REGISTER_RESET = {
    ADDR_MODE: 0x7,
    ADDR_EPSILON: 0x3728,
    ADDR_SOFTMAX_TOL: 0x040000,
    ADDR_LAYERNORM_TOL: 0x000100,
}
REGISTER_MASK = {
    ADDR_MODE: 0x7,
    ADDR_EPSILON: 0xFFFF,
    ADDR_SOFTMAX_TOL: 0xFFFFFF,
    ADDR_LAYERNORM_TOL: 0xFFFFFF,
}

EXP2 = exp2_table()
RECIP_BASE, RECIP_SLOPE = recip_table()
RSQRT_BASE, RSQRT_SLOPE = rsqrt_table()


def check_width(value, bits, signed=False):
    if signed:
        assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    else:
        assert 0 <= value < (1 << bits), (value, bits)


# bf16 formats

def decode(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0:
        kind = "zero"
    elif exponent == 255:
        kind = "inf" if fraction == 0 else "nan"
    else:
        kind = "normal"
    return kind, sign, exponent, 128 + fraction


def value_of(bits):
    kind, sign, exponent, significand = decode(bits)
    if kind == "zero":
        return Fraction(0)
    assert kind == "normal", hex(bits)
    magnitude = Fraction(significand) * Fraction(2) ** (exponent - 134)
    return -magnitude if sign else magnitude


def bf16(value):
    value = Fraction(value)
    if value == 0:
        return 0x0000
    sign = 0x8000 if value < 0 else 0
    numerator = abs(value.numerator)
    denominator = value.denominator

    # exponent is floor(log2 |value|)
    exponent = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -exponent)) < (denominator << max(0, exponent)):
        exponent -= 1

    shift = 7 - exponent
    if shift >= 0:
        numerator <<= shift
    else:
        denominator <<= -shift
    significand, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and significand & 1):
        significand += 1
    if significand == 256:
        significand = 128
        exponent += 1

    if exponent < -126:
        return 0x0000
    if exponent > 127:
        return sign | 0x7F80
    return sign | ((exponent + 127) << 7) | (significand - 128)


def is_special(bits):
    return decode(bits)[0] in ("inf", "nan")


# balanced join over the lane index

def reduce_lanes(stats, join):
    assert len(stats) & (len(stats) - 1) == 0
    while len(stats) > 1:
        stats = [join(stats[index], stats[index + 1]) for index in range(0, len(stats), 2)]
    return stats[0]


# softmax

def softmax_fixed(bits):
    kind, sign, exponent, significand = decode(bits)
    if kind in ("zero", "nan"):
        return 0
    if kind == "inf":
        t = TMAX
    elif exponent >= 141:
        t = min((significand * LOG2E) << (exponent - 141), TMAX)
    else:
        t = (significand * LOG2E) >> (141 - exponent)
    return -t if sign else t


def softmax_term(bits):
    t = softmax_fixed(bits)
    c = (t + 255) >> 8
    fraction = 256 * c - t
    assert 0 <= fraction <= 255
    return c, EXP2[fraction]


def softmax_guarded(p):
    return p << SUM_GUARD


def softmax_join(left, right):
    if left is None:
        return right
    if right is None:
        return left
    left_max, left_sum = left
    right_max, right_sum = right
    joined_max = max(left_max, right_max)
    joined_sum = (left_sum >> (joined_max - left_max)) + (right_sum >> (joined_max - right_max))
    check_width(joined_sum, 35)
    return joined_max, joined_sum


def reciprocal(exp_sum):
    k = exp_sum.bit_length() - 1
    assert 22 <= k <= 34, exp_sum
    a = exp_sum >> (k - 15)
    assert (1 << 15) <= a < (1 << 16)
    index = (a >> 11) & 15
    remainder = a & 2047
    y0 = RECIP_BASE[index] - ((RECIP_SLOPE[index] * remainder) >> 11)
    tm = ((1 << 32) - a * y0) >> 15
    assert tm >= 0
    y1 = (y0 * tm) >> 16
    check_width(y1, 17)
    return k, y1


def softmax_tap(bits):
    kind, sign, exponent, significand = decode(bits)
    if kind != "normal":
        return 0
    assert not sign
    shift = exponent - 110
    return significand << shift if shift >= 0 else significand >> -shift


def softmax_row(elements, lanes=4):
    length = len(elements)
    assert 1 <= length <= MAX_LENGTH
    nan = any(decode(bits)[0] == "nan" for bits in elements)
    terms = [softmax_term(bits) for bits in elements]

    # pass one
    lane_stats = [None] * lanes
    for index, (c, p) in enumerate(terms):
        lane = index % lanes
        term = softmax_guarded(p)
        if lane_stats[lane] is None:
            lane_stats[lane] = (c, term)
            continue
        running_max, running_sum = lane_stats[lane]
        if c > running_max:
            running_sum = (running_sum >> (c - running_max)) + term
            running_max = c
        else:
            running_sum = running_sum + (term >> (running_max - c))
        check_width(running_max, 17, signed=True)
        check_width(running_sum, 35)
        lane_stats[lane] = (running_max, running_sum)
    row_max, row_sum = reduce_lanes(lane_stats, softmax_join)

    # scalar
    k, recip = reciprocal(row_sum)

    # pass two
    outputs = []
    for c, p in terms:
        shift = c - row_max - 8 - k
        if nan:
            outputs.append(BF16_NAN)
        elif shift < -200:
            # far below the smallest normal, so skip the huge exact value
            outputs.append(0x0000)
        else:
            outputs.append(bf16(Fraction(p * recip) * Fraction(2) ** shift))

    lane_taps = [0] * lanes
    for index, bits in enumerate(outputs):
        if not nan:
            lane_taps[index % lanes] += softmax_tap(bits)
    return {
        "outputs": outputs,
        "nan": nan,
        "lanes": lane_stats,
        "max": row_max,
        "sum": row_sum,
        "k": k,
        "recip": recip,
        "lane_taps": lane_taps,
        "check_sum": sum(lane_taps),
    }


# layer normalization

def layernorm_join(left, right):
    left_exponent, left_sum, left_squares = left
    right_exponent, right_sum, right_squares = right
    exponent = max(left_exponent, right_exponent)
    joined_sum = (left_sum >> (exponent - left_exponent)) + (right_sum >> (exponent - right_exponent))
    joined_squares = (left_squares >> 2 * (exponent - left_exponent)) + (
        right_squares >> 2 * (exponent - right_exponent)
    )
    check_width(joined_sum, 29, signed=True)
    check_width(joined_squares, 44)
    return exponent, joined_sum, joined_squares


def normalize(value):
    position = value.bit_length() - 1
    significand = value >> (position - 31) if position >= 31 else value << (31 - position)
    return significand, position


def variance_term(row_sum, row_squares, row_exponent, length, epsilon_bits):
    epsilon_exponent = (epsilon_bits >> 7) & 0xFF
    epsilon_significand = 128 + (epsilon_bits & 0x7F)
    difference = max(length * row_squares - row_sum * row_sum, 0)
    epsilon_term = length * length * epsilon_significand if epsilon_exponent else 0
    scale = epsilon_exponent + 150 - 2 * row_exponent

    terms = []
    if difference:
        terms.append(normalize(difference))
    if epsilon_term:
        significand, position = normalize(epsilon_term)
        terms.append((significand, position + scale))
    if not terms:
        return None
    if len(terms) == 1:
        return terms[0]

    # truncating floating-point add
    terms.sort(key=lambda term: term[1], reverse=True)
    (large, large_position), (small, small_position) = terms
    total = large + (small >> (large_position - small_position))
    if total >= 1 << 32:
        return total >> 1, large_position + 1
    return total, large_position


def reciprocal_sqrt(variance):
    significand, position = variance
    parity = position % 2
    scale = position - parity
    a = significand >> 16
    assert (1 << 15) <= a < (1 << 16)
    index = (a >> 11) & 15
    remainder = a & 2047
    y0 = RSQRT_BASE[parity][index] - ((RSQRT_SLOPE[parity][index] * remainder) >> 11)
    square = (y0 * y0) >> 16
    tm = ((3 << 31) - (a << parity) * square) >> 16
    assert tm >= 0
    y1 = (y0 * tm) >> 16
    check_width(y1, 17)
    check_width(scale // 2, 11, signed=True)
    return scale, y1


def layernorm_row(elements, gamma, beta, epsilon_bits, lanes=4):
    length = len(elements)
    assert 1 <= length <= MAX_LENGTH
    assert len(gamma) >= length and len(beta) >= length
    epsilon_exponent = (epsilon_bits >> 7) & 0xFF
    nan = epsilon_exponent == 255 or any(is_special(bits) for bits in elements)

    # pass one
    lane_stats = [(0, 0, 0)] * lanes
    for index, bits in enumerate(elements):
        kind, sign, exponent, significand = decode(bits)
        if kind != "normal":
            continue
        lane = index % lanes
        running_exponent, running_sum, running_squares = lane_stats[lane]
        aligned = significand << 8
        square = (significand * significand) << 16
        if exponent > running_exponent:
            running_sum = running_sum >> (exponent - running_exponent)
            running_squares = running_squares >> 2 * (exponent - running_exponent)
            running_exponent = exponent
        else:
            aligned >>= running_exponent - exponent
            square >>= 2 * (running_exponent - exponent)
        running_sum = running_sum - aligned if sign else running_sum + aligned
        running_squares += square
        check_width(running_sum, 29, signed=True)
        check_width(running_squares, 44)
        lane_stats[lane] = (running_exponent, running_sum, running_squares)
    row_exponent, row_sum, row_squares = reduce_lanes(lane_stats, layernorm_join)

    # scalar
    variance = variance_term(row_sum, row_squares, row_exponent, length, epsilon_bits)
    scale, recip = reciprocal_sqrt(variance) if variance else (0, 0)
    half_scale = scale // 2

    # pass two
    outputs = []
    products = []
    lane_taps = [0] * lanes
    for index, bits in enumerate(elements):
        kind, sign, exponent, significand = decode(bits)
        aligned = (significand << 8) >> (row_exponent - exponent) if kind == "normal" else 0
        centred = length * (-aligned if sign else aligned) - row_sum
        check_width(centred, 30, signed=True)
        product = centred * recip if variance else 0
        products.append(product)

        magnitude = abs(product)
        tap = magnitude >> half_scale if half_scale >= 0 else magnitude << -half_scale
        tap = min(tap, TAP_MAX)
        if not nan:
            lane_taps[index % lanes] += -tap if product < 0 else tap

        if nan or is_special(gamma[index]) or is_special(beta[index]):
            outputs.append(BF16_NAN)
            continue
        z = Fraction(product) * Fraction(2) ** (-16 - half_scale)
        outputs.append(bf16(z * value_of(gamma[index]) + value_of(beta[index])))

    return {
        "outputs": outputs,
        "nan": nan,
        "lanes": lane_stats,
        "exponent": row_exponent,
        "sum": row_sum,
        "squares": row_squares,
        "variance": variance,
        "scale": half_scale,
        "recip": recip,
        "products": products,
        "lane_taps": lane_taps,
        "check_sum": sum(lane_taps),
    }


# shadow checker

def checker_fault(operation, check_sum, nan, length, tolerance):
    if nan:
        return False
    if operation == SOFTMAX:
        return abs(check_sum - (1 << 24)) > tolerance
    return abs(check_sum) > tolerance * length


# stream level

def beat_elements(word):
    return [(word >> (16 * index)) & 0xFFFF for index in range(8)]


def pack_elements(elements):
    word = 0
    for index, bits in enumerate(elements):
        word |= bits << (16 * index)
    return word


class Tynset:
    def __init__(self, lanes=4):
        assert lanes in (2, 4, 8)
        self.lanes = lanes
        self.registers = dict(REGISTER_RESET)
        self.gamma = [None] * MAX_LENGTH
        self.beta = [None] * MAX_LENGTH
        self.output_beats = []
        self.verdicts = []
        self.rows = []
        self.row_count = 0
        self.fault_count = 0
        self.illegal_count = 0
        self.current = None
        self.discard_beats = 0

    def mode(self):
        value = self.registers[ADDR_MODE]
        return {"enable": value & 1, "check_enable": (value >> 1) & 1, "fault_report": (value >> 2) & 1}

    def write(self, address, data):
        if address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]

    def read(self, address):
        if address == ADDR_ID:
            return 0x544E0100 | self.lanes
        if address in self.registers:
            return self.registers[address]
        if address in (ADDR_STATUS, ADDR_ROW_COUNT, ADDR_FAULT_COUNT, ADDR_ILLEGAL_COUNT):
            raise ValueError("status and counter reads depend on timing")
        return 0

    def counters(self):
        return self.row_count, self.fault_count, self.illegal_count

    def beat(self, word):
        if self.discard_beats:
            self.discard_beats -= 1
        elif self.current is None:
            self.header(word)
        else:
            row = self.current
            row["elements"] += beat_elements(word)
            if len(row["elements"]) >= row["length"]:
                del row["elements"][row["length"]:]
                self.current = None
                self.finish(row)

    def header(self, word):
        if not self.mode()["enable"]:
            raise ValueError("header sent while MODE.enable is 0")
        operation = word & 0xF
        length = (word >> 16) & 0xFFFF
        if operation > BETA or length == 0 or length > MAX_LENGTH:
            self.illegal_count = (self.illegal_count + 1) & 0xFFFFFFFF
            self.discard_beats = (length + 7) // 8
            self.rows.append({"operation": operation, "length": length, "illegal": True})
            return
        self.current = {
            "operation": operation,
            "length": length,
            "illegal": False,
            "elements": [],
            "mode": self.mode(),
            "epsilon": self.registers[ADDR_EPSILON],
            "tolerance": self.registers[ADDR_SOFTMAX_TOL if operation == SOFTMAX else ADDR_LAYERNORM_TOL],
        }

    def finish(self, row):
        operation = row["operation"]
        elements = row["elements"]
        length = row["length"]
        self.rows.append(row)

        # parameter rows fill the rest of the last word with zero
        if operation in (GAMMA, BETA):
            table = self.gamma if operation == GAMMA else self.beta
            padded = elements + [0] * (-length % 8)
            table[: len(padded)] = padded
            return

        if operation == SOFTMAX:
            result = softmax_row(elements, self.lanes)
        else:
            gamma = self.gamma[:length]
            beta = self.beta[:length]
            if None in gamma or None in beta:
                raise ValueError("layer-normalization row uses gamma or beta never loaded")
            result = layernorm_row(elements, gamma, beta, row["epsilon"], self.lanes)
        row["result"] = result

        outputs = result["outputs"]
        beats = (length + 7) // 8
        for index in range(beats):
            group = outputs[8 * index : 8 * index + 8]
            group += [0] * (8 - len(group))
            self.output_beats.append((int(index == beats - 1), pack_elements(group)))
        self.row_count = (self.row_count + 1) & 0xFFFFFFFF

        row["checked"] = bool(row["mode"]["check_enable"])
        row["reported"] = row["checked"] and bool(row["mode"]["fault_report"])
        row["fault"] = checker_fault(operation, result["check_sum"], result["nan"], length, row["tolerance"])
        if row["checked"] and row["fault"]:
            self.fault_count = (self.fault_count + 1) & 0xFFFFFFFF
        if row["reported"]:
            self.verdicts.append(int(row["fault"]))
