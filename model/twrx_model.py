"""Bit-accurate reference model of the Kalgoorlie-TWRX receive demodulator."""

import math

MASK16 = (1 << 16) - 1
MASK20 = (1 << 20) - 1
MASK26 = (1 << 26) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

STATIONS = 9
CONTEXTS = 3
HISTORY_DEPTH = 128
CODE_WORDS_PER_CONTEXT = 160
CODE_WORDS_USED = 480


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def prompt_tap(correlators):
    return (correlators - 1) // 2


# Carrier table and CORDIC angles

COSINE = [round(31 * math.cos(2 * math.pi * i / 64)) for i in range(64)]
SINE = [round(31 * math.sin(2 * math.pi * i / 64)) for i in range(64)]

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]


def mix(i, q, table_index):
    cosine = COSINE[table_index]
    sine = SINE[table_index]
    mixed_i = (i * cosine + q * sine + 64) >> 7
    mixed_q = (q * cosine - i * sine + 64) >> 7
    return mixed_i, mixed_q


def carrier_discriminator(prompt_i, prompt_q):
    """Fold into the right half plane, then twelve CORDIC vectoring steps."""
    if prompt_i < 0:
        prompt_i = -prompt_i
        prompt_q = -prompt_q
    x = signed(prompt_i, 27)
    y = signed(prompt_q, 27)
    z = 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x = signed(x, 27)
        y = signed(y, 27)
    return z


def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    return max(a, b) + (min(a, b) >> 1)


# Register map

RING_ID = 0x000
RING_CONTROL = 0x001
RING_STATUS = 0x002
CONTROL = 0x100
STATUS = 0x101
LOOP_GAINS = 0x102
SLIP_THRESHOLD = 0x103
BIST = 0x104
SECONDS = 0x105
RESULT_DROPPED = 0x106
CODE_ADDRESS = 0x107
CODE_DATA_LOW = 0x108
CODE_DATA_HIGH = 0x109
RESULT_LOW = 0x10A
RESULT_HIGH = 0x10B
RESULT_WAITING = 0x10C
STATION_BASE = 0x200

CARRIER_FREQ = 0
CODE_FREQ = 1
CODE_START = 2
CODE_LENGTH = 3
PERIOD = 4
CYCLES_PER_CHIP = 5
LATENCY = 6

STATION_RESET = {
    CARRIER_FREQ: 0,
    CODE_FREQ: 0x1000_0000,
    CODE_START: 0,
    CODE_LENGTH: 10240,
    PERIOD: 40000,
    CYCLES_PER_CHIP: 0,
}

STATION_WIDTH = {
    CARRIER_FREQ: 32,
    CODE_FREQ: 32,
    CODE_START: 14,
    CODE_LENGTH: 14,
    PERIOD: 18,
    CYCLES_PER_CHIP: 16,
}

CONTROL_MASK = 0x8000_0000 | (0x1FF << 16) | 0x1FF
LOOP_GAINS_MASK = 0x1F1F_1F1F
STATUS_W1C = 0x27

STATUS_FIFO_OVERFLOW = 1 << 0
STATUS_CODE_WRITE_DROPPED = 1 << 1
STATUS_CONFIG_REFUSED = 1 << 2
STATUS_TIME_VALID = 1 << 3
STATUS_ENGINE_IDLE = 1 << 4

DONE = "done"
REFUSED = "refused"


def station_address(station, register):
    return STATION_BASE + 16 * station + register


def station_value_legal(register, value):
    if register == PERIOD:
        return 128 <= value <= 163840
    if register == CODE_LENGTH:
        return 1 <= value <= 10240
    if register == CODE_FREQ:
        return value < (1 << 31)
    return True


def cycles_from_residual(residual):
    return (signed(residual + 0x8000, 48) >> 16) & MASK32


# Time base

class TimeBase:
    def __init__(self):
        self.seconds = 0
        self.index = 0
        self.valid = False
        self.seconds_load = None

    def take(self, marked):
        if marked:
            if self.seconds_load is None:
                self.seconds = (self.seconds + 1) & MASK20
            else:
                self.seconds = self.seconds_load
            self.seconds_load = None
            self.index = 0
            self.valid = True
        else:
            self.index = (self.index + 1) & MASK26
        return (self.seconds, self.index, self.valid)


# Lane context

class Dump:
    def __init__(self, taps_i, taps_q, theta, chip, fraction, tag):
        self.taps_i = taps_i
        self.taps_q = taps_q
        self.theta = theta
        self.chip = chip
        self.fraction = fraction
        self.seconds, self.index, self.time_valid = tag
        self.overrun = False


