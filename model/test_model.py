"""Checks of the reference model against hand-worked numbers. Run: python3 model/test_model.py"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wabash_model as m  # noqa: E402


def first_chips_octal(prn):
    chips = m.prn_chips(prn, 10)
    return int("".join(str(bit) for bit in chips), 2)


def test_prn_first_chips():
    # first ten chips of the C/A codes, octal, from the GPS interface specification's table
    expected = {1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133, 6: 0o1455, 7: 0o1131, 8: 0o1454}
    for prn, octal in expected.items():
        assert first_chips_octal(prn) == octal, (prn, oct(first_chips_octal(prn)))


def test_generators_period():
    assert m.generator_state(1023) == (0x3FF, 0x3FF)
    g1, g2 = m.generator_state(1022)
    assert (m.step_g1(g1), m.step_g2(g2)) == (0x3FF, 0x3FF)


def test_nominal_rate_ticks():
    # 2^29 per sample: 16,368 * 2^29 / 2^32 = 2,046 carries, one whole code period
    word0 = (1 << 29) << 32
    word2 = m.code_word_at(1, 0)
    samples = [0] * m.SAMPLES_PER_BLOCK
    word1, new_word2, dump = m.run_pass(0, word0, 0, word2, samples)
    assert word1 >> 32 == 0
    code = m.CodeWord.unpack(new_word2)
    assert (code.chip, code.half, code.g1, code.g2) == (0, 0, 0x3FF, 0x3FF)
    assert dump.epochs == 1
    assert code.ms == 1


def test_wipe_and_first_sample_epoch():
    # chip 1,022 with the half-chip bit set and the code phase one rate short of a carry:
    # the update after sample 0 is the epoch, so part A is sample 0 alone
    rate = 1 << 29
    word0 = rate << 32
    word1 = ((1 << 32) - rate) << 32
    word2 = m.code_word_at(1, 2 * 1022 + 1, ms=19, epoch=7)
    samples = [0] * m.SAMPLES_PER_BLOCK
    _, new_word2, dump = m.run_pass(0, word0, word1, word2, samples)
    assert dump.epochs == 1
    assert (dump.epoch_a, dump.epoch_b, dump.ms_start) == (7, 8, 19)
    # sample 00 00 is i = +1, q = +1; carrier index 0: wi = 2 + 1 = 3, wq = 2 - 1 = 1
    early_bit = m.code_bit(*m.generator_state(1022), *m.PRN_TAPS[1])
    sign = -1 if early_bit else 1
    assert dump.part_a[0:2] == (3 * sign, 1 * sign)
    code = m.CodeWord.unpack(new_word2)
    assert (code.ms, code.epoch) == (0, 8)


def test_no_epoch_slow_code():
    word0 = ((1 << 29) - 4096) << 32
    word2 = m.code_word_at(3, 0)
    _, _, dump = m.run_pass(0, word0, 0, word2, [5] * m.SAMPLES_PER_BLOCK)
    assert dump.epochs == 0
    assert dump.part_a == (0, 0, 0, 0, 0, 0)
    assert dump.epoch_a == dump.epoch_b


def test_projection_hand_numbers():
    # 100 m/s along a line of sight of 0.5 is 50 m/s, 12,800 in 2^-8 m/s; a scale of 2^15 halves it
    geometry = 16384
    word = m.projection((25600, 0, 0), 0, geometry, 1000, 2000, 1 << 15, -(1 << 15))
    assert word & m.MASK32 == 1000 + 6400
    assert word >> 32 == (2000 - 6400) & m.MASK32
    # (-1 * 1) >> 15 rounds to -1, and the range-rate term counts 16 per unit
    geometry = 1 | (5 << 48)
    word = m.projection((-1, 0, 0), 0, geometry, 0, 0, 1 << 16, 1 << 16)
    assert word & m.MASK32 == 5 * 16 - 1
    # the product's shift also rounds towards minus infinity: -1 * 1 >> 16 is -1
    word = m.projection((0, 0, 0), -1, 0, 10, 10, 1, 1)
    assert word == (9 << 32) | 9


def test_projection_l1_scales():
    # 100 m/s of range rate is 525.5 Hz of L1 Doppler: 137,898 carrier LSB and 180 code LSB at
    # 16.368 Msps, both falling as the range grows
    s = 100 * 256
    word = m.projection((0, 0, 0), s, 0, 0, 1 << 29, -353016, -458)
    carrier = m.signed(word, 32)
    code = m.signed(word >> 32, 32) - (1 << 29)
    assert carrier == -137897, carrier
    assert code == -179, code
    doppler = 100.0 / 0.19029
    assert abs(carrier + doppler / 16.368e6 * 2 ** 32) < 4
    assert abs(code + doppler / 1575.42e6 * 2 ** 29) < 2


def test_lanes_in_id():
    assert m.CHIP_ID & 0xFFFF == m.LANES
    assert m.pass_slots(m.PASSES - 1)[-1] == m.RUNNING_SLOTS - 1 == 6 * m.LANES - 1


def test_integrator_bound():
    assert m.SAMPLES_PER_BLOCK * 9 < (1 << 19)


def test_accumulate_first_write_and_strip():
    chip = m.Chip()
    chip.acc[(0 << 8) | (5 << 2) | 1] = 0x1234_5678_9ABC_DEF0
    chip.pred[3] = 1 << 5
    dump = m.Dump(5, (1, 2, 3, 4, 5, 6), (10, 20, 30, 40, 50, 60), 1, 3, 4, 0)
    chip.accumulate(dump)
    # part A predicted 1: -3 + 30 = 27, -4 + 40 = 36 (first dump writes)
    assert chip.acc[(5 << 2) | 1] == (36 << 32) | 27
    chip.accumulate(dump)
    assert chip.acc[(5 << 2) | 1] == (72 << 32) | 54
    assert chip.hist[5] & 0xFFFF == (44 << 8) | 33


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(tests)} model checks passed")
