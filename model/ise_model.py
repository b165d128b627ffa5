import math

# SIZES
CARRIERS = 3
PRBS = 273
RECORDS = CARRIERS * PRBS
BANKS = 4
BANK_DEPTH = 256
RES_PER_BEAT = 6
RES_PER_STREAM = 12

CODE_WIDTH = 10
CODE_MAX = (1 << CODE_WIDTH) - 1
POOL_SUM_WIDTH = 14
STREAM_SUM_WIDTH = 35

FAST_FRACTION = 2
SLOW_FRACTION = 6
FAST_WIDTH = 12
SLOW_WIDTH = 16

LOG_STEP = 1541
EVENT_QUEUE_DEPTH = 8
SWEEP_CYCLES = 256
BIST_OPERATIONS = 2560
CTL_LATENCY = 3

SUM_WIDTH = 22
COUNT_WIDTH = 12

# CELL REGISTERS
REG_ID = 0x00
REG_CTRL = 0x01
REG_AVG = 0x02
REG_NB = 0x03
REG_HIST = 0x04
REG_POOL = 0x05
REG_DUMP = 0x06
REG_STATUS = 0x07
REG_BEAT_COUNT = 0x08
REG_RECORD_COUNT = 0x09
REG_DROP_COUNT = 0x0A
REG_HIT_COUNT = 0x0B
REG_LOST_COUNT = 0x0C
REG_PROFILE = 0x0D

ID_BASE = 0x15E50100

RESET_VALUES = {
    REG_CTRL: 0x00000001,
    REG_AVG: 0x00000703,
    REG_NB: 0x00080030,
    REG_HIST: 0x10046000,
    REG_POOL: 0x00000004,
}

WRITE_MASKS = {
    REG_CTRL: 0x00000001,
    REG_AVG: 0x00000F07,
    REG_NB: 0x00FF03FF,
    REG_HIST: 0xFF0F73FF,
    REG_POOL: 0x00000007,
}

COUNTER_REGS = (REG_BEAT_COUNT, REG_RECORD_COUNT, REG_DROP_COUNT,
                REG_HIT_COUNT, REG_LOST_COUNT)

EVENT_HIT = 0
EVENT_SLOPE = 1


# LOG CODE
def log_table():
    scale = 64 * 80 * math.log10(2)
    return [math.floor(scale * math.log2(1 + m / 64) + 0.5) for m in range(64)]


LOG_TABLE = log_table()


def log_code(power):
    if power < 0 or power >= (1 << STREAM_SUM_WIDTH):
        raise ValueError(f"stream power {power} outside 35 bits")
    if power == 0:
        return 0
    lead = power.bit_length() - 1
    if lead >= 6:
        mantissa = (power >> (lead - 6)) & 63
    else:
        mantissa = (power << (6 - lead)) & 63
    return (lead * LOG_STEP + LOG_TABLE[mantissa] + 32) >> 6


def code_to_db(code):
    return code / 8.0


# BEATS
def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def beat_res(data):
    res = []
    for n in range(RES_PER_BEAT):
        word = (data >> (32 * n)) & 0xFFFFFFFF
        res.append((to_signed16(word), to_signed16(word >> 16)))
    return res


def beat_data(res):
    data = 0
    for n, (i, q) in enumerate(res):
        data |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * n)
    return data


def re_power(i, q):
    return i * i + q * q


def beat_power(data):
    return sum(re_power(i, q) for i, q in beat_res(data))


def stream_code(first_data, second_data=None):
    power = beat_power(first_data)
    if second_data is not None:
        power += beat_power(second_data)
    return log_code(power)


# POOLING
def pool_code(codes, streams_log2):
    total = sum(codes)
    if total >= (1 << POOL_SUM_WIDTH):
        raise ValueError(f"pool sum {total} outside 14 bits")
    return min(CODE_MAX, total >> streams_log2)


def prb_codes(beat_datas):
    codes = []
    for n in range(0, len(beat_datas), 2):
        pair = beat_datas[n:n + 2]
        codes.append(stream_code(pair[0], pair[1] if len(pair) == 2 else None))
    return codes


# RECORD INDEX
def record_index(carrier, prb):
    return PRBS * carrier + prb


def record_bank(record):
    return record % BANKS


def record_address(record):
    return record // BANKS


def beat_dropped(carrier, prb, re_type, enable=True):
    return (not enable) or re_type >= 2 or carrier == 3 or prb >= PRBS


# RECORD FORMATS
def unpack_average(word):
    return {
        "fast_power": word & 0xFFF,
        "fast_residual": (word >> 12) & 0xFFF,
        "slow_power": (word >> 24) & 0xFFFF,
        "slow_residual": (word >> 40) & 0xFFFF,
        "persistence": (word >> 56) & 0xFF,
    }


