"""Reference model of the dispatch and combine engine, bit exact at the ports.

Values are kept as plain integers: floating-point operands as their bit patterns and exact
intermediate results as an integer times a power of two.
"""

FP32_NAN = 0x7FC00000
FP32_INFINITY = 0x7F800000
BF16_NAN = 0x7FC0
E4M3_NAN = 0x7F
E4M3_MAX = 0x7E


def round_shift(number, shift):
    """Shift a non-negative integer right with round to nearest even, or left."""
    if shift <= 0:
        return number << -shift
    quotient = number >> shift
    remainder = number & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# QUANTIZER

def bf16_fields(value):
    return (value >> 15) & 1, (value >> 7) & 0xFF, value & 0x7F


def block_scale(block):
    exponents = [bf16_fields(element)[1] for element in block]
    if 255 in exponents:
        return 0xFF
    largest = max(exponents)
    if largest < 8:
        return 0x00
    return largest - 8


def e4m3_encode(sign, number, exponent):
    """Round number * 2^exponent to E4M3 with round to nearest even, clipping at 448."""
    if number == 0:
        return sign << 7
    leading = number.bit_length() - 1 + exponent
    quantum = max(leading, -6) - 3
    steps = round_shift(number, quantum - exponent)
    if quantum >= 0 and steps << quantum >= 448 or quantum < 0 and steps >= 448 << -quantum:
        return (sign << 7) | E4M3_MAX
    if steps == 0:
        return sign << 7
    if quantum == -9 and steps < 8:
        return (sign << 7) | steps
    while steps >= 16:
        steps >>= 1
        quantum += 1
    while steps < 8:
        steps <<= 1
        quantum -= 1
    field = quantum + 3 + 7
    return (sign << 7) | (field << 3) | (steps - 8)


def quantize_block(block):
    """Return the E8M0 scale code and the 32 E4M3 codes of a block of 32 BF16 elements."""
    scale = block_scale(block)
    if scale == 0xFF:
        return scale, [E4M3_NAN] * len(block)
    codes = []
    for element in block:
        sign, field, mantissa = bf16_fields(element)
        if field == 0:
            codes.append(sign << 7)
            continue
        codes.append(e4m3_encode(sign, 128 + mantissa, field - 7 - scale))
    return scale, codes


def e4m3_value(code):
    sign = -1.0 if code & 0x80 else 1.0
    field = (code >> 3) & 0xF
    mantissa = code & 7
    if field == 15 and mantissa == 7:
        return float("nan")
    if field == 0:
        return sign * mantissa * 2.0 ** -9
    return sign * (8 + mantissa) * 2.0 ** (field - 10)


# FP32 ARITHMETIC

def fp32_decode(bits):
    """Classify an FP32 pattern, flushing subnormals to zero of the same sign."""
    sign = (bits >> 31) & 1
    field = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if field == 255:
        return ("nan" if mantissa else "infinity"), sign, 0, 0
    if field == 0:
        return "zero", sign, 0, 0
    return "number", sign, (1 << 23) | mantissa, field - 150


def fp32_encode(sign, number, exponent):
    """Round (-1)^sign * number * 2^exponent to FP32: nearest even, flush below 2^-126, overflow to infinity."""
    if number == 0:
        return sign << 31
    leading = number.bit_length() - 1 + exponent
    quantum = leading - 23
    steps = round_shift(number, quantum - exponent)
    if steps == 1 << 24:
        steps >>= 1
        quantum += 1
    leading = quantum + 23
    if leading > 127:
        return (sign << 31) | FP32_INFINITY
    if leading < -126:
        return sign << 31
    return (sign << 31) | ((leading + 127) << 23) | (steps - (1 << 23))


def bf16_multiply(data, gate):
    """Product of two BF16 values in FP32 (exact unless flushed or overflowed)."""
    kind_data, sign_data, number_data, exponent_data = fp32_decode(data << 16)
    kind_gate, sign_gate, number_gate, exponent_gate = fp32_decode(gate << 16)
    sign = sign_data ^ sign_gate
    if kind_data == "nan" or kind_gate == "nan":
        return FP32_NAN
    if kind_data == "infinity" or kind_gate == "infinity":
        if kind_data == "zero" or kind_gate == "zero":
            return FP32_NAN
        return (sign << 31) | FP32_INFINITY
    if kind_data == "zero" or kind_gate == "zero":
        return sign << 31
    return fp32_encode(sign, number_data * number_gate, exponent_data + exponent_gate)


