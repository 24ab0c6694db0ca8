#!/usr/bin/env python3
# Petrel-CPG reference model

import argparse
import json
import math
import os
import re
import signal
import sys
from collections import deque, namedtuple

# Formats
PHASE_BITS = 48
FREQUENCY_BITS = 56
RATE_BITS = 24
FREQUENCY_FRACTION_BITS = 24
CODE_FRACTION_BITS = 32
DIFF_RATE_BITS = 32
AMBIGUITY_BITS = 20
SLIP_COUNT_BITS = 8
COUNTER_BITS = 32
EPOCH_BITS = 32
PARTIAL_SUM_BITS = 19
COMBINED_BITS = 21
OUTPUT_MIN = -32768
OUTPUT_MAX = 32767

# Tables and codes
TABLE_SIZE = 512
AMPLITUDE = 127
CODE_MASK = 0x3FF
CODE_LENGTH = 1023
G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)
PERIODS_PER_BIT = 20
NAV_WORDS_PER_PAIR = 16
NAV_STORE_WORDS = 512

# Slips
HALF_CYCLE = 1 << 31
AMOUNT_MIN = -1024
AMOUNT_MAX = 1023
LENGTH_MAX = 65536
DIVIDER_DIGITS = 21
EPOCH_WINDOW = 64

# Structure and latencies
TILES = 4
PLANNED_PAIRS_PER_TILE = 4
EPOCH_NUMBER_EDGE = 1
LOAD_EDGE = 4
PHASE_TO_OUTPUT_EDGES = 11
SUM_DELAY = 5

# Model timing of the top's control units
# These latencies are not fixed at the ports. Ramps sent an epoch ahead, and windows
# filled before their strobe, come out the same for any choice of them.
DIVIDE_CYCLES = 24
SLIP_BUS_EDGES = 3
SLIP_FREE_EDGES = 2
NAV_SERVE_EDGES = 6

# Model timing of configuration words
# The decoder sends words A, B and C on consecutive cycles, so word A reaches the pair
# two edges before word C unless a slip command takes the bus between them.
CONFIG_WORD_A_LEAD = 2

ZERO_SAMPLE = (0, 0, 0, 0)


def mask(bits):
    return (1 << bits) - 1


def wrap(value, bits):
    return value & mask(bits)


def signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def field(word, high, low):
    return (word >> low) & mask(high - low + 1)


def parse_number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


# Sine and cosine tables

def table_entry(address):
    exact = AMPLITUDE * math.sin(2 * math.pi * (address + 0.5) / TABLE_SIZE)
    magnitude = math.floor(abs(exact) + 0.5)
    return magnitude if exact >= 0 else -magnitude


SINE_TABLE = tuple(table_entry(address) for address in range(TABLE_SIZE))


def sine(address):
    return SINE_TABLE[address % TABLE_SIZE]


def cosine(address):
    return SINE_TABLE[(address + 128) % TABLE_SIZE]


# Gold codes

def shift_code_register(state, taps):
    feedback = 0
    for stage in taps:
        feedback ^= (state >> (stage - 1)) & 1
    return ((state << 1) | feedback) & CODE_MASK


def gold_chips(g2_start, count, g1_start=CODE_MASK):
    g1 = g1_start
    g2 = g2_start
    chips = []
    for _ in range(count):
        chips.append(((g1 ^ g2) >> 9) & 1)
        g1 = shift_code_register(g1, G1_TAPS)
        g2 = shift_code_register(g2, G2_TAPS)
    return chips


class CodeGenerator:
    __slots__ = ("g1", "g2", "fraction", "period", "nav_bit")

    def __init__(self):
        self.g1 = 0
        self.g2 = 0
        self.fraction = 0
        self.period = 0
        self.nav_bit = 0

    def load(self, word):
        self.g1 = field(word, 63, 54)
        self.g2 = field(word, 53, 44)
        self.fraction = field(word, 43, 12)
        self.period = field(word, 11, 7)
        self.nav_bit = field(word, 6, 2)

    def chip(self):
        return ((self.g1 ^ self.g2) >> 9) & 1

    def advance(self, rate):
        total = self.fraction + rate
        self.fraction = wrap(total, CODE_FRACTION_BITS)
        if total >> CODE_FRACTION_BITS == 0:
            return
        self.g1 = shift_code_register(self.g1, G1_TAPS)
        self.g2 = shift_code_register(self.g2, G2_TAPS)
        if self.g1 != CODE_MASK:
            return

        # End the code period, and the navigation bit after twenty
        self.period = wrap(self.period + 1, 5)
        if self.period == PERIODS_PER_BIT:
            self.period = 0
            self.nav_bit = wrap(self.nav_bit + 1, 6)


# Carrier

def advance_carrier(phase, frequency, rate):
    whole = signed(frequency >> FREQUENCY_FRACTION_BITS, 32)
    next_phase = wrap(phase + whole, PHASE_BITS)
    next_frequency = wrap(frequency + signed(rate, RATE_BITS), FREQUENCY_BITS)
    return next_phase, next_frequency


# Slip arithmetic

def divide_radix4(dividend, divisor, digits=DIVIDER_DIGITS):
    if divisor <= 0 or dividend < 0 or dividend >> (2 * digits):
        raise ValueError("operands out of the divider's range")
    remainder = 0
    quotient = 0
    for step in range(digits - 1, -1, -1):
        remainder = (remainder << 2) | ((dividend >> (2 * step)) & 3)
        digit = 0
        for trial in (3, 2, 1):
            if remainder >= trial * divisor:
                digit = trial
                break
        remainder -= digit * divisor
        quotient = (quotient << 2) | digit
    return quotient, remainder


def check_slip(amount, length):
    if amount == 0 or not AMOUNT_MIN <= amount <= AMOUNT_MAX:
        raise ValueError("slip amount %d is outside -1024 to 1023 or zero" % amount)
    if not 1 <= length <= LENGTH_MAX:
        raise ValueError("ramp length %d is outside 1 to 65536" % length)


def slip_division(amount, length):
    check_slip(amount, length)
    quotient, remainder = divide_radix4(abs(amount) * HALF_CYCLE, length)
    return (1 if amount < 0 else 0), quotient, remainder