class Context:
    """One station context of a lane: carrier NCO, mixer, correlators, code NCO and window."""

    def __init__(self, correlators, chip_lookup):
        self.correlators = correlators
        self.prompt = prompt_tap(correlators)
        self.chip_lookup = chip_lookup
        self.running = False

    def start(self, carrier_freq, code_freq, code_start, code_length, period):
        self.theta = 0
        self.carrier_freq = signed(carrier_freq, 32)
        self.chip = code_start
        self.fraction = 0
        self.code_freq = code_freq
        self.code_length = code_length
        self.period = period
        self.window = [0] * self.correlators
        self.accumulator_i = [0] * self.correlators
        self.accumulator_q = [0] * self.correlators
        self.count = 0
        self.running = True

    def take(self, sample_i, sample_q, tag):
        table_index = (self.theta >> 26) & 63
        mixed_i, mixed_q = mix(sample_i, sample_q, table_index)

        # correlators
        for tap in range(self.correlators):
            if self.window[tap]:
                self.accumulator_i[tap] = signed(self.accumulator_i[tap] - mixed_i, 24)
                self.accumulator_q[tap] = signed(self.accumulator_q[tap] - mixed_q, 24)
            else:
                self.accumulator_i[tap] = signed(self.accumulator_i[tap] + mixed_i, 24)
                self.accumulator_q[tap] = signed(self.accumulator_q[tap] + mixed_q, 24)
        self.count += 1

        # carrier NCO
        self.theta = (self.theta + self.carrier_freq) & MASK48

        # code NCO and chip window
        total = self.fraction + self.code_freq
        carry = total >> 32
        fraction = total & MASK32
        if carry:
            self.chip += 1
            if self.chip == self.code_length:
                self.chip = 0
            self.chip &= 0x3FFF
        if (fraction >> 31) != (self.fraction >> 31):
            half_chip = 2 * self.chip + (fraction >> 31)
            lead = ((half_chip + self.prompt) // 2) % self.code_length
            self.window = [self.chip_lookup(lead)] + self.window[:-1]
        self.fraction = fraction

        # dump
        if self.count < self.period:
            return None
        dump = Dump(self.accumulator_i, self.accumulator_q, self.theta, self.chip,
                    self.fraction, tag)
        self.accumulator_i = [0] * self.correlators
        self.accumulator_q = [0] * self.correlators
        self.count = 0
        return dump


# Loop engine, per station

class StationLoop:
    """Loop filters, unwrapping, integer cycles and slip check of one station."""

    def __init__(self):
        self.history = [None] * HISTORY_DEPTH
        self.write_pointer = 0
        self.start(0, 0)

    def start(self, carrier_freq, code_freq):
        self.carrier_integrator = signed(carrier_freq, 32)
        self.code_integrator = code_freq & MASK32
        self.first = True
        self.fill = 0
        self.running_sum = 0

    def service(self, dump, station, prompt, code_length, cycles_per_chip, gains, threshold):
        carrier_kp = gains & 0x1F
        carrier_ki = (gains >> 8) & 0x1F
        code_kp = (gains >> 16) & 0x1F
        code_ki = (gains >> 24) & 0x1F

        # carrier path
        error_angle = carrier_discriminator(dump.taps_i[prompt], dump.taps_q[prompt])
        error = signed(error_angle << 16, 32)
        self.carrier_integrator = signed(self.carrier_integrator + (error >> carrier_ki), 32)
        carrier_word = signed(self.carrier_integrator + (error >> carrier_kp), 32)

        # code path
        early = magnitude(dump.taps_i[prompt - 1], dump.taps_q[prompt - 1])
        late = magnitude(dump.taps_i[prompt + 1], dump.taps_q[prompt + 1])
        difference = signed(early - late, 27)

        # outer taps
        outer_sum = 0
        for tap in range(len(dump.taps_i)):
            if abs(tap - prompt) > 1:
                outer_sum += magnitude(dump.taps_i[tap], dump.taps_q[tap])
        outer = min(outer_sum >> 8, MASK16)
        self.code_integrator = (self.code_integrator + (difference >> code_ki)) & MASK32
        code_word = (self.code_integrator + (difference >> code_kp)) & MASK32

        # unwrapping
        carrier_phase = dump.theta >> 16
        code_phase = (dump.chip << 16) | (dump.fraction >> 16)
        if self.first:
            self.carrier_unwrapped = signed(carrier_phase, 32) & MASK48
            self.code_unwrapped = code_phase
            self.first = False
        else:
            step = signed(carrier_phase - self.previous_carrier_phase, 32)
            self.carrier_unwrapped = (self.carrier_unwrapped + step) & MASK48
            advance = code_phase - self.previous_code_phase
            if advance < 0:
                advance += code_length << 16
            self.code_unwrapped = (self.code_unwrapped + advance) & MASK48
        self.previous_carrier_phase = carrier_phase
        self.previous_code_phase = code_phase

        # integer cycles
        residual = signed(self.carrier_unwrapped - cycles_per_chip * self.code_unwrapped, 48)
        cycles = cycles_from_residual(residual)

        # slip check
        if self.fill < HISTORY_DEPTH:
            filling = True
            slip = False
            self.running_sum = signed(self.running_sum + residual, 64)
            self.fill += 1
        else:
            filling = False
            old = self.history[self.write_pointer]
            mean = self.running_sum >> 7
            slip = abs(signed(residual - mean, 64)) > threshold
            self.running_sum = signed(self.running_sum + residual - old, 64)
        self.history[self.write_pointer] = residual
        self.write_pointer = (self.write_pointer + 1) % HISTORY_DEPTH

        word0 = (int(dump.time_valid) << 63) | (int(filling) << 62) | (int(slip) << 61)
        word0 |= (int(dump.overrun) << 60) | (station << 56)
        word0 |= (dump.seconds << 26) | dump.index
        word1 = (dump.chip << 32) | dump.fraction
        word2 = signed(self.carrier_unwrapped, 48) & MASK64
        word3 = (cycles << 32) | ((error_angle & MASK16) << 16) | outer
        record = (word0, word1, word2, word3)
        return record, carrier_word, code_word, residual


# The die

class Receiver:
    """Registers, time base, nine contexts and the loop engine, one sample at a time.

    The engine serves a dump before the next sample, which is exact when no slot is idle,
    the services of one period fit in it, and no two closed-loop services meet.
    """

    def __init__(self, correlators=5):
        if not 4 <= correlators <= 6:
            raise ValueError("NUM_CORRELATORS is 4 to 6")
        self.correlators = correlators
        self.prompt = prompt_tap(correlators)
        self.code_memory = [[None] * 512 for lane in range(3)]
        self.time_base = TimeBase()
        self.contexts = []
        for station in range(STATIONS):
            lane = station // CONTEXTS
            base = CODE_WORDS_PER_CONTEXT * (station % CONTEXTS)
            self.contexts.append(Context(correlators, self.chip_reader(lane, base)))
        self.loops = [StationLoop() for station in range(STATIONS)]
        self.config = [dict(STATION_RESET) for station in range(STATIONS)]
        self.control = 0
        self.status = STATUS_ENGINE_IDLE
        self.loop_gains = 0x0C0A_0804
        self.slip_threshold = 0x0000_8000
        self.result_dropped = 0
        self.code_address = 0
        self.code_data_low = 0
        self.code_data_high = 0
        self.waiting_for_mark = [False] * STATIONS
        self.start_on_mark = [False] * STATIONS
        self.pending_words = [None] * STATIONS
        self.sample_count = 0
        self.records = []
        self.residuals = []

    def chip_reader(self, lane, base):
        def chip(position):
            word = self.code_memory[lane][base + position // 64]
            if word is None:
                raise ValueError(f"lane {lane} reads code word {base + position // 64}, never written")
            return (word >> (position % 64)) & 1
        return chip

    def enabled(self, station):
        return (self.control >> station) & 1 == 1

    def loop_closed(self, station):
        return (self.control >> (16 + station)) & 1 == 1

    # register access

    def write(self, address, data):
        data &= MASK32
        if address >= STATION_BASE:
            return self.write_station(address, data)
        if address == CONTROL:
            self.write_control(data & CONTROL_MASK)
        elif address == STATUS:
            self.status &= ~(data & STATUS_W1C)
        elif address == LOOP_GAINS:
            self.loop_gains = data & LOOP_GAINS_MASK
        elif address == SLIP_THRESHOLD:
            self.slip_threshold = data
        elif address == SECONDS:
            self.time_base.seconds_load = data & MASK20
        elif address == RESULT_DROPPED:
            self.result_dropped = 0
        elif address == CODE_ADDRESS:
            self.code_address = data & 0x7FF
        elif address == CODE_DATA_LOW:
            self.code_data_low = data
        elif address == CODE_DATA_HIGH:
            self.code_data_high = data
            return self.write_code_word()
        elif address in (BIST, RESULT_LOW, RESULT_HIGH, RESULT_WAITING):
            pass
        else:
            return REFUSED
        return DONE

    def write_station(self, address, data):
        station, register = divmod(address - STATION_BASE, 16)
        if station >= STATIONS or register > LATENCY:
            return REFUSED
        if register == LATENCY:
            return DONE
        if self.enabled(station) or not station_value_legal(register, data):
            self.status |= STATUS_CONFIG_REFUSED
            return REFUSED
        self.config[station][register] = data & ((1 << STATION_WIDTH[register]) - 1)
        return DONE

    def write_code_word(self):
        word = self.code_address & 0x1FF
        lane = self.code_address >> 9
        self.code_address = (self.code_address & ~0x1FF) | ((word + 1) & 0x1FF)
        owner = lane * CONTEXTS + word // CODE_WORDS_PER_CONTEXT
        if lane >= 3 or word >= CODE_WORDS_USED or self.enabled(owner):
            self.status |= STATUS_CODE_WRITE_DROPPED
            return REFUSED
        self.code_memory[lane][word] = (self.code_data_high << 32) | self.code_data_low
        return DONE

    def write_control(self, data):
        before = self.control
        self.control = data
        for station in range(STATIONS):
            was = (before >> station) & 1
            now = (data >> station) & 1
            if now and not was:
                self.enable(station, bool(data >> 31))
            elif was and not now:
                self.contexts[station].running = False
                self.waiting_for_mark[station] = False
                self.pending_words[station] = None

    def enable(self, station, on_mark):
        config = self.config[station]
        self.loops[station].start(config[CARRIER_FREQ], config[CODE_FREQ])
        self.pending_words[station] = None
        self.waiting_for_mark[station] = on_mark
        if not on_mark:
            self.start_context(station)

    def start_context(self, station):
        config = self.config[station]
        self.contexts[station].start(config[CARRIER_FREQ], config[CODE_FREQ],
                                     config[CODE_START], config[CODE_LENGTH], config[PERIOD])
        self.waiting_for_mark[station] = False

    def read(self, address):
        if address == CONTROL:
            return DONE, self.control
        if address == STATUS:
            value = self.status | (STATUS_TIME_VALID if self.time_base.valid else 0)
            return DONE, value
        if address == LOOP_GAINS:
            return DONE, self.loop_gains
        if address == SLIP_THRESHOLD:
            return DONE, self.slip_threshold
        if address == SECONDS:
            return DONE, self.time_base.seconds
        if address == RESULT_DROPPED:
            return DONE, self.result_dropped
        if address == CODE_ADDRESS:
            return DONE, self.code_address
        if address == CODE_DATA_LOW:
            return DONE, self.code_data_low
        if address == CODE_DATA_HIGH:
            return DONE, self.code_data_high
        if address in (BIST, RESULT_LOW, RESULT_HIGH, RESULT_WAITING):
            return DONE, 0
        if address >= STATION_BASE:
            station, register = divmod(address - STATION_BASE, 16)
            if station < STATIONS and register < LATENCY:
                return DONE, self.config[station][register]
            # the count depends on where the lane loads its dump registers, so it is not modelled
            if station < STATIONS and register == LATENCY:
                return DONE, None
        return REFUSED, 0

    # samples

    def take(self, sample_i, sample_q, marked):
        """One sample through the time base, every running context and the engine."""
        tag = self.time_base.take(marked)
        number = self.sample_count
        self.sample_count += 1
        for station in range(STATIONS):
            if self.waiting_for_mark[station] and marked:
                self.start_context(station)
            context = self.contexts[station]
            if not context.running:
                continue

            # words from the engine are in force from the sixth sample after the dump
            pending = self.pending_words[station]
            if pending is not None and number >= pending[0]:
                context.carrier_freq = pending[1]
                context.code_freq = pending[2]
                self.pending_words[station] = None

            dump = context.take(sample_i, sample_q, tag)
            if dump is not None:
                self.serve(station, dump, number)

    def serve(self, station, dump, number):
        config = self.config[station]
        record, carrier_word, code_word, residual = self.loops[station].service(
            dump, station, self.prompt, config[CODE_LENGTH], config[CYCLES_PER_CHIP],
            self.loop_gains, self.slip_threshold)
        self.records.append(record)
        self.residuals.append((station, residual))
        if self.loop_closed(station):
            self.pending_words[station] = (number + 6, carrier_word, code_word)

    def pause(self):
        """The sample stream stops: words waiting in the lane are taken in the idle slots."""
        for station in range(STATIONS):
            pending = self.pending_words[station]
            if pending is not None and self.contexts[station].running:
                self.contexts[station].carrier_freq = pending[1]
                self.contexts[station].code_freq = pending[2]
            self.pending_words[station] = None


def unpack_record(words):
    word0, word1, word2, word3 = words
    return {
        "time_valid": word0 >> 63,
        "filling": (word0 >> 62) & 1,
        "slip": (word0 >> 61) & 1,
        "overrun": (word0 >> 60) & 1,
        "station": (word0 >> 56) & 0xF,
        "seconds": (word0 >> 26) & MASK20,
        "index": word0 & MASK26,
        "chip": (word1 >> 32) & 0x3FFF,
        "fraction": word1 & MASK32,
        "carrier_phase": signed(word2, 64),
        "cycles": signed(word3 >> 32, 32),
        "discriminator": signed(word3 >> 16, 16),
        "outer": word3 & MASK16,
    }