def fp32_add(first, second):
    kind_first, sign_first, number_first, exponent_first = fp32_decode(first)
    kind_second, sign_second, number_second, exponent_second = fp32_decode(second)
    if kind_first == "nan" or kind_second == "nan":
        return FP32_NAN
    if kind_first == "infinity" and kind_second == "infinity":
        if sign_first != sign_second:
            return FP32_NAN
        return (sign_first << 31) | FP32_INFINITY
    if kind_first == "infinity":
        return (sign_first << 31) | FP32_INFINITY
    if kind_second == "infinity":
        return (sign_second << 31) | FP32_INFINITY
    if kind_first == "zero" and kind_second == "zero":
        return (sign_first & sign_second) << 31
    if kind_first == "zero":
        return fp32_encode(sign_second, number_second, exponent_second)
    if kind_second == "zero":
        return fp32_encode(sign_first, number_first, exponent_first)
    exponent = min(exponent_first, exponent_second)
    total = (-1) ** sign_first * (number_first << (exponent_first - exponent))
    total += (-1) ** sign_second * (number_second << (exponent_second - exponent))
    if total == 0:
        return 0
    return fp32_encode(1 if total < 0 else 0, abs(total), exponent)


def bf16_round(bits):
    """FP32 to BF16 with round to nearest even; every NaN becomes the canonical one."""
    if (bits >> 23) & 0xFF == 255 and bits & 0x7FFFFF:
        return BF16_NAN
    return round_shift(bits, 16)


# HEADER BUILDER

def expert_mask(expert_map, experts):
    mask = 0
    for expert in experts:
        mask |= 1 << expert_map[expert]
    return mask


def route_fields(route):
    return {
        "experts": [(route >> (5 * index)) & 0x1F for index in range(4)],
        "token": (route >> 20) & 0x1F,
        "beat": (route >> 25) & 3,
        "marker": (route >> 27) & 1,
    }


def dispatch_header(kind, mask=0, token=0, beat=0, buffer=0, slot=0, count=1, device=0):
    return (kind | (mask << 2) | (token << 34) | (beat << 39) | (buffer << 41) | (slot << 42)
            | ((count - 1) << 43) | (device << 45))


class Dispatch:
    """Token-in to dispatch-out, one accepted beat at a time, in port order."""

    def __init__(self, expert_map, device, active_devices):
        self.expert_map = list(expert_map)
        self.device = device
        self.active_devices = active_devices
        self.round = 0
        self.chunks = 0
        self.expected_beat = 0
        self.discarding = False
        self.mask = 0
        self.token = 0
        self.slot = 0
        self.errors = 0
        self.released = [active_devices, active_devices]

    def release(self, device, buffer):
        self.released[buffer] |= 1 << device

    def can_open(self):
        return self.released[self.round % 2] & self.active_devices == self.active_devices

    def opens_round(self, route):
        fields = route_fields(route)
        if fields["marker"]:
            return self.chunks == 0
        return fields["beat"] == 0 and self.expected_beat == 0 and self.chunks == 0

    def _open(self):
        if self.chunks == 0:
            if not self.can_open():
                raise RuntimeError("round opened before every active device released its buffer")
            self.released[self.round % 2] = 0

    def accept(self, data, route):
        """Return the dispatch-out message (header, scale, data) of a beat, or None when it is discarded."""
        fields = route_fields(route)
        buffer = self.round % 2
        if fields["marker"]:
            if self.expected_beat != 0:
                self.errors += 1
                self.expected_beat = 0
                self.discarding = False
                return None
            self._open()
            self.round += 1
            self.chunks = 0
            return dispatch_header(1, buffer=buffer, device=self.device), 0, 0
        if fields["beat"] != self.expected_beat:
            self.errors += 1
            self.expected_beat = 0
            self.discarding = False
            return None
        if fields["beat"] == 0:
            if self.chunks == 2:
                self.discarding = True
            else:
                self._open()
                self.mask = expert_mask(self.expert_map, fields["experts"])
                self.token = fields["token"]
                self.slot = self.chunks
                self.chunks += 1
        self.expected_beat = (fields["beat"] + 1) % 4
        if self.discarding:
            self.errors += 1
            if fields["beat"] == 3:
                self.discarding = False
            return None
        block = [(data >> (16 * index)) & 0xFFFF for index in range(32)]
        scale, codes = quantize_block(block)
        packed = 0
        for index, code in enumerate(codes):
            packed |= code << (8 * index)
        count = bin(self.mask).count("1")
        header = dispatch_header(0, self.mask, self.token, fields["beat"], buffer, self.slot, count, self.device)
        return header, scale, packed