def ramp_increment(sign, quotient, remainder, index):
    step = quotient + (1 if index < remainder else 0)
    return -step if sign else step


def ramp_increments(amount, length):
    sign, quotient, remainder = slip_division(amount, length)
    return [ramp_increment(sign, quotient, remainder, index) for index in range(length)]


SlipDecision = namedtuple("SlipDecision", "distance send now keep_offset late")


def slip_decision(epoch, start_epoch):
    distance = (start_epoch - (epoch + 1)) % EPOCH_WINDOW
    if distance == 0:
        return SlipDecision(distance, True, 0, True, False)
    if distance == EPOCH_WINDOW - 1:
        return SlipDecision(distance, True, 1, True, True)
    if distance >= EPOCH_WINDOW // 2:
        return SlipDecision(distance, True, 1, False, True)
    return SlipDecision(distance, False, 0, True, False)


# Word formats

def geometry_words(phase, base_gain, rover_gain, frequency, rate, code_rate,
                   diff_rate, diff_code_rate):
    word0 = wrap(phase, PHASE_BITS) | wrap(base_gain, 8) << 48 | wrap(rover_gain, 8) << 56
    word1 = wrap(frequency, FREQUENCY_BITS)
    word2 = wrap(rate, RATE_BITS) | wrap(code_rate, 32) << 24
    diff = wrap(diff_rate, 32) | wrap(diff_code_rate, 32) << 32
    return [word0, word1, word2, diff]


class Geometry:
    __slots__ = ("phase", "base_gain", "rover_gain", "frequency", "rate", "code_rate",
                 "diff_rate", "diff_code_rate")

    def __init__(self, words):
        word0, word1, word2, diff = words
        self.phase = field(word0, 47, 0)
        self.base_gain = field(word0, 55, 48)
        self.rover_gain = field(word0, 63, 56)
        self.frequency = field(word1, 55, 0)
        self.rate = field(word2, 23, 0)
        self.code_rate = field(word2, 55, 24)
        self.diff_rate = field(diff, 31, 0)
        self.diff_code_rate = field(diff, 63, 32)


def config_a_word(rover_offset, first_nav_word):
    return wrap(rover_offset, PHASE_BITS) << 16 | wrap(first_nav_word, 4) << 2


def code_state_word(g1, g2, fraction, period, nav_bit, enable=0):
    return (wrap(g1, 10) << 54 | wrap(g2, 10) << 44 | wrap(fraction, 32) << 12
            | wrap(period, 5) << 7 | wrap(nav_bit, 5) << 2 | (enable & 1))


def slip_event_words(pair, start_epoch, offset, amount, length):
    check_slip(amount, length)
    word0 = wrap(start_epoch, 6) << 26 | wrap(offset, 26)
    word1 = wrap(pair, 5) << 27 | wrap(amount, 11) << 16 | (length - 1)
    return word0, word1


SlipEvent = namedtuple("SlipEvent", "pair start_epoch offset amount length")


def parse_slip_event(word0, word1):
    return SlipEvent(pair=field(word1, 31, 27),
                     start_epoch=field(word0, 31, 26),
                     offset=field(word0, 25, 0),
                     amount=signed(field(word1, 26, 16), 11),
                     length=field(word1, 15, 0) + 1)


def slip_command_words(now, sign, quotient, remainder, offset, length, amount):
    word_a = (now & 1) << 63 | (sign & 1) << 62 | wrap(quotient, 46) << 16 | wrap(remainder, 16)
    word_b = wrap(offset, 26) << 32 | wrap(length - 1, 16) << 16 | wrap(amount, 11)
    return word_a, word_b


def dac_word(base_i, base_q, rover_i, rover_q):
    return wrap(rover_q, 16) << 48 | wrap(rover_i, 16) << 32 | wrap(base_q, 16) << 16 | wrap(base_i, 16)


def split_dac_word(word):
    return tuple(signed(word >> (16 * lane), 16) for lane in range(4))


# Combiner

def shift_round_even(value, scale):
    if scale == 0:
        return value
    quotient = value >> scale
    remainder = value - (quotient << scale)
    half = 1 << (scale - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value):
    return max(OUTPUT_MIN, min(OUTPUT_MAX, value))


def combine(tile_sums, scale):
    total = signed(sum(tile_sums), COMBINED_BITS)
    return saturate(shift_round_even(total, scale))


# Truth words

class TruthCapture:
    __slots__ = ("phase", "rover_offset", "enabled", "applied", "ramp_running", "late",
                 "slip_count", "ambiguity")

    def __init__(self, pair):
        self.phase = pair.phase
        self.rover_offset = pair.rover_offset
        self.enabled = int(pair.enabled)
        self.applied = 0
        self.ramp_running = int(pair.ramp is not None)
        self.late = pair.late
        self.slip_count = pair.slip_count
        self.ambiguity = pair.ambiguity

    def flags_word(self):
        return (self.enabled << 31 | self.applied << 30 | self.ramp_running << 29
                | self.late << 28 | wrap(self.slip_count, 8) << 20 | wrap(self.ambiguity, 20))

    def record_words(self):
        return [field(self.phase, 31, 0),
                field(self.phase, 47, 32) | field(self.rover_offset, 47, 32) << 16,
                field(self.rover_offset, 31, 0),
                self.flags_word()]

    def tile_words(self):
        return [field(self.rover_offset, 47, 32) << 48 | self.phase,
                field(self.rover_offset, 31, 0) << 32 | self.flags_word()]


# Channel pair

class SlipCommand:
    __slots__ = ("now", "sign", "quotient", "remainder", "offset", "length", "amount",
                 "armed", "overdue", "blocked")

    def __init__(self, word_a, word_b):
        self.now = field(word_a, 63, 63)
        self.sign = field(word_a, 62, 62)
        self.quotient = field(word_a, 61, 16)
        self.remainder = field(word_a, 15, 0)
        self.offset = field(word_b, 57, 32)
        self.length = field(word_b, 31, 16) + 1
        self.amount = signed(field(word_b, 10, 0), 11)
        self.armed = False
        self.overdue = False
        self.blocked = False


