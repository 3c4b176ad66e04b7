CB1 = 0
CB2 = 1
SQPSK = 0
QPSK = 1

KIND_DATA = 0
KIND_CHANNEL = 1
KIND_CONFIG = 2
KIND_RESERVED = 3

LANES = 4
UNITS_PER_CODEWORD = 336
BEATS_PER_CODEWORD = 42
SLOTS = 4


# BLOCK SIZES

def data_tones(width):
    return 734 if width == CB2 else 336


def pairs(width):
    return data_tones(width) // 2


def groups(width):
    return (data_tones(width) + LANES - 1) // LANES


def units_per_symbol(width, modulation):
    return data_tones(width) if modulation == QPSK else pairs(width)


def symbols(width, modulation, codewords):
    units = units_per_symbol(width, modulation)
    return (UNITS_PER_CODEWORD * codewords + units - 1) // units


# WORD HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def check_width(value, bits, is_signed=True):
    if is_signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit {bits} bits")
    return value


# MAXIMUM-RATIO PRODUCTS

def mrc(h_i, h_q, r_i, r_q, w):
    p_i = check_width(h_i * r_i + h_q * r_q, 21)
    p_q = check_width(h_i * r_q - h_q * r_i, 21)
    m = check_width(h_i * h_i + h_q * h_q, 20, False)

    pr_i = check_width((p_i + 128) >> 8, 13)
    pr_q = check_width((p_q + 128) >> 8, 13)
    mr = check_width((m + 128) >> 8, 12, False)

    z_i = saturate((pr_i * w + 1024) >> 11, -1023, 1023)
    z_q = saturate((pr_q * w + 1024) >> 11, -1023, 1023)
    g = saturate((mr * w + 1024) >> 11, 0, 1023)
    return z_i, z_q, g


# JOINT DEMAPPING

HYPOTHESES = [(x0, x1) for x0 in (-1, 1) for x1 in (-1, 1)]


def pair_symbols(x0, x1):
    return x0 + 2 * x1, -2 * x0 + x1


def metric(z1, g1, z2, g2, x0, x1):
    s1, s2 = pair_symbols(x0, x1)
    return check_width(g1 * s1 * s1 + g2 * s2 * s2 - 8 * (z1 * s1 + z2 * s2), 17)


def qpsk_llrs(z1, g1, z2, g2):
    metrics = {h: metric(z1, g1, z2, g2, *h) for h in HYPOTHESES}
    llr_b0 = (min(metrics[h] for h in HYPOTHESES if h[0] < 0)
              - min(metrics[h] for h in HYPOTHESES if h[0] > 0))
    llr_b1 = (min(metrics[h] for h in HYPOTHESES if h[1] < 0)
              - min(metrics[h] for h in HYPOTHESES if h[1] > 0))
    return check_width(llr_b0, 18), check_width(llr_b1, 18)


def sqpsk_llrs(z1_i, z1_q, z2_i, z2_q):
    return check_width(16 * (z1_i + z2_i), 18), check_width(16 * (z1_q - z2_q), 18)


def scale_llr(llr, scale):
    return saturate((llr * scale + (1 << 14)) >> 15, -31, 31)


def unit_word(first, second):
    return ((second & 63) << 6) | (first & 63)


# INTERLEAVER

def codeword_position(n):
    c, r = divmod(n, 21)
    return 16 * r + c


def unit_bank(n):
    return n % 8


def unit_address(slot, n):
    j = n // 8
    return 9 * slot + j // 5, j % 5


def read_bank(beat, lane):
    r = beat // 2
    c = 8 * (beat % 2) + lane
    return (5 * c + r) % 8


def codeword_beats(words):
    positions = [0] * UNITS_PER_CODEWORD
    for n, word in enumerate(words):
        positions[codeword_position(n)] = word
    beats = []
    for b in range(BEATS_PER_CODEWORD):
        value = 0
        for i in range(8):
            value |= positions[8 * b + i] << (12 * i)
        beats.append(value)
    return beats


# TONE BUS ENCODING

def pack_lanes(lanes):
    data = 0
    for l, (low, high) in enumerate(lanes):
        data |= ((low & 0x3FF) | ((high & 0x3FF) << 10)) << (20 * l)
    return data


def unpack_lanes(data):
    lanes = []
    for l in range(LANES):
        field = (data >> (20 * l)) & 0xFFFFF
        lanes.append((signed(field, 10), signed(field >> 10, 10)))
    return lanes


def config_beat(width, modulation, scale, codewords, reserved=0):
    data = (width & 1) | ((modulation & 1) << 1) | ((scale & 0xFF) << 2) | ((codewords & 0x3F) << 10)
    data |= (reserved & ((1 << 64) - 1)) << 16
    return (KIND_CONFIG, 1, data)


def channel_beats(width, gains, weights, filler=None):
    # gains and weights cover 4 G tones; tones beyond N_SD carry any value
    count = groups(width)
    filler = filler or (lambda: 0)
    beats = []
    for g in range(count):
        tones = range(4 * g, 4 * g + 4)
        beats.append((KIND_CHANNEL, 0, pack_lanes([gains[k] for k in tones])))
        weight_data = 0
        for l, k in enumerate(tones):
            weight_data |= ((weights[k] & 0xFFF) | ((filler() & 0xFF) << 12)) << (20 * l)
        beats.append((KIND_CHANNEL, 0, weight_data))
    trailer = 0
    for l in range(LANES):
        trailer |= (filler() & 0xFFFFF) << (20 * l)
    beats.append((KIND_CHANNEL, 1, trailer))
    return beats


def symbol_beats(width, tones):
    count = groups(width)
    return [(KIND_DATA, int(b == count - 1), pack_lanes(tones[4 * b:4 * b + 4]))
            for b in range(count)]