# RECEIVE

def receive_header(kind, sender, slot=0, buffer=0, beat=0, mask=0, token=0, count=1):
    return (kind | (sender << 2) | (slot << 5) | (buffer << 6) | (beat << 7) | (mask << 9) | (token << 13)
            | ((count - 1) << 18))


def expert_header(expert, sender, beat, token, count_field, last):
    return expert | (sender << 2) | (beat << 5) | (token << 7) | (count_field << 12) | (last << 14)


class Receive:
    """Receive-in to expert-out. A completed buffer yields its whole drain at once."""

    def __init__(self, active_devices, slot_base=0xFAC688):
        self.active_devices = active_devices
        self.slot_base = slot_base
        self.errors = 0
        self.rows = [dict(), dict()]
        self.slots = [dict(), dict()]
        self.used = [dict(), dict()]
        self.flags = [0, 0]
        self.draining = [False, False]

    def region(self, sender):
        return (self.slot_base >> (3 * sender)) & 7

    def free(self, buffer):
        """The drain of a buffer has ended."""
        self.flags[buffer] = 0
        self.used[buffer] = dict()
        self.draining[buffer] = False

    def write(self, header, data=0, scale=0):
        """Apply one accepted write. Returns ('release', device, buffer), ('drain', buffer, beats) or None."""
        kind = header & 3
        sender = (header >> 2) & 7
        slot = (header >> 5) & 1
        buffer = (header >> 6) & 1
        beat = (header >> 7) & 3
        if kind == 2:
            return "release", sender, buffer
        if kind == 3 or self.draining[buffer] or self.flags[buffer] >> sender & 1:
            self.errors += 1
            return None
        if kind == 1:
            self.flags[buffer] |= 1 << sender
            if self.flags[buffer] & self.active_devices != self.active_devices:
                return None
            self.draining[buffer] = True
            return "drain", buffer, self.drain(buffer)
        address = (self.region(sender) << 3) | (slot << 2) | beat
        self.rows[buffer][address] = (data, scale)
        self.slots[buffer][(sender, slot)] = ((header >> 13) & 0x1F, (header >> 18) & 3)
        if beat == 3:
            self.used[buffer][(sender, slot)] = (header >> 9) & 0xF
        return None

    def drain(self, buffer):
        beats = []
        for expert in range(4):
            chosen = sorted(key for key, mask in self.used[buffer].items() if mask >> expert & 1)
            for position, (sender, slot) in enumerate(chosen):
                token, count_field = self.slots[buffer][(sender, slot)]
                for beat in range(4):
                    data, scale = self.rows[buffer][(self.region(sender) << 3) | (slot << 2) | beat]
                    last = int(position == len(chosen) - 1 and beat == 3)
                    beats.append((expert_header(expert, sender, beat, token, count_field, last), scale, data))
        return beats


# COMBINE

def return_header(gate, token, beat, count):
    return gate | (token << 16) | (beat << 21) | ((count - 1) << 24)


class Combine:
    """Return-in to combine-out. Rows finish in arrival order of their last beat."""

    def __init__(self):
        self.rows = dict()

    def accept(self, header, data):
        """Apply one return beat. Returns the 8 combine-out beats (header, data) of a finished row, or None."""
        gate = header & 0xFFFF
        token = (header >> 16) & 0x1F
        beat = (header >> 21) & 7
        if token not in self.rows:
            self.rows[token] = {"count": ((header >> 24) & 3) + 1, "beats": 0, "sums": [0] * 128}
        row = self.rows[token]
        for index in range(16):
            element = 16 * beat + index
            product = bf16_multiply((data >> (16 * index)) & 0xFFFF, gate)
            row["sums"][element] = fp32_add(row["sums"][element], product)
        row["beats"] += 1
        if row["beats"] < 8 * row["count"]:
            return None
        del self.rows[token]
        finished = []
        for out_beat in range(8):
            packed = 0
            for index in range(16):
                packed |= bf16_round(row["sums"][16 * out_beat + index]) << (16 * index)
            finished.append((token | (out_beat << 5), packed))
        return finished