def pack_average(fields):
    return (fields["fast_power"]
            | fields["fast_residual"] << 12
            | fields["slow_power"] << 24
            | fields["slow_residual"] << 40
            | fields["persistence"] << 56)


def unpack_histogram(word):
    return [(word >> (8 * n)) & 0xFF for n in range(16)]


def pack_histogram(bins):
    word = 0
    for n, value in enumerate(bins):
        word |= (value & 0xFF) << (8 * n)
    return word


# CONFIGURATION
class Config:
    def __init__(self, registers=None):
        values = dict(RESET_VALUES)
        if registers:
            values.update(registers)
        self.enable = values[REG_CTRL] & 1
        self.k_fast = values[REG_AVG] & 0x7
        self.k_slow = (values[REG_AVG] >> 8) & 0xF
        self.nb_margin = values[REG_NB] & 0x3FF
        self.nb_persist = (values[REG_NB] >> 16) & 0xFF
        self.hist_base = values[REG_HIST] & 0x3FF
        self.hist_step = (values[REG_HIST] >> 12) & 0x7
        self.hist_decay = (values[REG_HIST] >> 16) & 0xF
        self.hist_inc = (values[REG_HIST] >> 24) & 0xFF
        self.streams_log2 = values[REG_POOL] & 0x7


# RECORD UPDATE
def update_average(average, code, fraction, shift):
    target = code << fraction
    if average == 0 or shift == 0:
        return target
    difference = target - average
    return average + ((difference + (1 << (shift - 1))) >> shift)


def settling_bound_codes(shift, fraction):
    return 2.0 ** (shift - 1 - fraction)


def persistence_rises(fast_power, slow_power, nb_margin):
    return (fast_power >> 2) > (slow_power >> 6) + nb_margin


def update_persistence(count, fast_power, slow_power, nb_margin):
    if persistence_rises(fast_power, slow_power, nb_margin):
        return min(255, count + 1)
    return 0


def hit_raised(old_count, new_count, nb_persist):
    return nb_persist != 0 and new_count == nb_persist and old_count != nb_persist


def histogram_bin(code, hist_base, hist_step):
    if code < hist_base:
        return 0
    return min(15, (code - hist_base) >> hist_step)


def update_histogram(bins, code, cfg):
    if cfg.hist_decay == 0:
        decayed = list(bins)
    else:
        decayed = [b - (b >> cfg.hist_decay) for b in bins]
    target = histogram_bin(code, cfg.hist_base, cfg.hist_step)
    decayed[target] = min(255, decayed[target] + cfg.hist_inc)
    return decayed


def update_record(average_word, histogram_word, re_type, code, cfg):
    """Returns the new average and histogram words and the hit (power, count) or None."""
    old = unpack_average(average_word)
    new = dict(old)
    hit = None
    if re_type == 0:
        new["fast_power"] = update_average(old["fast_power"], code, FAST_FRACTION, cfg.k_fast)
        new["slow_power"] = update_average(old["slow_power"], code, SLOW_FRACTION, cfg.k_slow)
        new["persistence"] = update_persistence(old["persistence"], old["fast_power"],
                                                old["slow_power"], cfg.nb_margin)
        if hit_raised(old["persistence"], new["persistence"], cfg.nb_persist):
            hit = (new["fast_power"] >> 2, new["persistence"])
        bins = update_histogram(unpack_histogram(histogram_word), code, cfg)
        histogram_word = pack_histogram(bins)
    else:
        new["fast_residual"] = update_average(old["fast_residual"], code, FAST_FRACTION, cfg.k_fast)
        new["slow_residual"] = update_average(old["slow_residual"], code, SLOW_FRACTION, cfg.k_slow)
    return pack_average(new), histogram_word, hit


# PROFILER MATH
def slot_slope(n, sum_x, sum_xx, sum_y, sum_xy):
    numerator = 256 * (n * sum_xy - sum_x * sum_y)
    denominator = n * sum_xx - sum_x * sum_x
    if denominator <= 0:
        raise ValueError("slot with fewer than two distinct symbols")
    quotient = abs(numerator) // denominator
    if numerator < 0:
        quotient = -quotient
    return max(-32768, min(32767, quotient))


def slot_mean(n, sum_y):
    return sum_y // n