class Ramp:
    __slots__ = ("sign", "quotient", "remainder", "length", "index")

    def __init__(self, command):
        self.sign = command.sign
        self.quotient = command.quotient
        self.remainder = command.remainder
        self.length = command.length
        self.index = 0

    def next_increment(self):
        value = ramp_increment(self.sign, self.quotient, self.remainder, self.index)
        self.index += 1
        return value

    def finished(self):
        return self.index >= self.length


class EdgeInputs:
    __slots__ = ("load", "epoch_load", "geometry", "counter", "config_word_a", "config", "slip",
                 "nav_response")

    def __init__(self):
        self.load = False
        self.epoch_load = False
        self.geometry = None
        self.counter = 0
        self.config_word_a = False
        self.config = None
        self.slip = None
        self.nav_response = None


def product(amplitude, gain, flip):
    value = amplitude * gain
    return -value if flip else value


class Pair:
    def __init__(self, index):
        self.index = index

        # Carrier and gains
        self.phase = 0
        self.frequency = 0
        self.rate = 0
        self.base_gain = 0
        self.rover_gain = 0
        self.rover_offset = 0
        self.diff_rate = 0

        # Codes
        self.code_rate = 0
        self.diff_code_rate = 0
        self.base_code = CodeGenerator()
        self.rover_code = CodeGenerator()

        # Slips
        self.ambiguity = 0
        self.slip_count = 0
        self.late = 0
        self.slot = None
        self.ramp = None

        # Configuration and enable
        self.enabled = False
        self.config = None
        self.config_pending = False

        # Navigation window
        self.window = [0, 0]
        self.present = [False, False]
        self.window_first = 0
        self.window_active = False
        self.waiting = None

    def slot_empty(self):
        return self.slot is None

    def data_bit(self, index):
        index &= 63
        half = index >> 5
        if not self.present[half]:
            return 0
        return (self.window[half] >> (index & 31)) & 1

    def sample(self):
        base_address = field(self.phase, 31, 23)
        rover_address = field(self.phase + self.rover_offset, 31, 23)
        base_flip = self.base_code.chip() ^ self.data_bit(self.base_code.nav_bit)
        rover_flip = self.rover_code.chip() ^ self.data_bit(self.rover_code.nav_bit)
        return (product(cosine(base_address), self.base_gain, base_flip),
                product(sine(base_address), self.base_gain, base_flip),
                product(cosine(rover_address), self.rover_gain, rover_flip),
                product(sine(rover_address), self.rover_gain, rover_flip))

    def step(self, inputs):
        capture = None
        enabled_after = self.enabled
        take_config = False

        # Capture the truth fields
        if inputs.load:
            capture = TruthCapture(self)
            self.late = 0

            # Apply a waiting configuration
            if self.config_pending and inputs.config is None and all(self.present):
                enabled_after = bool(self.config[2] & 1)
                take_config = enabled_after
                self.config_pending = False
            capture.applied = int(enabled_after and inputs.epoch_load)

        if enabled_after:
            self._advance(inputs, take_config)
        self.enabled = enabled_after

        request = self._navigation(inputs, enabled_after)

        # Withdraw a waiting configuration on word A of the next
        if inputs.config_word_a:
            self.config_pending = False

        if inputs.config is not None:
            self._take_config(inputs.config)
        if inputs.slip is not None:
            self._take_slip(inputs.slip, inputs.load)
        return capture, request

    def _advance(self, inputs, take_config):
        increment = 0
        if not take_config:
            increment = self._step_slip(inputs)

        # Step the rover offset with the rates before the edge
        rover_offset = wrap(self.rover_offset + signed(self.diff_rate, DIFF_RATE_BITS) + increment,
                            PHASE_BITS)
        rover_code_rate = wrap(self.code_rate + self.diff_code_rate, CODE_FRACTION_BITS)
        self.base_code.advance(self.code_rate)
        self.rover_code.advance(rover_code_rate)

        # Load the shadows or step the carrier
        if inputs.load and inputs.epoch_load:
            geometry = inputs.geometry
            self.phase = geometry.phase
            self.frequency = geometry.frequency
            self.rate = geometry.rate
            self.base_gain = geometry.base_gain
            self.rover_gain = geometry.rover_gain
            self.code_rate = geometry.code_rate
            self.diff_rate = geometry.diff_rate
            self.diff_code_rate = geometry.diff_code_rate
        else:
            self.phase, self.frequency = advance_carrier(self.phase, self.frequency, self.rate)
        self.rover_offset = rover_offset

        # Take the state of a new configuration
        if take_config:
            word_a, word_b, word_c = self.config
            self.rover_offset = field(word_a, 63, 16)
            self.base_code.load(word_b)
            self.rover_code.load(word_c)
            self.ambiguity = 0
            self.slip_count = 0
            self.ramp = None
            self.slot = None

    def _step_slip(self, inputs):
        increment = 0
        command = self.slot
        eligible = (command is not None and command.armed
                    and (inputs.counter >= command.offset or command.overdue or inputs.load))

        # Run the ramp, holding back a due command
        if self.ramp is not None:
            increment = self.ramp.next_increment()
            if self.ramp.finished():
                self.ramp = None
            if eligible:
                command.blocked = True
                if inputs.load:
                    command.overdue = True

        # Start the armed command
        elif eligible:
            self.ramp = Ramp(command)
            increment = self.ramp.next_increment()
            if self.ramp.finished():
                self.ramp = None
            self.ambiguity = wrap(self.ambiguity + command.amount, AMBIGUITY_BITS)
            self.slip_count = wrap(self.slip_count + 1, SLIP_COUNT_BITS)
            if command.blocked:
                self.late = 1
            self.slot = None

        # Arm a waiting command on the load edge
        if inputs.load and self.slot is not None:
            self.slot.armed = True
        return increment

    def _navigation(self, inputs, clocked):
        # Take the awaited word
        if inputs.nav_response is not None:
            word, data = inputs.nav_response
            if word == self.waiting:
                half = (word - self.window_first) & 15
                if half < 2:
                    self.window[half] = data
                    self.present[half] = True
                self.waiting = None

        # Move the window on by one word
        if clocked and self.base_code.nav_bit >= 32 and self.rover_code.nav_bit >= 32:
            self.window = [self.window[1], 0]
            self.present = [self.present[1], False]
            self.window_first = wrap(self.window_first + 1, 4)
            self.base_code.nav_bit -= 32
            self.rover_code.nav_bit -= 32

        # Ask for the first missing word
        if not self.window_active or self.waiting is not None:
            return None
        for half in (0, 1):
            if not self.present[half]:
                self.waiting = wrap(self.window_first + half, 4)
                return self.waiting
        return None

    def _take_config(self, words):
        self.config = tuple(words)
        self.config_pending = True
        self.window = [0, 0]
        self.present = [False, False]
        self.window_first = field(words[0], 5, 2)
        self.window_active = True
        self.waiting = None

    def _take_slip(self, words, load):
        command = SlipCommand(*words)
        command.armed = bool(command.now) or load
        self.slot = command