# BLOCK MODEL

class Demapper:
    def __init__(self):
        self.segments = [[]]
        self.units = []
        self.events = []
        self.beat_serial = 0
        self._clear()

    def _clear(self):
        self.state = "idle"
        self.width = 0
        self.modulation = 0
        self.scale = 0
        self.codewords = 0
        self.channel = [(0, 0, 0)] * (4 * groups(CB2))
        self.gain_beat = None
        self.channel_beat = 0
        self.symbol = 0
        self.beat_in_symbol = 0
        self.first_half = {}
        self.partial = []
        self.claimed = 0

    # RESET

    def reset(self):
        self._clear()
        self.segments.append([])
        self.events.append((self.beat_serial, "reset"))

    # PACKET DECODER

    def beat(self, kind, last, data):
        serial = self.beat_serial
        self.beat_serial += 1
        tones = 0

        if kind == KIND_CONFIG:
            codewords = (data >> 10) & 0x3F
            if last and codewords:
                self._abandon()
                self._configure(data)
            else:
                self._malformed("config without tone_last" if codewords else "config with C = 0")
        elif kind == KIND_RESERVED:
            self._malformed("kind 3")
        elif self.state == "idle":
            self._malformed("beat outside a packet")
        elif self.state == "channel":
            expected_last = self.channel_beat == 2 * groups(self.width)
            if kind != KIND_CHANNEL:
                self._malformed("data in channel packet")
            elif last != expected_last:
                self._malformed("tone_last misplaced in channel packet")
            else:
                self._channel(data)
        else:
            expected_last = self.beat_in_symbol == groups(self.width) - 1
            if kind != KIND_DATA:
                self._malformed("channel in data")
            elif last != expected_last:
                self._malformed("tone_last misplaced in data")
            else:
                tones = self._data(data)

        return {"serial": serial, "tones": tones, "claimed": self.claimed}

    def _configure(self, data):
        self.state = "channel"
        self.width = data & 1
        self.modulation = (data >> 1) & 1
        self.scale = (data >> 2) & 0xFF
        self.codewords = (data >> 10) & 0x3F
        self.channel_beat = 0
        self.gain_beat = None
        self.symbol = 0
        self.beat_in_symbol = 0
        self.first_half = {}
        self.partial = []

    def _malformed(self, reason):
        self.events.append((self.beat_serial - 1, "malformed: " + reason))
        self._abandon()
        self.state = "idle"

    def _abandon(self):
        if self.state != "idle" and self.partial:
            self.events.append((self.beat_serial - 1, f"dropped {len(self.partial)} units"))
            self.claimed -= 1
        self.partial = []

    # CHANNEL STORE

    def _channel(self, data):
        index = self.channel_beat
        self.channel_beat += 1
        if index == 2 * groups(self.width):
            self.state = "data"
            return
        if index % 2 == 0:
            self.gain_beat = unpack_lanes(data)
            return
        group = index // 2
        for l in range(LANES):
            h_i, h_q = self.gain_beat[l]
            w = (data >> (20 * l)) & 0xFFF
            self.channel[4 * group + l] = (h_i, h_q, w)

    # DATA PATH

    def _data(self, data):
        width = self.width
        b = self.beat_in_symbol
        tones = 0
        for l, (r_i, r_q) in enumerate(unpack_lanes(data)):
            k = 4 * b + l
            if k >= data_tones(width):
                continue
            tones += 1
            h_i, h_q, w = self.channel[k]
            products = mrc(h_i, h_q, r_i, r_q, w)
            if k < pairs(width):
                self.first_half[k] = products
            else:
                self._pair(k - pairs(width), self.first_half[k - pairs(width)], products)

        self.beat_in_symbol += 1
        if self.beat_in_symbol == groups(width):
            self.beat_in_symbol = 0
            self.first_half = {}
            self.symbol += 1
            if self.symbol == symbols(width, self.modulation, self.codewords):
                if self.partial:
                    raise AssertionError("packet ended inside a codeword")
                self.state = "idle"
        return tones

    def _pair(self, p, first, second):
        z1_i, z1_q, g1 = first
        z2_i, z2_q, g2 = second
        if self.modulation == QPSK:
            llrs = [qpsk_llrs(z1_i, g1, z2_i, g2), qpsk_llrs(z1_q, g1, z2_q, g2)]
            local = [2 * p, 2 * p + 1]
        else:
            llrs = [sqpsk_llrs(z1_i, z1_q, z2_i, z2_q)]
            local = [p]
        base = self.symbol * units_per_symbol(self.width, self.modulation)
        for unit, (first_llr, second_llr) in zip(local, llrs):
            index = base + unit
            if index >= UNITS_PER_CODEWORD * self.codewords:
                continue
            word = unit_word(scale_llr(first_llr, self.scale), scale_llr(second_llr, self.scale))
            self._unit(word, p)

    # DEINTERLEAVER

    def _unit(self, word, pair):
        if not self.partial:
            self.claimed += 1
        n = len(self.partial)
        self.partial.append(word)
        segment = len(self.segments) - 1
        self.units.append({
            "segment": segment,
            "codeword": len(self.segments[-1]),
            "n": n,
            "word": word,
            "serial": self.beat_serial - 1,
            "tone": pair + pairs(self.width),
        })
        if len(self.partial) == UNITS_PER_CODEWORD:
            self.segments[-1].append(codeword_beats(self.partial))
            self.partial = []


def run(beats):
    # beats: (kind, last, data) tuples, or the string "reset"
    model = Demapper()
    for item in beats:
        if item == "reset":
            model.reset()
        else:
            model.beat(*item)
    return model
