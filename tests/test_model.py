# Reference model tests

import json
import math
import os
import random
import subprocess
import sys
from fractions import Fraction

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL = os.path.join(ROOT, "model", "cpg_model.py")
CASE = os.path.join(ROOT, "tests", "cases", "two_pairs.json")
sys.path.insert(0, os.path.join(ROOT, "model"))

import cpg_model as model  # noqa: E402


# Independent G2 generator

def shift_g2(state):
    feedback = 0
    for stage in (2, 3, 6, 8, 9, 10):
        feedback ^= (state >> (stage - 1)) & 1
    return ((state << 1) | feedback) & 0x3FF


def selector_chips(tap_a, tap_b, count):
    state = 0x3FF
    chips = []
    for _ in range(count):
        chips.append(((state >> (tap_a - 1)) ^ (state >> (tap_b - 1))) & 1)
        state = shift_g2(state)
    return chips


def g2_start_from_taps(tap_a, tap_b):
    # Place the selector's first ten outputs so that stage 10 sends them out in order
    state = 0
    for index, chip in enumerate(selector_chips(tap_a, tap_b, 10)):
        state |= chip << (9 - index)
    return state


# Independent sums of floors

def floor_sum(count, modulus, slope, start):
    total = 0
    quotient, slope = divmod(slope, modulus)
    total += quotient * count * (count - 1) // 2
    quotient, start = divmod(start, modulus)
    total += quotient * count
    while True:
        if slope >= modulus:
            total += count * (count - 1) // 2 * (slope // modulus)
            slope %= modulus
        if start >= modulus:
            total += count * (start // modulus)
            start %= modulus
        top = slope * count + start
        if top < modulus:
            return total
        count, start = divmod(top, modulus)
        modulus, slope = slope, modulus


def closed_form_phase(phase, frequency, rate, samples):
    steps = floor_sum(samples, 1 << 24, rate, frequency)
    return (phase + steps) % (1 << 48)


def reference_round(value, scale):
    rounded = round(Fraction(value, 1 << scale))
    return max(-32768, min(32767, rounded))


def load_case():
    with open(CASE) as handle:
        return json.load(handle)


def write_case(tmp_path, scenario):
    path = tmp_path / "case.json"
    path.write_text(json.dumps(scenario))
    return str(path)


# Sine and cosine tables

def test_table_range():
    assert len(model.SINE_TABLE) == 512
    assert min(model.SINE_TABLE) == -127
    assert max(model.SINE_TABLE) == 127
    assert all(-127 <= value <= 127 for value in model.SINE_TABLE)


def test_table_quarter_wave_symmetry():
    for address in range(256):
        assert model.sine(address) == model.sine(255 - address)
        assert model.sine(address + 256) == -model.sine(address)
    for address in range(512):
        assert model.cosine(address) == model.sine((address + 128) % 512)
        assert model.cosine(address) == model.cosine(511 - address)


def test_table_values():
    assert model.sine(0) == 1
    assert model.sine(127) == 127
    assert model.sine(128) == 127
    assert model.sine(256) == -1
    assert model.cosine(0) == 127
    assert model.cosine(255) == -127
    for address in range(512):
        exact = 127 * math.sin(2 * math.pi * (address + 0.5) / 512)
        assert abs(model.sine(address) - exact) <= 0.5


def test_table_has_no_rounding_ties():
    # Keep float rounding exact by staying clear of every .5
    for address in range(512):
        exact = abs(127 * math.sin(2 * math.pi * (address + 0.5) / 512))
        assert abs(exact - math.floor(exact) - 0.5) > 1e-3


# Gold codes

@pytest.mark.parametrize("prn, taps, chips, octal", [
    pytest.param(1, (2, 6), "1100100000", 0o1440, id="prn1"),
    pytest.param(2, (3, 7), "1110010000", 0o1620, id="prn2"),
])
def test_prn_first_chips(prn, taps, chips, octal):
    g2_start = g2_start_from_taps(*taps)
    first = model.gold_chips(g2_start, 10)
    assert "".join(str(chip) for chip in first) == chips
    assert int(chips, 2) == octal


@pytest.mark.parametrize("taps", [(2, 6), (3, 7)])
def test_g2_start_matches_selector_over_period(taps):
    g2_start = g2_start_from_taps(*taps)
    state = g2_start
    stage10 = []
    for _ in range(2 * 1023):
        stage10.append(state >> 9)
        state = model.shift_code_register(state, model.G2_TAPS)
    assert stage10 == selector_chips(taps[0], taps[1], 2 * 1023)


def test_code_period_is_1023_chips():
    state = 0x3FF
    for shifts in range(1, 1024):
        state = model.shift_code_register(state, model.G1_TAPS)
        if state == 0x3FF:
            break
    assert shifts == 1023
    chips = model.gold_chips(g2_start_from_taps(2, 6), 3 * 1023)
    assert chips[:1023] == chips[1023:2046] == chips[2046:]
    assert chips[:1023] != chips[1:1024]


def test_code_generator_periods_and_navigation_bit():
    g2_start = g2_start_from_taps(2, 6)
    generator = model.CodeGenerator()
    generator.load(model.code_state_word(0x3FF, g2_start, 0, 0, 3))
    expected = model.gold_chips(g2_start, 1023)
    half_chip_rate = 1 << 31

    # Step two samples a chip through one code period
    for chip_index in range(1023):
        assert generator.chip() == expected[chip_index]
        generator.advance(half_chip_rate)
        generator.advance(half_chip_rate)
    assert (generator.g1, generator.period, generator.nav_bit) == (0x3FF, 1, 3)

    # Step through the rest of twenty periods
    for _ in range(19 * 1023 * 2):
        generator.advance(half_chip_rate)
    assert (generator.period, generator.nav_bit, generator.g2) == (0, 4, g2_start)


# Slip ramps

RAMP_CASES = [(1, 1), (-1, 1), (1023, 1), (-1024, 1), (1023, 65536), (-1024, 65536),
              (1, 65536), (-1, 65536), (2, 100), (-3, 7), (1023, 3), (-1024, 65535),
              (1, 3), (-1024, 3), (512, 4096)]
random.seed(20)
RAMP_CASES += [(random.choice([-1, 1]) * random.randint(1, 1023), random.randint(1, 65536))
               for _ in range(40)]


@pytest.mark.parametrize("amount, length", RAMP_CASES)
def test_ramp_total_is_exact(amount, length):
    sign, quotient, remainder = model.slip_division(amount, length)
    increments = model.ramp_increments(amount, length)
    assert len(increments) == length
    assert sum(increments) == amount * (1 << 31)
    assert sign == (amount < 0)
    magnitudes = [abs(value) for value in increments]
    assert magnitudes == [quotient + 1] * remainder + [quotient] * (length - remainder)
    assert all((value < 0) == (amount < 0) for value in increments if value)


def test_divider_matches_integer_division():
    rng = random.Random(7)
    cases = [(1 << 41, 1), (1 << 41, 65536), (1 << 31, 3), ((1 << 42) - 1, 1), (0, 5)]
    cases += [(rng.randint(1, 1024) << 31, rng.randint(1, 65536)) for _ in range(500)]
    for dividend, divisor in cases:
        assert model.divide_radix4(dividend, divisor) == divmod(dividend, divisor)


@pytest.mark.parametrize("amount, length", [(0, 10), (1024, 10), (-1025, 10), (5, 0), (5, 65537)])
def test_slip_limits_are_refused(amount, length):
    with pytest.raises(ValueError):
        model.slip_division(amount, length)


def test_slip_words_round_trip():
    for pair, start, offset, amount, length in [(0, 0, 0, 1, 1), (19, 63, (1 << 26) - 1, -1024, 65536),
                                                (7, 12, 10, 1023, 100)]:
        event = model.parse_slip_event(*model.slip_event_words(pair, start, offset, amount, length))
        assert event == (pair, start, offset, amount, length)
        sign, quotient, remainder = model.slip_division(amount, length)
        command = model.SlipCommand(*model.slip_command_words(1, sign, quotient, remainder,
                                                              offset, length, amount))
        assert (command.now, command.sign, command.quotient, command.remainder) == (1, sign, quotient, remainder)
        assert (command.offset, command.length, command.amount) == (offset, length, amount)


def test_slip_decision_by_distance():
    for epoch in (0xFFFFFFFF, 0, 62, 63, 64, 1000):
        for distance in range(64):
            start = (epoch + 1 + distance) % 64
            decision = model.slip_decision(epoch, start)
            assert decision.distance == distance
            if distance == 0:
                assert (decision.send, decision.now, decision.keep_offset, decision.late) == (True, 0, True, False)
            elif distance == 63:
                assert (decision.send, decision.now, decision.keep_offset, decision.late) == (True, 1, True, True)
            elif distance >= 32:
                assert (decision.send, decision.now, decision.keep_offset, decision.late) == (True, 1, False, True)
            else:
                assert not decision.send


# Combiner

@pytest.mark.parametrize("scale", range(8))
def test_round_half_to_even(scale):
    rng = random.Random(scale)
    values = list(range(-2000, 2001))
    values += [rng.randint(-(1 << 20), (1 << 20) - 1) for _ in range(2000)]
    values += [(2 * k + 1) << scale >> 1 for k in range(-50, 50)] if scale else []
    for value in values:
        assert model.combine([value], scale) == reference_round(value, scale)


def test_round_ties():
    for value, scale, expected in [(6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2), (1, 1, 0),
                                   (3, 1, 2), (-1, 1, 0), (-3, 1, -2), (64, 7, 0), (192, 7, 2),
                                   (-64, 7, 0), (-192, 7, -2)]:
        assert model.combine([value], scale) == expected


@pytest.mark.parametrize("scale", range(8))
def test_saturation_at_both_ends(scale):
    largest = (1 << 20) - 1
    smallest = -(1 << 20)
    assert model.combine([largest], scale) == reference_round(largest, scale)
    assert model.combine([smallest], scale) == reference_round(smallest, scale)

    # Reach the output ends where the 21-bit sum allows
    if scale <= 4:
        assert model.combine([largest], scale) == 32767
        assert model.combine([smallest], scale) == -32768
    if scale <= 5:
        assert model.combine([32767 << scale], scale) == 32767
        assert model.combine([-(32768 << scale)], scale) == -32768
    if 1 <= scale <= 4:
        tie_above = (32767 << scale) + (1 << (scale - 1))
        tie_below = -(32768 << scale) - (1 << (scale - 1))
        assert model.combine([tie_above], scale) == 32767
        assert model.combine([tie_below], scale) == -32768
        assert model.combine([tie_above - 1], scale) == 32767
        assert model.combine([tie_below - 1], scale) == -32768
    if scale >= 6:
        assert model.combine([largest], scale) == 1 << (20 - scale)
        assert model.combine([smallest], scale) == -(1 << (20 - scale))


# Carrier

CARRIER_CASES = [
    (0x0000_1234_5678, 0x0006_FC58_AB92_C062, -3, 100000),
    (0xFFFF_FFFF_0000, (5 << 24) + 123, 7, 50000),
    (0x0000_0000_0010, -(5 << 24) + 123, -7, 50000),
    (0x1234_5678_9ABC, (1 << 55) - (1 << 40), -(1 << 23), 3000),
    (0, 0, 1, 200000),
    (0x8000_0000_0000, -(1 << 54), (1 << 23) - 1, 20000),
    (0x0000_0000_0001, 0x0000_0000_00FF_FFFF, 0, 70000),
]


@pytest.mark.parametrize("phase, frequency, rate, samples", CARRIER_CASES)
def test_phase_matches_closed_form(phase, frequency, rate, samples):
    state_phase = phase
    state_frequency = frequency % (1 << 56)
    for _ in range(samples):
        state_phase, state_frequency = model.advance_carrier(state_phase, state_frequency, rate % (1 << 24))
    assert state_frequency == (frequency + samples * rate) % (1 << 56)
    assert state_phase == closed_form_phase(phase, frequency, rate, samples)
    if rate == 0:
        assert state_phase == (phase + samples * (frequency >> 24)) % (1 << 48)


def test_phase_matches_quadratic_form():
    phase = 0x0100_0000_0000
    frequency = 0x0000_1234 << 24
    rate = 1 << 20
    samples = 16 * 4096
    state_phase, state_frequency = phase, frequency
    for _ in range(samples):
        state_phase, state_frequency = model.advance_carrier(state_phase, state_frequency, rate)
    dropped = (samples // 16) * 120 * (1 << 20)
    exact = samples * frequency + rate * samples * (samples - 1) // 2 - dropped
    assert exact % (1 << 24) == 0
    assert state_phase == (phase + exact // (1 << 24)) % (1 << 48)


def test_generator_phase_after_load():
    case = load_case()
    entry = case["pairs"][0]
    geometry = model.Geometry([int(word, 0) for word in entry["geometry"][0]])
    generator = model.Generator(4, 0)
    generator.configure(0, *[int(word, 0) for word in entry["config"]], edge=0)
    for epoch, words in enumerate(entry["geometry"]):
        generator.set_geometry(epoch, 0, [int(word, 0) for word in words])
    for word, data in enumerate(entry["navigation"]):
        generator.write_nav(0, word, int(data, 0))
    generator.pulse(40)
    generator.run(45)
    pair = generator.pairs[0]
    assert pair.enabled and pair.phase == geometry.phase
    generator.run(900)
    assert pair.phase == closed_form_phase(geometry.phase, model.signed(geometry.frequency, 56),
                                           model.signed(geometry.rate, 24), 900)


# Scenario, pipeline and truth words

def run_cli(*arguments):
    result = subprocess.run([sys.executable, MODEL] + list(arguments),
                            capture_output=True, text=True, timeout=600)
    return result


def dac_lines(stdout):
    rows = {}
    for line in stdout.splitlines()[1:]:
        if not line.startswith("truth"):
            fields = line.split()
            rows[int(fields[0])] = int(fields[1], 16)
    return rows


def test_cli_help():
    result = run_cli("--help")
    assert result.returncode == 0
    for command in ("sine", "chips", "ramp", "run"):
        assert command in result.stdout


def test_cli_chips_and_ramp():
    result = run_cli("chips", "--g2", oct(g2_start_from_taps(2, 6)))
    assert result.returncode == 0 and "first 10 chips 1440" in result.stdout
    result = run_cli("ramp", "--amount", "-1024", "--length", "65536")
    assert result.returncode == 0
    assert "total %d " % (-1024 << 31) in result.stdout


def expected_first_sample(case):
    # Form the sample of the load edge from the words alone
    lanes = [0, 0, 0, 0]
    for entry in case["pairs"]:
        word_a, word_b, word_c = [int(word, 0) for word in entry["config"]]
        geometry = model.Geometry([int(word, 0) for word in entry["geometry"][0]])
        navigation = [int(word, 0) for word in entry["navigation"]]
        first_word = (word_a >> 2) & 15
        rover_offset = word_a >> 16
        outputs = []
        for state, phase, gain in ((word_b, geometry.phase, geometry.base_gain),
                                   (word_c, geometry.phase + rover_offset, geometry.rover_gain)):
            chip = ((state >> 63) ^ (state >> 53)) & 1
            data = (navigation[first_word] >> ((state >> 2) & 31)) & 1
            address = (phase >> 23) & 511
            sign = -1 if chip != data else 1
            outputs += [sign * gain * model.cosine(address), sign * gain * model.sine(address)]
        lanes = [total + value for total, value in zip(lanes, outputs)]
    return [reference_round(value, case["scale"]) for value in lanes]


def test_cli_scenario_latency_and_first_sample():
    case = load_case()
    result = run_cli("run", CASE, "--cycles", "2200", "--pairs-per-tile", "4", "--truth")
    assert result.returncode == 0, result.stderr
    rows = dac_lines(result.stdout)
    assert sorted(rows) == list(range(2200))
    load_edge = case["epochs"][0]["cycle"] + 4
    first = load_edge + 11
    assert all(rows[edge] == 0 for edge in range(first))
    assert list(model.split_dac_word(rows[first])) == expected_first_sample(case)
    assert "epoch 0 starts" in result.stderr


@pytest.mark.parametrize("pairs_per_tile", [2, 5])
def test_scenario_independent_of_tile_size(pairs_per_tile):
    reference = model.load_scenario(CASE, 4).run(1200)
    assert model.load_scenario(CASE, pairs_per_tile).run(1200) == reference


def test_disabled_pair_adds_zero(tmp_path):
    case = load_case()
    alone = json.loads(json.dumps(case))
    alone["pairs"] = [entry for entry in alone["pairs"] if entry["pair"] == 0]
    alone["slips"] = []
    disabled = json.loads(json.dumps(case))
    config_c = int(disabled["pairs"][1]["config"][2], 0) & ~1
    disabled["pairs"][1]["config"][2] = hex(config_c)
    generator = model.load_scenario(write_case(tmp_path, disabled), 4)
    words = generator.run(2200)
    assert words == model.load_scenario(write_case(tmp_path, alone), 4).run(2200)
    assert generator.slips_dropped == 1 and not generator.pairs[5].enabled


def test_slip_ramp_in_scenario(tmp_path):
    case = load_case()
    plain = json.loads(json.dumps(case))
    plain["slips"] = []
    slipped = model.load_scenario(CASE, 4)
    reference = model.load_scenario(write_case(tmp_path, plain), 4)
    slip = case["slips"][0]
    load_edge = case["epochs"][1]["cycle"] + 4
    start = load_edge + slip["offset"] + 1
    differences = []
    for _ in range(start + slip["length"] + 50):
        edge = slipped.edge
        slipped.step()
        reference.step()
        difference = (slipped.pairs[5].rover_offset - reference.pairs[5].rover_offset) % (1 << 48)
        differences.append(difference)
        if edge < start:
            assert difference == 0
    sign, quotient, remainder = model.slip_division(slip["amount"], slip["length"])
    assert differences[start] == quotient + (1 if remainder else 0)
    assert differences[start + slip["length"] - 1] == slip["amount"] << 31
    assert differences[-1] == slip["amount"] << 31

    # Check the next truth record of the pair
    slipped.run(case["epochs"][2]["cycle"] + 5 - slipped.edge)
    _, epoch, applied, captures = slipped.records[-1]
    flags = captures[5].record_words()[3]
    assert (epoch, applied) == (2, 0)
    assert model.signed(flags & 0xFFFFF, 20) == slip["amount"]
    assert (flags >> 20) & 0xFF == 1
    assert flags >> 28 == 0b1000


# Configurations of one pair between strobes

def config_variants():
    # The case's words for pair 0 and two configurations that differ in offset and G2 starts
    words = [int(word, 0) for word in load_case()["pairs"][0]["config"]]

    def variant(offset, base_g2, rover_g2):
        return [words[0] ^ (offset << 16), words[1] ^ (base_g2 << 44), words[2] ^ (rover_g2 << 44)]

    return words, variant(0x1234_5678, 0x155, 0x2AA), variant(0x0246_8ACE, 0x0F0, 0x30C)


def config_generator(configs, pulses):
    # Pairs 0 and 5 with the case's navigation words and geometry for four epochs
    entry = load_case()["pairs"][0]
    generator = model.Generator(4, 0)
    for pair in (0, 5):
        for epoch in range(4):
            generator.set_geometry(epoch, pair, [int(word, 0) for word in entry["geometry"][min(epoch, 1)]])
        for word, data in enumerate(entry["navigation"]):
            generator.write_nav(pair, word, int(data, 0))
    for pair, words, edge in configs:
        generator.configure(pair, *words, edge=edge)
    for edge in pulses:
        generator.pulse(edge)
    return generator


def run_to(generator, edge):
    generator.run(edge - generator.edge)


def applied_words(pair):
    return (pair.rover_offset, pair.base_code.g2, pair.rover_code.g2)


def config_fields(words):
    return (model.field(words[0], 63, 16), model.field(words[1], 53, 44), model.field(words[2], 53, 44))


def pair_state(pair):
    codes = [(code.g1, code.g2, code.fraction, code.period, code.nav_bit)
             for code in (pair.base_code, pair.rover_code)]
    return (pair.enabled, pair.phase, pair.frequency, pair.rover_offset, codes, pair.ambiguity)


def test_later_config_replaces_a_waiting_one():
    initial, second, _ = config_variants()
    generator = config_generator([(0, initial, 2), (0, second, 200), (5, initial, 203)], [400])
    pair = generator.pairs[0]

    # Take both packets of pair 0 at once, the later one waiting in the pair
    run_to(generator, 210)
    assert not generator.config_deliveries
    assert pair.config == tuple(second) and pair.config_pending
    assert generator.mem_test_conditions().configs_pending == 2

    # The strobe applies the later configuration whole
    run_to(generator, 405)
    assert pair.enabled and not pair.config_pending
    assert applied_words(pair) == config_fields(second)


def test_strobe_between_words_a_and_c_applies_nothing():
    initial, first, second = config_variants()
    configs = [(0, initial, 2), (0, first, 200), (0, second, 400)]
    generator = config_generator(configs, [100, 395, 600])
    reference = config_generator(configs[:1], [100, 395])
    pair = generator.pairs[0]

    # Word A of the second withdraws the first, which waits with its window full
    load_edge = 395 + model.LOAD_EDGE
    assert 400 - model.CONFIG_WORD_A_LEAD < load_edge < 400
    run_to(generator, 400 - model.CONFIG_WORD_A_LEAD)
    assert pair.config == tuple(first) and pair.config_pending and all(pair.present)
    run_to(generator, load_edge)
    assert pair.config == tuple(first) and not pair.config_pending

    # The pair runs on through the load edge as the initial configuration left it
    run_to(generator, 401)
    run_to(reference, 401)
    assert pair.enabled and pair_state(pair) == pair_state(reference.pairs[0])
    assert pair.config == tuple(second) and pair.config_pending

    # The next strobe applies the second whole
    run_to(generator, 605)
    assert not pair.config_pending
    assert applied_words(pair) == config_fields(second)


def test_strobe_before_word_a_applies_the_waiting_config():
    # The first replaces the initial configuration before any strobe, so that it is the one waiting
    initial, first, second = config_variants()
    generator = config_generator([(0, initial, 2), (0, first, 100), (0, second, 200)], [193, 600])
    pair = generator.pairs[0]

    # The load edge comes before word A of the second
    load_edge = 193 + model.LOAD_EDGE
    assert load_edge < 200 - model.CONFIG_WORD_A_LEAD
    run_to(generator, load_edge + 1)
    assert pair.enabled and not pair.config_pending
    assert applied_words(pair) == config_fields(first)

    # The second waits from its word C and applies at the next strobe
    run_to(generator, 201)
    assert pair.config == tuple(second) and pair.config_pending
    run_to(generator, 605)
    assert not pair.config_pending
    assert applied_words(pair) == config_fields(second)


def test_config_of_another_pair_is_not_delayed():
    initial, second, _ = config_variants()
    pair_words = [int(word, 0) for word in load_case()["pairs"][1]["config"]]
    generator = config_generator([(0, initial, 2), (0, second, 200), (5, pair_words, 203)], [400])
    pair = generator.pairs[5]

    # Pair 5 takes its words right behind the second configuration of pair 0
    run_to(generator, 204)
    assert pair.config == tuple(pair_words) and pair.config_pending

    # The strobe enables both pairs
    run_to(generator, 405)
    assert pair.enabled and applied_words(pair) == config_fields(pair_words)
    assert generator.pairs[0].enabled


def test_truth_word_layout():
    pair = model.Pair(0)
    pair.phase = 0x1234_5678_9ABC
    pair.rover_offset = 0xFEDC_BA98_7654
    pair.enabled = True
    pair.late = 1
    pair.slip_count = 0x5A
    pair.ambiguity = model.wrap(-3, 20)
    capture = model.TruthCapture(pair)
    capture.applied = 1
    assert capture.record_words() == [0x5678_9ABC, 0xFEDC_1234, 0xBA98_7654, 0xD5AF_FFFD]
    assert capture.tile_words() == [0xFEDC_1234_5678_9ABC, 0xBA98_7654_D5AF_FFFD]


def test_size_of_the_default_build():
    result = run_cli("size")
    assert result.stdout.strip() == "model size: 8 pairs, truth records of 35 words"


def test_size_of_the_twelve_pair_build():
    result = run_cli("size", "--define", "PAIRS_PER_TILE=3")
    assert result.stdout.strip() == "model size: 12 pairs, truth records of 51 words"


def test_size_define_needs_a_number():
    with pytest.raises(ValueError):
        model.defined_pairs_per_tile(["PAIRS_PER_TILE=three"])


# Memory self-test

def test_mem_test_cycle_count():
    writes = sum(operation.write for operation in model.mem_test_operations())
    assert model.MEM_TEST_OPERATIONS == 256 * 10 * 2 + 256 * 3 == 5888
    assert writes == 256 * 5 * 2 + 256
    assert model.MEM_TEST_CYCLES == 4 + 5888 + 6 + 4 + 2 == 5904


def test_mem_test_element_orders():
    operations = list(model.mem_test_operations())
    for background, element, order in [(0, 0, "up"), (0, 3, "down"), (1, 4, "down"), (1, 5, "up"),
                                       (2, 0, "up"), (2, 1, "down")]:
        addresses = [operation.address for operation in operations
                     if (operation.background, operation.element) == (background, element)]
        distinct = list(dict.fromkeys(addresses))
        assert distinct == (list(range(256)) if order == "up" else list(range(255, -1, -1)))


def test_mem_test_backgrounds():
    for address in range(256):
        assert model.background_word(0, address) == 0
        expected = ((address & 1) ^ ((address >> 1) & 1)) * ((1 << 64) - 1)
        assert model.background_word(1, address) == expected
    assert model.bit_mask(6) == 0x5555_5555_5555_5555
    assert model.bit_mask(7) == 0xAAAA_AAAA_AAAA_AAAA


def test_fault_free_memories_pass():
    results = model.run_memory_test(model.fault_free_memories())
    assert results == [model.MEMORY_PASSED] * 6
    assert model.result_packet(results) == [0xD400_0008, 0, 5904, 0, 0, 0, 0, 0, 0]
    assert all(line.endswith("fail 0 address 0 element 0 background 0 count 0")
               for line in model.result_lines(results))


def test_mask_pass_leaves_d_xor_m():
    memory = model.TestMemory(32, fill=0x1234_5678)
    model.run_memory_test([memory])
    for address in range(256):
        assert memory.words[address] == (model.background_word(1, address) ^ model.bit_mask(address)) & 0xFFFF_FFFF


def test_stuck_read_bit_found_at_first_inverse_read():
    # Element 1 reads 0 and writes ones, so element 2 at address 0 is the first read of a 1
    memories = model.fault_free_memories()
    memories[3].stuck_data = (5, 0)
    results = model.run_memory_test(memories)
    assert results[3] == (1, 0, 2, 0, 255)
    assert all(result == model.MEMORY_PASSED for index, result in enumerate(results) if index != 3)
    words = model.result_words(results)
    assert words[0] == 1 << 3 and words[2 + 3] == 0x8200_00FF


@pytest.mark.parametrize("bit", range(8))
def test_stuck_address_bit_found_where_the_alias_is_read(bit):
    # Address 2^bit shares the row of address 0, which element 1 has just written to ones
    memories = model.fault_free_memories()
    memories[1].stuck_address = (bit, 0)
    results = model.run_memory_test(memories)
    assert (results[1].fail, results[1].address, results[1].element, results[1].background) == (1, 1 << bit, 1, 0)


def test_ignored_bit_mask_fails_only_the_mask_pass():
    memories = model.fault_free_memories()
    memories[4].mask_ignored = True
    results = model.run_memory_test(memories)
    assert results[4] == (1, 0, 0, 2, 255)


def test_fail_count_stops_at_255_and_counts_below():
    # A stuck 1 in bit 40 of the 64-bit table fails every read of a 0 there
    memories = model.fault_free_memories()
    memories[2].stuck_data = (40, 1)
    assert model.run_memory_test(memories)[2].count == 255

    # One bad row is read nine times with a 0 expected in bit 0
    memory = model.TestMemory(64)
    original = memory.read

    def read(address):
        value = original(address)
        return value | 1 if address == 17 else value

    memory.read = read
    result = model.run_memory_test([memory])[0]
    expected_reads = sum(1 for operation in model.mem_test_operations()
                         if not operation.write and operation.address == 17 and not operation.data & 1)
    assert (result.fail, result.address, result.count) == (1, 17, expected_reads)


def test_result_words_round_trip():
    results = [model.MemoryResult(1, 200, 4, 1, 17), model.MEMORY_PASSED, model.MemoryResult(1, 255, 1, 2, 255),
               model.MEMORY_PASSED, model.MEMORY_PASSED, model.MemoryResult(1, 0, 5, 0, 1)]
    words = model.result_words(results)
    assert words[0] == 0b100101 and words[1] == 5904
    assert words[2] == 0x94C8_0011
    assert model.parse_result_words(words) == results


@pytest.mark.parametrize("header, after, admitted, code", [
    (0xCA00_0000, 0, True, 0),
    (0xCA00_0000, 0, False, 6),
    (0xCA00_1000, 0, True, 3),
    (0xCA00_1000, 0, False, 3),
    (0xCA00_0001, 1, False, 2),
    (0xCA00_0000, 1, True, 2),
    (0xCA00_3002, 2, False, 2),
    (0xC900_0000, 0, True, 1),
    (0xDA00_0000, 0, False, 1),
])
def test_mem_test_error_codes(header, after, admitted, code):
    assert model.mem_test_error_code(header, after, admitted) == code


def test_each_admission_clause_refuses():
    clear = model.MemTestConditions(0, 0, 0, 0, 0, 0, 0)
    assert model.mem_test_admitted(clear)
    for clause in clear._fields:
        assert not model.mem_test_admitted(clear._replace(**{clause: 1})), clause


def test_generator_admission_and_effects():
    case = load_case()
    entry = case["pairs"][0]
    words = [int(word, 0) for word in entry["config"]]
    navigation = [int(word, 0) for word in entry["navigation"]]
    refused = [0xD300_0002, 6, 0xCA00_0000]

    # The store that the test left undefined stops a configured pair
    generator = model.Generator(4, 0)
    assert generator.memory_test()[:3] == [0xD400_0008, 0, 5904]
    generator.configure(0, *words, edge=generator.edge + 2)
    with pytest.raises(ValueError, match="undefined"):
        generator.run(40)

    # A bank in use, a pending configuration and an enabled pair each refuse the test
    generator = model.Generator(4, 0)
    assert generator.memory_test()[:2] == [0xD400_0008, 0]
    assert generator.memory_test(banks_in_use=1) == refused
    for word, data in enumerate(navigation):
        generator.write_nav(0, word, data)
    generator.configure(0, *words, edge=generator.edge + 2)
    assert generator.memory_test() == refused
    assert generator.memory_test(0xCA00_1000) == [0xD300_0002, 3, 0xCA00_1000]
    generator.run(40)
    assert generator.mem_test_conditions().configs_pending == 1
    generator.pulse(generator.edge + 2, load=False)
    generator.run(20)
    assert generator.pairs[0].enabled
    assert generator.mem_test_conditions().pairs_enabled == 1
    assert generator.memory_test() == refused


def test_cli_mem_test():
    result = run_cli("mem-test")
    assert result.returncode == 0
    assert "5888 operations, 5904 cycles" in result.stdout
    assert "MEM_TEST memory 5 fail 0 address 0 element 0 background 0 count 0" in result.stdout
    assert "packet d4000008 00000000 00001710" in result.stdout
    result = run_cli("mem-test", "--stuck-address", "4:3:1")
    assert "MEM_TEST memory 4 fail 1 address 8 element 1 background 0 count 255" in result.stdout
    result = run_cli("mem-test", "--stuck-data", "7:1:0")
    assert result.returncode == 1 and "memory 7 does not exist" in result.stderr