# Generator

def read_pairs_per_tile(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"`define\s+PAIRS_PER_TILE\s+(\d+)", text)
    if match is None:
        raise ValueError("no default PAIRS_PER_TILE in %s" % path)
    return int(match.group(1))


def defined_pairs_per_tile(defines):
    """The pair count that a build's defines (NAME=VALUE) set, or None."""
    for define in defines or []:
        name, _, value = define.partition("=")
        if name == "PAIRS_PER_TILE":
            if not value.isdigit():
                raise ValueError("PAIRS_PER_TILE needs a number, not '%s'" % value)
            return int(value)
    return None


def truth_record_words(pair_count):
    """Words of a truth record after its header: epoch, status, four a pair, trailer."""
    return 4 * pair_count + 3


class Generator:
    def __init__(self, pairs_per_tile=PLANNED_PAIRS_PER_TILE, scale=0, log=None):
        if not 1 <= pairs_per_tile <= 8:
            raise ValueError("pairs per tile must be 1 to 8")
        self.pairs_per_tile = pairs_per_tile
        self.pair_count = TILES * pairs_per_tile
        self.pairs = [Pair(index) for index in range(self.pair_count)]
        self.scale = scale
        self.log = log
        self.edge = 0

        # Epoch path
        self.epoch = mask(EPOCH_BITS)
        self.counters = [0] * TILES
        self.pulse_edges = {}
        self.last_pulse = None
        self.number_edges = {}
        self.load_edges = {}
        self.geometry = {}
        self.records = []

        # Parameter bus deliveries
        self.config_word_a_edges = {}
        self.config_deliveries = {}
        self.slip_deliveries = {}

        # Slip scheduler
        self.slip_queue = deque()
        self.dividing = None
        self.divide_done = 0
        self.hold_until = -1
        self.in_flight_until = [-1] * self.pair_count
        self.slot_history = [deque([True] * (SLIP_FREE_EDGES + 1), maxlen=SLIP_FREE_EDGES + 1)
                             for _ in range(self.pair_count)]
        self.slips_late = 0
        self.slips_dropped = 0

        # Navigation store and fetcher
        self.nav_store = [0] * NAV_STORE_WORDS
        self.nav_pending = {}
        self.nav_responses = {}

        # Sample pipeline
        self.sample_ring = [[ZERO_SAMPLE] * self.pair_count for _ in range(8)]
        self.enable_ring = [[False] * self.pair_count for _ in range(8)]
        self.tile_sums = [ZERO_SAMPLE] * TILES
        self.port = [ZERO_SAMPLE] * TILES
        self.captured = [ZERO_SAMPLE] * TILES
        self.combined = ZERO_SAMPLE
        self.rounded = ZERO_SAMPLE
        self.transport = ZERO_SAMPLE
        self.output = ZERO_SAMPLE

    # Set-up

    def check_pair(self, pair):
        if not 0 <= pair < self.pair_count:
            raise ValueError("pair %d does not exist with %d pairs" % (pair, self.pair_count))

    def configure(self, pair, word_a, word_b, word_c, edge=None):
        """Deliver a configuration whose word C reaches the pair on the given edge."""
        self.check_pair(pair)
        edge = self.edge if edge is None else edge
        self.config_deliveries.setdefault(edge, []).append((pair, (word_a, word_b, word_c)))

        # Send word A ahead, but not into the past
        word_a_edge = max(edge - CONFIG_WORD_A_LEAD, self.edge)
        self.config_word_a_edges.setdefault(word_a_edge, set()).add(pair)

    def set_geometry(self, epoch, pair, words):
        self.check_pair(pair)
        self.geometry.setdefault(epoch, {})[pair] = Geometry(words)

    def pulse(self, edge, load=True):
        if edge < self.edge or edge in self.pulse_edges:
            raise ValueError("epoch pulse at edge %d is in the past or repeated" % edge)
        self.pulse_edges[edge] = bool(load)

    def add_slip(self, word0, word1):
        self.slip_queue.append(parse_slip_event(word0, word1))

    def write_nav(self, pair, word, data):
        self.check_pair(pair)
        self.nav_store[NAV_WORDS_PER_PAIR * pair + word] = wrap(data, 32)

    # Edge

    def step(self):
        edge = self.edge
        self._schedule_slips(edge)

        # Advance the epoch path
        if edge in self.pulse_edges:
            self.number_edges[edge + EPOCH_NUMBER_EDGE] = self.pulse_edges.pop(edge)
        load_edge = self.load_edges.pop(edge, None)
        if edge in self.number_edges:
            epoch_load = self.number_edges.pop(edge)
            self.epoch = wrap(self.epoch + 1, EPOCH_BITS)
            self.load_edges[edge + LOAD_EDGE - EPOCH_NUMBER_EDGE] = (self.epoch, epoch_load)
            self.hold_until = edge + LOAD_EDGE - EPOCH_NUMBER_EDGE + SLIP_FREE_EDGES
            if self.log:
                self.log("edge %d: epoch %d starts, load %d" % (edge, self.epoch, epoch_load))

        captures, requests = self._step_pairs(edge, load_edge)
        if load_edge is not None:
            self.records.append((edge, load_edge[0], int(load_edge[1]), captures))

        # Clear or count the sample counters
        for tile in range(TILES):
            if load_edge is not None:
                self.counters[tile] = 0
            else:
                self.counters[tile] = wrap(self.counters[tile] + 1, COUNTER_BITS)

        self._fetch_nav(edge, requests)
        self._step_pipeline(edge)
        self.edge += 1
        return dac_word(*self.output)

    def run(self, cycles):
        return [self.step() for _ in range(cycles)]

    def _step_pairs(self, edge, load_edge):
        word_a_pairs = self.config_word_a_edges.pop(edge, set())
        configs = dict(self.config_deliveries.pop(edge, []))
        slips = dict(self.slip_deliveries.pop(edge, []))
        responses = {pair: (word, data) for pair, word, data in self.nav_responses.pop(edge, [])}
        shadows = {}
        if load_edge is not None and load_edge[1]:
            shadows = self.geometry.get(load_edge[0], {})

        captures = []
        requests = {}
        for pair in self.pairs:
            inputs = EdgeInputs()
            inputs.counter = self.counters[pair.index // self.pairs_per_tile]
            if load_edge is not None:
                inputs.load = True
                inputs.epoch_load = load_edge[1]
                inputs.geometry = shadows.get(pair.index)
            inputs.config_word_a = pair.index in word_a_pairs
            inputs.config = configs.get(pair.index)
            inputs.slip = slips.get(pair.index)
            inputs.nav_response = responses.get(pair.index)
            if inputs.load and inputs.epoch_load and inputs.geometry is None:
                if pair.enabled or (pair.config_pending and pair.config[2] & 1):
                    raise ValueError("no geometry for pair %d in epoch %d" % (pair.index, load_edge[0]))
                inputs.geometry = Geometry([0, 0, 0, 0])

            capture, request = pair.step(inputs)
            if capture is not None:
                captures.append(capture)
            if request is not None:
                requests[pair.index] = request
            self.slot_history[pair.index].append(pair.slot_empty())
        return captures, requests

    def _slot_free(self, pair, edge):
        return self.slot_history[pair][0] and edge > self.in_flight_until[pair]

    def _schedule_slips(self, edge):
        # Send a divided command
        if self.dividing is not None:
            if edge < self.divide_done:
                return
            event = self.dividing
            self.dividing = None
            decision = slip_decision(self.epoch, event.start_epoch)
            sign, quotient, remainder = slip_division(event.amount, event.length)
            offset = event.offset if decision.keep_offset else 0
            words = slip_command_words(decision.now, sign, quotient, remainder, offset,
                                       event.length, event.amount)
            arrival = edge + SLIP_BUS_EDGES
            self.slip_deliveries.setdefault(arrival, []).append((event.pair, words))
            self.in_flight_until[event.pair] = arrival + SLIP_FREE_EDGES
            if decision.late:
                self.slips_late += 1
            if self.log:
                self.log("edge %d: slip for pair %d sent, now %d, offset %d, late %d"
                         % (edge, event.pair, decision.now, offset, int(decision.late)))
            return

        # Take the event at the head of the queue
        # Hold off from the epoch number change until the new enables are seen, so
        # that an event for a pair enabled by this strobe is not dropped.
        if not self.slip_queue or edge <= self.hold_until:
            return
        event = self.slip_queue[0]
        if not slip_decision(self.epoch, event.start_epoch).send:
            return
        if event.pair >= self.pair_count or not self.pairs[event.pair].enabled:
            self.slip_queue.popleft()
            self.slips_dropped += 1
            if self.log:
                self.log("edge %d: slip for disabled pair %d dropped" % (edge, event.pair))
            return
        if not self._slot_free(event.pair, edge):
            return
        self.slip_queue.popleft()
        self.dividing = event
        self.divide_done = edge + DIVIDE_CYCLES

    def _fetch_nav(self, edge, requests):
        # Serve the lowest waiting pair
        waiting = [pair for pair, (word, asked) in self.nav_pending.items() if asked < edge]
        if waiting:
            pair = min(waiting)
            word, _ = self.nav_pending.pop(pair)
            data = self.nav_store[NAV_WORDS_PER_PAIR * pair + word]
            if data is None:
                raise ValueError("navigation word %d of pair %d is read, but the memory test left it undefined"
                                 % (word, pair))
            self.nav_responses.setdefault(edge + NAV_SERVE_EDGES, []).append((pair, word, data))

        # Hold the newest request of each pair
        for pair, word in requests.items():
            self.nav_pending[pair] = (word, edge)

    def _step_pipeline(self, edge):
        slot = edge % 8
        self.sample_ring[slot] = [pair.sample() if pair.enabled else ZERO_SAMPLE for pair in self.pairs]
        self.enable_ring[slot] = [pair.enabled for pair in self.pairs]
        oldest = (edge - SUM_DELAY) % 8
        previous = (edge - 1) % 8

        # Sum the unmasked pairs of each tile
        tile_sums = []
        for tile in range(TILES):
            totals = [0, 0, 0, 0]
            for local in range(self.pairs_per_tile):
                pair = tile * self.pairs_per_tile + local
                if self.enable_ring[previous][pair] and self.enable_ring[oldest][pair]:
                    sample = self.sample_ring[oldest][pair]
                    for lane in range(4):
                        totals[lane] += sample[lane]
            tile_sums.append(tuple(signed(total, PARTIAL_SUM_BITS) for total in totals))

        # Shift the combiner stages
        self.output = self.transport
        self.transport = self.rounded
        self.rounded = tuple(combine([value], self.scale) for value in self.combined)
        self.combined = tuple(signed(sum(tile[lane] for tile in self.captured), COMBINED_BITS)
                              for lane in range(4))
        self.captured = self.port
        self.port = self.tile_sums
        self.tile_sums = tile_sums

    # Memory self-test

    def mem_test_conditions(self, banks_in_use=0):
        """Clauses of the admission rule, each a count; the banks are the host's and come from outside."""
        return MemTestConditions(
            pairs_enabled=sum(pair.enabled for pair in self.pairs),
            configs_pending=(sum(len(deliveries) for deliveries in self.config_deliveries.values())
                             + sum(pair.config_pending for pair in self.pairs)),
            banks_in_use=banks_in_use,
            slip_events=len(self.slip_queue),
            scheduler_command=int(self.dividing is not None),
            bus_words=sum(len(deliveries) for deliveries in self.slip_deliveries.values()),
            nav_requests=len(self.nav_pending) + sum(len(responses) for responses in self.nav_responses.values()))

    def memory_test(self, header=None, words_after_header=0, banks_in_use=0, memories=None):
        """The packet that answers MEM_TEST: an error packet, or the result after the test's effects."""
        header = MEM_TEST_HEADER if header is None else header
        admitted = mem_test_admitted(self.mem_test_conditions(banks_in_use))
        code = mem_test_error_code(header, words_after_header, admitted)
        if code:
            return error_packet(code, header)
        results = run_memory_test(fault_free_memories() if memories is None else memories)

        # Leave every memory undefined until the host writes it again
        self.nav_store = [None] * NAV_STORE_WORDS
        self.geometry = {}
        if self.log:
            self.log("edge %d: memory test taken, %d memories fail" % (self.edge, sum(r.fail for r in results)))
        return result_packet(results)


# Memory self-test

MEM_TEST_OPCODE = 10
MEM_TEST_HEADER = 0xCA00_0000
MEM_TEST_REFUSED = 6
LISTED_OPCODES = (1, 2, 3, 4, 5, 6, 7, 8, MEM_TEST_OPCODE)
ERROR_HEADER = 0xD300_0002
RESULT_HEADER = 0xD400_0008

# Memory numbers, instances and widths
MEMORIES = (("u_geo_queue_a", 64), ("u_geo_queue_b", 64), ("u_diff_table", 64),
            ("u_slip_queue", 32), ("u_nav_buffer_a", 32), ("u_nav_buffer_b", 32))
MEMORY_WORDS = 256
FAIL_COUNT_LIMIT = 255

# Cycles of the test around its operations
MEM_TEST_RAISE_CYCLES = 4
MEM_TEST_DRAIN_CYCLES = 6
MEM_TEST_LOWER_CYCLES = 4
MEM_TEST_CLOSE_CYCLES = 2

# March C- elements of backgrounds 0 and 1: element, order, (write, inverted) steps
MARCH_ELEMENTS = (
    (0, "up", ((True, False),)),
    (1, "up", ((False, False), (True, True))),
    (2, "up", ((False, True), (True, False))),
    (3, "down", ((False, False), (True, True))),
    (4, "down", ((False, True), (True, False))),
    (5, "up", ((False, False),)),
)
WORD_MASK = mask(64)

MemoryOperation = namedtuple("MemoryOperation", "background element address write data write_mask")
MemoryResult = namedtuple("MemoryResult", "fail address element background count")
MEMORY_PASSED = MemoryResult(0, 0, 0, 0, 0)
MemTestConditions = namedtuple("MemTestConditions", "pairs_enabled configs_pending banks_in_use slip_events "
                                                    "scheduler_command bus_words nav_requests")


def background_word(background, address):
    """D(a) as 64 bits; a 32-bit memory takes bits 31:0. Background 2 starts from background 1's."""
    if background == 0:
        return 0
    return WORD_MASK if (address ^ (address >> 1)) & 1 else 0


def bit_mask(address):
    return 0x5555_5555_5555_5555 if address % 2 == 0 else 0xAAAA_AAAA_AAAA_AAAA


def march_addresses(order):
    return range(MEMORY_WORDS) if order == "up" else range(MEMORY_WORDS - 1, -1, -1)


def mem_test_operations():
    """Every operation in test order; data is the word written or the word that a read expects."""
    for background in (0, 1):
        for element, order, steps in MARCH_ELEMENTS:
            for address in march_addresses(order):
                word = background_word(background, address)
                for write, inverted in steps:
                    yield MemoryOperation(background, element, address, write,
                                          word ^ WORD_MASK if inverted else word, WORD_MASK)

    # Bit-mask pass: write the inverse through M(a), then read back D ^ M
    for address in march_addresses("up"):
        word = background_word(1, address)
        yield MemoryOperation(2, 0, address, True, word ^ WORD_MASK, bit_mask(address))
        yield MemoryOperation(2, 0, address, False, word ^ bit_mask(address), WORD_MASK)
    for address in march_addresses("down"):
        yield MemoryOperation(2, 1, address, False, background_word(1, address) ^ bit_mask(address), WORD_MASK)


MEM_TEST_OPERATIONS = sum(1 for _ in mem_test_operations())
MEM_TEST_CYCLES = (MEM_TEST_RAISE_CYCLES + MEM_TEST_OPERATIONS + MEM_TEST_DRAIN_CYCLES
                   + MEM_TEST_LOWER_CYCLES + MEM_TEST_CLOSE_CYCLES)


class TestMemory:
    """One SRAM as the test sees it, with at most one planted fault."""

    def __init__(self, width, fill=0):
        self.width = width
        self.words = [wrap(fill, width)] * MEMORY_WORDS
        self.stuck_data = None
        self.stuck_address = None
        self.mask_ignored = False

    def _row(self, address):
        if self.stuck_address is not None:
            bit, level = self.stuck_address
            address = address & ~(1 << bit) | level << bit
        return address

    def write(self, address, data, write_mask):
        if self.mask_ignored:
            write_mask = WORD_MASK
        write_mask = wrap(write_mask, self.width)
        row = self._row(address)
        self.words[row] = self.words[row] & ~write_mask | wrap(data, self.width) & write_mask

    def read(self, address):
        value = self.words[self._row(address)]
        if self.stuck_data is not None:
            bit, level = self.stuck_data
            value = value & ~(1 << bit) | level << bit
        return value


def fault_free_memories():
    return [TestMemory(width) for _, width in MEMORIES]


def run_memory_test(memories):
    first = [None] * len(memories)
    counts = [0] * len(memories)
    for operation in mem_test_operations():
        for index, memory in enumerate(memories):
            if operation.write:
                memory.write(operation.address, operation.data, operation.write_mask)
            elif memory.read(operation.address) != wrap(operation.data, memory.width):
                counts[index] = min(counts[index] + 1, FAIL_COUNT_LIMIT)
                if first[index] is None:
                    first[index] = operation
    return [MEMORY_PASSED if operation is None
            else MemoryResult(1, operation.address, operation.element, operation.background, count)
            for operation, count in zip(first, counts)]


def result_words(results, cycles=MEM_TEST_CYCLES):
    """Words of the type 4 packet after its header."""
    summary = 0
    memory_words = []
    for index, result in enumerate(results):
        summary |= result.fail << index
        memory_words.append(result.fail << 31 | result.background << 28 | result.element << 24
                            | result.address << 16 | result.count)
    return [summary, cycles] + memory_words


def result_packet(results):
    return [RESULT_HEADER] + result_words(results)


def parse_result_words(words):
    return [MemoryResult(field(word, 31, 31), field(word, 23, 16), field(word, 26, 24), field(word, 29, 28),
                         field(word, 7, 0))
            for word in words[2:2 + len(MEMORIES)]]


def result_lines(results):
    return ["MEM_TEST memory %d fail %d address %d element %d background %d count %d"
            % (index, result.fail, result.address, result.element, result.background, result.count)
            for index, result in enumerate(results)]


def mem_test_admitted(conditions):
    return not any(conditions)


def mem_test_error_code(header, words_after_header=0, admitted=True):
    """Code of the error packet that answers a MEM_TEST header, or 0 when the test runs."""
    opcode = field(header, 27, 24)
    if field(header, 31, 28) != 0xC or opcode not in LISTED_OPCODES:
        return 1
    if opcode != MEM_TEST_OPCODE:
        raise ValueError("only the MEM_TEST header is decoded here, not opcode %d" % opcode)
    if field(header, 11, 0) != 0 or words_after_header != 0:
        return 2
    if field(header, 23, 12) != 0:
        return 3
    return 0 if admitted else MEM_TEST_REFUSED


def error_packet(code, header):
    return [ERROR_HEADER, code, header]
# Scenarios

def load_scenario(path, pairs_per_tile, log=None):
    with open(path) as handle:
        scenario = json.load(handle)
    generator = Generator(pairs_per_tile, parse_number(scenario.get("scale", 0)), log)
    if not 0 <= generator.scale <= 7:
        raise ValueError("scale must be 0 to 7")

    # Configure the pairs
    for entry in scenario.get("pairs", []):
        pair = parse_number(entry["pair"])
        words = [parse_number(word) for word in entry["config"]]
        generator.configure(pair, *words, edge=parse_number(entry.get("config_cycle", 0)))
        for epoch, geometry in enumerate(entry.get("geometry", [])):
            generator.set_geometry(epoch, pair, [parse_number(word) for word in geometry])
        for word, data in enumerate(entry.get("navigation", [])):
            generator.write_nav(pair, word, parse_number(data))

    # Place the epoch pulses
    previous = None
    for epoch in scenario.get("epochs", []):
        cycle = parse_number(epoch["cycle"])
        if previous is not None and cycle < previous + 2:
            raise ValueError("epoch pulses at %d and %d are too close" % (previous, cycle))
        generator.pulse(cycle, epoch.get("load", True))
        previous = cycle

    # Queue the slip events
    for slip in scenario.get("slips", []):
        words = slip_event_words(parse_number(slip["pair"]), parse_number(slip["start_epoch"]),
                                 parse_number(slip["offset"]), parse_number(slip["amount"]),
                                 parse_number(slip["length"]))
        generator.add_slip(*words)
    return generator


def default_pairs_per_tile():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    path = os.path.join(root, "rtl", "cpg_config.vh")
    if os.path.exists(path):
        return read_pairs_per_tile(path), path
    return PLANNED_PAIRS_PER_TILE, None


# Command line

def command_sine(arguments):
    print("address sine cosine")
    for address in range(TABLE_SIZE):
        print("%3d %4d %4d" % (address, sine(address), cosine(address)))


def command_chips(arguments):
    g2_start = parse_number(arguments.g2)
    if not 0 <= g2_start <= CODE_MASK:
        raise ValueError("G2 start state must be 10 bits")
    chips = gold_chips(g2_start, arguments.count)
    first_ten = int("".join(str(chip) for chip in chips[:10]), 2) if len(chips) >= 10 else None
    print("G2 start %04o (octal), stage 1 in bit 0" % g2_start)
    print("chips %s" % "".join(str(chip) for chip in chips))
    if first_ten is not None:
        print("first 10 chips %04o (octal)" % first_ten)


def command_ramp(arguments):
    sign, quotient, remainder = slip_division(arguments.amount, arguments.length)
    print("amount %d half cycles, length %d samples" % (arguments.amount, arguments.length))
    print("sign %d quotient %d remainder %d" % (sign, quotient, remainder))
    increments = ramp_increments(arguments.amount, arguments.length)
    if arguments.all:
        for index, increment in enumerate(increments):
            print("%5d %d" % (index, increment))
    else:
        if remainder:
            print("samples 0 to %d add %d" % (remainder - 1, increments[0]))
        if remainder < arguments.length:
            print("samples %d to %d add %d" % (remainder, arguments.length - 1, increments[-1]))
    print("total %d (amount * 2^31 = %d)" % (sum(increments), arguments.amount * HALF_CYCLE))


def build_pairs_per_tile(arguments, log):
    pairs_per_tile = arguments.pairs_per_tile
    if pairs_per_tile is None:
        pairs_per_tile = defined_pairs_per_tile(arguments.define)
        if pairs_per_tile is not None:
            log("%d pairs per tile from the define" % pairs_per_tile)
    if pairs_per_tile is None:
        pairs_per_tile, source = default_pairs_per_tile()
        if source is None:
            log("rtl/cpg_config.vh not found, using the planned %d pairs per tile" % pairs_per_tile)
        else:
            log("%d pairs per tile from %s" % (pairs_per_tile, source))
    return pairs_per_tile


def command_size(arguments):
    pairs_per_tile = build_pairs_per_tile(arguments, lambda message: print(message, file=sys.stderr))
    pairs = TILES * pairs_per_tile
    print("model size: %d pairs, truth records of %d words" % (pairs, truth_record_words(pairs)))


def command_run(arguments):
    def log(message):
        print(message, file=sys.stderr)

    pairs_per_tile = build_pairs_per_tile(arguments, log)
    generator = load_scenario(arguments.scenario, pairs_per_tile, log)
    log("running %s for %d cycles" % (arguments.scenario, arguments.cycles))

    print("edge dac_data base_i base_q rover_i rover_q")
    for _ in range(arguments.cycles):
        edge = generator.edge
        word = generator.step()
        print("%d %016x %d %d %d %d" % ((edge, word) + split_dac_word(word)))
        if arguments.truth and generator.records and generator.records[-1][0] == edge:
            _, epoch, applied, captures = generator.records[-1]
            for index, capture in enumerate(captures):
                print("truth %d epoch %d applied %d pair %d %s"
                      % (edge, epoch, applied, index,
                         " ".join("%08x" % word for word in capture.record_words())))
    log("done: %d records, %d slips late, %d slips dropped"
        % (len(generator.records), generator.slips_late, generator.slips_dropped))


def parse_fault(text, what):
    try:
        memory, bit, level = (int(part, 0) for part in text.split(":"))
    except ValueError:
        raise ValueError("%s needs MEMORY:BIT:VALUE, not '%s'" % (what, text))
    if not 0 <= memory < len(MEMORIES):
        raise ValueError("%s: memory %d does not exist" % (what, memory))
    if level not in (0, 1):
        raise ValueError("%s: a stuck value is 0 or 1" % what)
    return memory, bit, level


def command_mem_test(arguments):
    memories = fault_free_memories()
    if arguments.stuck_data:
        memory, bit, level = parse_fault(arguments.stuck_data, "--stuck-data")
        if not 0 <= bit < memories[memory].width:
            raise ValueError("--stuck-data: memory %d has no data bit %d" % (memory, bit))
        memories[memory].stuck_data = (bit, level)
        print("planted: read data bit %d of memory %d stuck at %d" % (bit, memory, level))
    if arguments.stuck_address:
        memory, bit, level = parse_fault(arguments.stuck_address, "--stuck-address")
        if not 0 <= bit < 8:
            raise ValueError("--stuck-address: an address has bits 0 to 7")
        memories[memory].stuck_address = (bit, level)
        print("planted: address bit %d of memory %d stuck at %d" % (bit, memory, level))
    if arguments.mask_ignored is not None:
        if not 0 <= arguments.mask_ignored < len(MEMORIES):
            raise ValueError("--mask-ignored: memory %d does not exist" % arguments.mask_ignored)
        memories[arguments.mask_ignored].mask_ignored = True
        print("planted: memory %d ignores its bit mask" % arguments.mask_ignored)
    results = run_memory_test(memories)
    print("%d operations, %d cycles" % (MEM_TEST_OPERATIONS, MEM_TEST_CYCLES))
    for line in result_lines(results):
        print(line)
    print("packet %s" % " ".join("%08x" % word for word in result_packet(results)))
def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-exact reference model of the Petrel-CPG signal path.")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("sine", help="print the sine and cosine tables")

    chips = commands.add_parser("chips", help="print the first chips of a Gold code")
    chips.add_argument("--g2", required=True, help="G2 start state, stage 1 in bit 0 (0o or 0x prefix allowed)")
    chips.add_argument("--count", type=int, default=10, help="number of chips (default 10)")

    ramp = commands.add_parser("ramp", help="print the increments of a slip ramp")
    ramp.add_argument("--amount", type=int, required=True, help="amount in half cycles, -1024 to 1023")
    ramp.add_argument("--length", type=int, required=True, help="ramp length in samples, 1 to 65536")
    ramp.add_argument("--all", action="store_true", help="print every increment")

    run = commands.add_parser(
        "run", help="print the DAC words of a scenario",
        description="Print dac_data after every edge, edge 0 being the first edge after reset. "
                    "The scenario holds scale; pairs, each with pair, config_cycle, config "
                    "(words A, B and C), geometry (for each epoch, geometry words 0, 1 and 2 "
                    "and the differential word) and navigation (the pair's 16 words); epochs, "
                    "each with cycle (the first edge that samples epoch_pulse high) and load; "
                    "and slips, each with pair, start_epoch, offset, amount and length.")
    run.add_argument("scenario", help="scenario file (JSON)")
    run.add_argument("--cycles", type=int, required=True, help="number of sample edges")
    run.add_argument("--truth", action="store_true", help="also print the truth words of each strobe")
    run.add_argument("--pairs-per-tile", type=int, help="default: from --define, else rtl/cpg_config.vh")
    run.add_argument("--define", action="append", metavar="NAME=VALUE",
                     help="a define of the build, such as PAIRS_PER_TILE=3")

    size = commands.add_parser("size", help="print the pair count and the truth record length of a build")
    size.add_argument("--pairs-per-tile", type=int, help="default: from --define, else rtl/cpg_config.vh")
    size.add_argument("--define", action="append", metavar="NAME=VALUE",
                      help="a define of the build, such as PAIRS_PER_TILE=3")

    mem_test = commands.add_parser(
        "mem-test", help="print the result packet of the memory self-test",
        description="Run the memory self-test on fault-free memories, or with one planted fault, and print "
                    "each memory's result line and the type 4 packet. Memories are numbered 0 to 5 as in "
                    "the result packet.")
    mem_test.add_argument("--stuck-data", metavar="MEMORY:BIT:VALUE", help="a read data bit stuck at 0 or 1")
    mem_test.add_argument("--stuck-address", metavar="MEMORY:BIT:VALUE", help="an address bit stuck at 0 or 1")
    mem_test.add_argument("--mask-ignored", type=int, metavar="MEMORY", help="a memory whose writes ignore the bit mask")

    arguments = parser.parse_args(argv)

    # Stop quietly when the reader closes the pipe early
    if hasattr(signal, "SIGPIPE"):
        signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    handlers = {"sine": command_sine, "chips": command_chips, "ramp": command_ramp, "run": command_run,
                "size": command_size, "mem-test": command_mem_test}
    try:
        handlers[arguments.command](arguments)
    except ValueError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