class CarrierProfile:
    def __init__(self):
        self.open = False
        self.symbol = 0
        self.sum = 0
        self.count = 0
        self.clear_slot()

    def clear_slot(self):
        self.n = 0
        self.sum_x = 0
        self.sum_xx = 0
        self.sum_y = 0
        self.sum_xy = 0

    def close_symbol(self):
        mean = self.sum // self.count
        self.n += 1
        self.sum_x += self.symbol
        self.sum_xx += self.symbol * self.symbol
        self.sum_y += mean
        self.sum_xy += self.symbol * mean
        self.open = False

    def close_slot(self):
        event = None
        if self.n >= 2:
            event = (self.n,
                     slot_slope(self.n, self.sum_x, self.sum_xx, self.sum_y, self.sum_xy),
                     slot_mean(self.n, self.sum_y))
        self.clear_slot()
        return event

    def update(self, symbol, code):
        event = None
        if self.open and symbol != self.symbol:
            closed = self.symbol
            self.close_symbol()
            if symbol < closed:
                event = self.close_slot()
        if not self.open:
            self.open = True
            self.symbol = symbol
            self.sum = 0
            self.count = 0
        self.sum = min((1 << SUM_WIDTH) - 1, self.sum + code)
        self.count = min((1 << COUNT_WIDTH) - 1, self.count + 1)
        return event

    def flush(self):
        if self.open:
            self.close_symbol()
        return self.close_slot()


# EVENT AND DUMP WORDS
def hit_event_word(carrier, prb, symbol, power, count):
    return (EVENT_HIT << 46 | carrier << 44 | prb << 35 | symbol << 31
            | (power & 0x3FF) << 21 | count << 13)


def slope_event_word(carrier, n, slope, mean):
    return (EVENT_SLOPE << 46 | carrier << 44 | (n & 0xF) << 40
            | (slope & 0xFFFF) << 24 | (mean & 0x3FF) << 14)


def dump_words(record, average_word, histogram_word):
    final = 1 if record == RECORDS - 1 else 0
    return (average_word | record << 64 | final << 119), histogram_word


def id_value(lanes):
    return ID_BASE | lanes


# SLICE
class Beat:
    __slots__ = ("data", "carrier", "symbol", "prb", "stream", "re_type", "last")

    def __init__(self, data, carrier, symbol, prb, stream, re_type, last):
        self.data = data
        self.carrier = carrier
        self.symbol = symbol
        self.prb = prb
        self.stream = stream
        self.re_type = re_type
        self.last = last


class SliceModel:
    """Function of one slice, in the order in which PRBs end at the RE port."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.cfg = Config(self.registers)
        self.averages = [0] * RECORDS
        self.histograms = [0] * RECORDS
        self.profiles = [CarrierProfile() for _ in range(CARRIERS)]
        self.counters = {reg: 0 for reg in COUNTER_REGS}
        self.prb_beats = []
        self.prb_tags = None
        self.hits = []
        self.slopes = []

    def write(self, address, value):
        if address in WRITE_MASKS:
            self.registers[address] = value & WRITE_MASKS[address]
            self.cfg = Config(self.registers)
        elif address == REG_PROFILE and value & 1:
            for carrier, profile in enumerate(self.profiles):
                self._slope(carrier, profile.flush())

    def read_counter(self, address):
        value = self.counters[address]
        self.counters[address] = 0
        return value

    def _count(self, address):
        self.counters[address] = min(0xFFFFFFFF, self.counters[address] + 1)

    def _slope(self, carrier, event):
        if event is not None:
            n, slope, mean = event
            self.slopes.append(slope_event_word(carrier, n, slope, mean))

    def accept(self, beat):
        self._count(REG_BEAT_COUNT)
        if beat_dropped(beat.carrier, beat.prb, beat.re_type, self.cfg.enable):
            self._count(REG_DROP_COUNT)
            return
        if not self.prb_beats:
            self.prb_tags = (beat.carrier, beat.symbol, beat.prb, beat.re_type)
        self.prb_beats.append(beat.data)
        if beat.last:
            carrier, symbol, prb, re_type = self.prb_tags
            codes = prb_codes(self.prb_beats)
            self.prb_beats = []
            self.apply_update(carrier, symbol, prb, re_type,
                              pool_code(codes, self.cfg.streams_log2))

    def apply_update(self, carrier, symbol, prb, re_type, code):
        record = record_index(carrier, prb)
        self._count(REG_RECORD_COUNT)
        self.averages[record], self.histograms[record], hit = update_record(
            self.averages[record], self.histograms[record], re_type, code, self.cfg)
        if hit is not None:
            self._count(REG_HIT_COUNT)
            self.hits.append(hit_event_word(carrier, prb, symbol, hit[0], hit[1]))
        if re_type == 0:
            self._slope(carrier, self.profiles[carrier].update(symbol, code))

    def dump(self):
        words = []
        for record in range(RECORDS):
            words.extend(dump_words(record, self.averages[record], self.histograms[record]))
        return words
