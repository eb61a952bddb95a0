# Reference model self-tests

import os
import random
import subprocess
import sys

import pytest

import emt_model as emt
import gen_vectors


def polynomial_mod(value, poly):
    degree = poly.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= poly << (value.bit_length() - 1 - degree)
    return value


def polynomial_gcd(first, second):
    while second:
        first, second = second, polynomial_mod(first, second)
    return first


def irreducible(poly):
    degree = poly.bit_length() - 1
    return all(polynomial_mod(poly, factor) for factor in range(2, 1 << (degree // 2 + 1)))


@pytest.fixture
def engine():
    return emt.Engine()


def test_crc_of_zero_key():
    assert emt.key_crc(0) == 0xBE9DD10F


def test_bank_polynomials():
    irreducibles = [poly for poly in range(0x100, 0x200) if irreducible(poly)]
    assert emt.BANK_POLY[:30] == irreducibles
    assert emt.BANK_POLY[30] == 0x1C9 and emt.BANK_POLY[31] == 0x147
    for first in range(emt.BANK_COUNT):
        for second in range(first + 1, emt.BANK_COUNT):
            assert polynomial_gcd(emt.BANK_POLY[first], emt.BANK_POLY[second]) == 1


def test_index_is_remainder_and_seed():
    rng = random.Random(1)
    for _ in range(50):
        key = rng.getrandbits(emt.KEY_W)
        crc = emt.key_crc(key)
        for bank in range(emt.BANK_COUNT):
            expected = polynomial_mod(crc, emt.BANK_POLY[bank]) ^ emt.BANK_SEED[bank]
            assert emt.bank_index(key, bank) == expected


def test_hsiao_columns():
    columns = emt.HSIAO_COLUMNS
    assert len(columns) == 120 and len(set(columns)) == 120
    assert all(bin(column).count("1") % 2 for column in columns)
    assert columns[0] == 0x07 and columns[56] == 0x1F and columns[119] == 0xFE


def test_hsiao_corrects_single_and_flags_double():
    rng = random.Random(2)
    assert emt.decode_slot(0).status == emt.SLOT_CLEAN
    for _ in range(20):
        codeword = emt.make_slot(rng.getrandbits(104), 1, rng.getrandbits(15))
        for bit in range(emt.SLOT_W):
            decoded = emt.decode_slot(codeword ^ (1 << bit))
            assert decoded.status == emt.SLOT_CORRECTED and decoded.slot == codeword
        first, second = rng.sample(range(emt.SLOT_W), 2)
        assert emt.decode_slot(codeword ^ (1 << first) ^ (1 << second)).uncorrectable


def test_location_packing():
    location = emt.Location(5, 2, 0xA7, 1)
    assert location.pack() == (5 << 11) | (2 << 9) | (0xA7 << 1) | 1
    assert emt.Location.unpack(location.pack()) == location


def test_insert_update_delete(engine):
    key = 0x0123456789ABCDEF0123456789
    assert engine.lookup(key) == emt.LookupResult(0, 0, 0, 0)
    assert engine.insert(key, 0x55).result == emt.RESULT_INSERTED
    assert engine.lookup(key) == emt.LookupResult(1, 0x55, 1, 0)
    assert engine.insert(key, 0x66).result == emt.RESULT_UPDATED
    assert engine.lookup(key).action == 0x66
    assert engine.delete(key).result == emt.RESULT_DELETED
    assert engine.delete(key).result == emt.RESULT_NOT_FOUND
    assert engine.lookup(key).hit == 0
    assert engine.pointer == 2 and engine.slot_bit == 0


def test_first_free_slot_is_first_candidate(engine):
    key = 0x5A5A
    engine.insert(key, 1)
    location, = engine.entries()
    assert (location.stage, location.bank, location.slot) == (0, 0, 0)
    assert location.index == emt.bank_index(key, 0)


def test_not_serviced_stage_adds_nothing(engine):
    key = 0x77
    engine.insert(key, 9)
    assert engine.table.lookup(key, serviced=0xFE) == emt.LookupResult(0, 0, 0, 0)
    assert engine.table.lookup(key, serviced=0x01).hit == 1


def test_uncorrectable_slot_is_free_and_logged(engine):
    key = 0xBEEF
    neighbour = emt.Location(0, 0, emt.bank_index(key, 0), 1)
    engine.insert(key, 3)
    engine.table.flip(neighbour, 4)
    engine.table.flip(neighbour, 9)
    assert engine.lookup(key) == emt.LookupResult(1, 3, 1, 1)

    # Update the key: the uncorrectable neighbour is written back raw
    raw = engine.table.read_word(0, neighbour.index) >> emt.SLOT_W
    assert engine.insert(key, 4).result == emt.RESULT_UPDATED
    assert engine.table.read_word(0, neighbour.index) >> emt.SLOT_W == raw
    assert engine.err_log() == (1 << 16) | (neighbour.pack() << 1) | 1

    # Insert a key of the same class: it overwrites the uncorrectable slot
    other = gen_vectors.CrcSolver().solve(emt.key_crc(key), random.Random(3))
    assert engine.insert(other, 5).result == emt.RESULT_INSERTED
    assert engine.table.decoded(neighbour).key == other
    assert engine.lookup(other) == emt.LookupResult(1, 5, 2, 0)


def test_log_clear(engine):
    key = 0xBEEF
    neighbour = emt.Location(0, 0, emt.bank_index(key, 0), 1)
    engine.insert(key, 3)
    engine.table.flip(neighbour, 4)
    engine.table.flip(neighbour, 9)
    engine.insert(key, 4)
    logged = (1 << 16) | (neighbour.pack() << 1) | 1
    assert engine.err_log() == logged

    # Leave the log alone without bit 0 or its strobe
    for data, strobe in ((0xFFFF_FFFE, 0xF), (0x1, 0xE), (0xFFFF_FFFF, 0x0)):
        assert engine.write_err_log(data, strobe) == emt.RESPONSE_OKAY
        assert engine.err_log() == logged

    # Clear all three fields, then count from zero
    assert engine.write_err_log(0x1, 0x1) == emt.RESPONSE_OKAY
    assert engine.err_log() == 0
    engine.insert(key, 5)
    assert engine.err_log() == logged


def test_single_error_is_scrubbed_by_a_write(engine):
    key = 0xC0FFEE
    location = emt.Location(0, 0, emt.bank_index(key, 0), 0)
    engine.insert(key, 7)
    engine.table.flip(location, 17)
    assert engine.lookup(key) == emt.LookupResult(1, 7, 1, 0)
    engine.insert(key, 7)
    assert engine.table.read_word(0, location.index) & emt.SLOT_MASK == emt.make_slot(key, 1, 7)


def test_scenario_moves_and_full():
    scenario = gen_vectors.lookup_scenario(random.Random(4), gen_vectors.CrcSolver())
    notes = " ".join(scenario.notes)
    for text in ("eight-move", "full", "two-move", "one-move"):
        assert text in notes


def test_entries_stay_unique_after_moves():
    scenario = gen_vectors.lookup_scenario(random.Random(5), gen_vectors.CrcSolver())
    entries = scenario.engine.entries()
    keys = [key for key, _ in entries.values()]
    assert len(keys) == len(set(keys))


def test_march_c_minus_passes_and_clears(engine):
    engine.insert(0x1234, 1)
    assert engine.bist() == (emt.RESULT_BIST_PASS, 0)
    assert engine.entries() == {}
    assert emt.march_operation_count() == 10 * 256


@pytest.mark.parametrize("value", [0, 1])
def test_march_c_minus_finds_stuck_at(engine, value):
    engine.table.banks[13].stuck[(200, 77)] = value
    assert engine.bist() == (emt.RESULT_BIST_FAIL, 1 << 13)


def test_march_c_minus_finds_coupling(engine):
    engine.table.banks[30].coupling.append(((10, 3), (11, 200)))
    assert engine.bist() == (emt.RESULT_BIST_FAIL, 1 << 30)


def test_committed_vectors_are_current(tmp_path):
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    subprocess.run([sys.executable, gen_vectors.__file__, "--out", str(tmp_path)], check=True, capture_output=True)
    for name in ("hash.hex", "hsiao.hex", "scenario.hex"):
        with open(os.path.join(committed, name)) as stream:
            assert stream.read() == (tmp_path / name).read_text(), name
