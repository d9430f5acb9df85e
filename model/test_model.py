# =============================================================================
# test_model.py  Checks of the DSU reference model and case files
# =============================================================================

import decimal
import filecmp
import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsu_model as m                                           # noqa: E402
import gen_cases                                                # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(HERE)
CASES = os.path.join(REPO, "tests", "cases")


# =============================================================================
# Case builders and readers
# =============================================================================

def run(op, a="", b="", model=None, **fields):
    """Run one descriptor with fields given as hex text."""
    a_bytes, b_bytes = bytes.fromhex(a), bytes.fromhex(b)
    fields.setdefault("a_len", len(a_bytes))
    fields.setdefault("b_len", len(b_bytes))
    model = model or m.DsuModel()
    word = m.encode_descriptor(op, tag=0x5A, **fields)
    return model.execute(word, a_bytes, b_bytes)


def status(outcome):
    return m.decode_completion(outcome.completion)


def stored(outcome, d_off=0, d_len=None):
    raw = b"".join(beat.data.to_bytes(16, "little") for beat in outcome.beats)
    if d_len is None:
        d_len = len(raw) - d_off
    return raw[d_off:d_off + d_len].hex().upper()


def expect(outcome, cc, data="", data_exc=0, ovf_exc=0, desc_err=0, d_off=0, empty=0):
    """Check the completion and the stored field, or with empty = 1 a lone zero-mask beat."""
    got = status(outcome)
    assert got == {"tag": 0x5A, "cc": cc, "data_exc": data_exc, "ovf_exc": ovf_exc,
                   "desc_err": desc_err, "reserved": 0}
    if data:
        assert stored(outcome, d_off, len(data) // 2) == data.upper()
        assert all(beat.mask for beat in outcome.beats)
    elif empty:
        assert [(beat.mask, beat.last) for beat in outcome.beats] == [(0x0000, 1)]
    else:
        assert outcome.beats == []


def configured(**values):
    model = m.DsuModel()
    model.execute(m.encode_config(tag=1, **values))
    return model


# =============================================================================
# Worked examples
# =============================================================================

def test_reset_values():
    config = m.DsuModel().config
    assert (config.zone, config.plus, config.minus, config.mask_ovf, config.mask_zone) == (0xF, 0xC, 0xD, 0, 0)


def test_packed_add_with_carry():
    # 999 + 1 = 1000 into five digits
    expect(run(m.OP_ADD, "999C", "1C", d_len=3), 2, "01000C")
    # carry through a 31-digit field
    expect(run(m.OP_ADD, "0999999999999999999999999999999C", "1C", d_len=16, d_off=5), 2,
           "1000000000000000000000000000000C", d_off=5)


def test_subtract_with_sign_change():
    expect(run(m.OP_SUB, "3C", "8C", d_len=2), 1, "005D")
    expect(run(m.OP_SUB, "3D", "8D", d_len=1), 2, "5C")
    expect(run(m.OP_ADD, "123C", "456D", d_len=2), 1, "333D")


def test_zero_result_takes_plus_code():
    expect(run(m.OP_SUB, "5C", "5C", d_len=1), 0, "0C")
    expect(run(m.OP_ADD, "7D", "7C", d_len=1), 0, "0C")
    expect(run(m.OP_ADD, "0D", "0B", d_len=1), 0, "0C")
    expect(run(m.OP_MUL, "3D", "0C", d_len=2), 0, "000C")
    expect(run(m.OP_SRP, "4D", d_len=1, shift=-1), 0, "0C")
    expect(run(m.OP_MOVE, "000D", d_len=1), 0, "0C")


def test_equal_magnitudes_and_word_zero_carry():
    expect(run(m.OP_SUB, "0000000000000010000000000000005C", "3C", d_len=16), 2,
           "0000000000000010000000000000002C")
    expect(run(m.OP_SUB, "0000000000000010000000000000000C", "1C", d_len=16), 2,
           "0000000000000009999999999999999C")
    expect(run(m.OP_SUB, "3C", "0000000000000010000000000000005C", d_len=16), 1,
           "0000000000000010000000000000002D")


def test_overflow_unmasked_and_masked():
    expect(run(m.OP_ADD, "999C", "1C", d_len=2), 3, "000C", ovf_exc=1)
    expect(run(m.OP_SUB, "999D", "2C", d_len=2), 3, "001D", ovf_exc=1)
    model = configured(mask_ovf=1)
    expect(run(m.OP_ADD, "999C", "1C", d_len=2, model=model), 3, "000C")
    expect(run(m.OP_SRP, "12345C", d_len=3, shift=1, model=model), 3, "23450C")


def test_zoned_with_non_default_codes():
    model = configured(zone=0x3, plus=0xA, minus=0xB)
    # -123 zoned + 7 packed = -116 into four zoned bytes
    expect(run(m.OP_ADD, "3132B3", "7C", a_zoned=1, d_len=4, d_zoned=1, model=model), 1, "303131B6")
    expect(run(m.OP_ADD, "F1F2C3", "7C", a_zoned=1, d_len=4, d_zoned=1, model=model), 0, data_exc=1, empty=1)
    expect(run(m.OP_MOVE, "12345C", d_len=5, d_zoned=1, model=model), 2, "31323334A5")
    expect(run(m.OP_MOVE, "F1F2D3", a_zoned=1, d_len=2), 1, "123D")


def test_invalid_digit_sign_zone():
    expect(run(m.OP_ADD, "1A2C", "1C", d_len=4), 0, data_exc=1, empty=1)
    expect(run(m.OP_ADD, "1C", "1239", d_len=4), 0, data_exc=1, empty=1)
    expect(run(m.OP_ADD, "F1E2C3", "1C", a_zoned=1, d_len=4), 0, data_exc=1, empty=1)
    expect(run(m.OP_ADD, "F192", "1C", a_zoned=1, d_len=4), 0, data_exc=1, empty=1)
    expect(run(m.OP_ADD, "F1FAC3", "1C", a_zoned=1, d_len=4), 0, data_exc=1, empty=1)
    expect(run(m.OP_CMP, "1C", "1A3C"), 0, data_exc=1)
    expect(run(m.OP_EDIT, "1C1C", "4020202020", d_len=5), 0, data_exc=1, empty=1)
    # a data exception wins over an overflow
    expect(run(m.OP_ADD, "B99C", "999C", d_len=1), 0, data_exc=1, empty=1)
    # zones are not checked under mask_zone
    model = configured(mask_zone=1)
    expect(run(m.OP_ADD, "01E2C3", "1C", a_zoned=1, d_len=2, model=model), 2, "124C")
    expect(run(m.OP_ADD, "01E2C3", "1C", a_zoned=1, d_len=2, model=configured(mask_zone=1, zone=0)), 2,
           "124C")


@pytest.mark.parametrize("op, fields", [
    (m.OP_ADD,  dict(a_len=0,  b_len=1,  d_len=1)),
    (m.OP_SUB,  dict(a_len=1,  b_len=0,  d_len=1)),
    (m.OP_ADD,  dict(a_len=1,  b_len=1,  d_len=0)),
    (m.OP_ADD,  dict(a_len=17, b_len=1,  d_len=1)),
    (m.OP_ADD,  dict(a_len=1,  b_len=32, b_zoned=1, d_len=1)),
    (m.OP_SUB,  dict(a_len=1,  b_len=1,  d_len=17)),
    (m.OP_SUB,  dict(a_len=1,  b_len=1,  d_len=32, d_zoned=1)),
    (m.OP_CMP,  dict(a_len=17, b_len=1)),
    (m.OP_MUL,  dict(a_len=9,  b_len=1,  d_len=16)),
    (m.OP_MUL,  dict(a_len=1,  b_len=16, b_zoned=1, d_len=16)),
    (m.OP_MUL,  dict(a_len=1,  b_len=1,  d_len=17)),
    (m.OP_SRP,  dict(a_len=32, a_zoned=1, d_len=1)),
    (m.OP_MOVE, dict(a_len=1,  d_len=0)),
    (m.OP_MOVE, dict(a_len=300, a_zoned=1, d_len=1)),
    (m.OP_EDIT, dict(a_len=2,  a_zoned=1, b_len=2, d_len=2)),
    (m.OP_EDIT, dict(a_len=17, b_len=2,  d_len=2)),
    (m.OP_EDIT, dict(a_len=0,  b_len=2,  d_len=2)),
    (m.OP_EDIT, dict(a_len=2,  b_len=0,  d_len=0)),
    (m.OP_EDIT, dict(a_len=2,  b_len=257, d_len=257)),
    (m.OP_EDIT, dict(a_len=2,  b_len=3,  d_len=2)),
] + [(op, dict(a_len=1, b_len=1, d_len=1)) for op in range(8, 16)])
def test_descriptor_errors(op, fields):
    word = m.encode_descriptor(op, tag=0x5A, **fields)
    a_lines = [0] * m.line_counts(word)[0]
    b_lines = [0] * m.line_counts(word)[1]
    expect(m.DsuModel().execute_lines(word, a_lines, b_lines), 0, desc_err=1,
           empty=int(op in (1, 2, 4, 5, 6, 7)))


def test_unused_fields_are_ignored():
    expect(run(m.OP_CMP, "3C", "3C", d_len=0, d_off=9, d_zoned=1), 0)
    expect(run(m.OP_CMP, "3C", "4C", d_len=511), 1)
    expect(run(m.OP_SRP, "3C", b_len=0, b_zoned=1, d_len=2, shift=1), 2, "030C")
    expect(run(m.OP_MOVE, "3C", b_len=300, d_len=1, shift=-5, round=1), 2, "3C")
    reserved = m.encode_descriptor(m.OP_ADD, tag=0x5A, a_len=1, b_len=1, d_len=1, reserved=(1 << 128) - 1)
    expect(m.DsuModel().execute(reserved, b"\x1c", b"\x2c"), 2, "3C")


def test_descriptor_error_hides_data():
    expect(run(m.OP_MUL, "AAAAAAAAAAAAAAAAAA", "BB", d_len=16), 0, desc_err=1, empty=1)


def test_srp_left_right_round():
    expect(run(m.OP_SRP, "12345C", d_len=4, shift=2), 2, "1234500C")
    expect(run(m.OP_SRP, "12345C", d_len=3, shift=-2), 2, "00123C")
    expect(run(m.OP_SRP, "12345C", d_len=3, shift=-2, round=1), 2, "00123C")
    expect(run(m.OP_SRP, "12355D", d_len=3, shift=-2, round=1), 1, "00124D")
    expect(run(m.OP_SRP, "999C", d_len=2, shift=-1, round=1), 2, "100C")
    expect(run(m.OP_SRP, "5D", d_len=1, shift=-1, round=1), 1, "1D")
    expect(run(m.OP_SRP, "4C", d_len=1, shift=-1, round=1), 0, "0C")
    expect(run(m.OP_SRP, "077C", d_len=2, shift=0, round=1), 2, "077C")
    expect(run(m.OP_SRP, "9999999999999999999999999999999C", d_len=16, shift=-31, round=1), 2,
           "0000000000000000000000000000001C")
    expect(run(m.OP_SRP, "9999999999999999999999999999999D", d_len=16, shift=-32, round=1), 0,
           "0000000000000000000000000000000C")
    expect(run(m.OP_SRP, "1C", d_len=16, shift=30), 2, "1000000000000000000000000000000C")


def test_mul_15_by_15_digits():
    expect(run(m.OP_MUL, "999999999999999C", "123456789012345D", d_len=16), 1,
           "0123456789012344876543210987655D")
    expect(run(m.OP_MUL, "7D", "8D", d_len=2), 2, "056C")


def test_mul_with_zero_multiplier_digits():
    # 7 x 105 = 735, where the middle multiplier digit takes the zero multiple
    expect(run(m.OP_MUL, "7C", "105C", d_len=2), 2, "735C")
    expect(run(m.OP_MUL, "123456789012345D", "100000000000005C", d_len=16), 1,
           "0012345678901235117283945061725D")
    expect(run(m.OP_MUL, "999999999999999C", "500000000000000D", d_len=16), 1,
           "0499999999999999500000000000000D")
    expect(run(m.OP_MUL, "8C", "0C", d_len=1), 0, "0C")


def test_cmp_signed_zero_and_order():
    expect(run(m.OP_CMP, "0C", "0D"), 0)
    expect(run(m.OP_CMP, "F0D0", "0C", a_zoned=1), 0)
    expect(run(m.OP_CMP, "7D", "7C"), 1)
    expect(run(m.OP_CMP, "5C", "003C"), 2)
    expect(run(m.OP_CMP, "3D", "0000000000000010000000000000005D"), 2)


CR_PATTERN = "2A" + "20" + "21" + "20" + "2E" + "20" + "20" + "43" + "52"


def test_edit_cr_after_plus_and_minus_source():
    # +123: the last digit clears significance, so C and R become fill
    expect(run(m.OP_EDIT, "00123C", CR_PATTERN, d_len=9), 2, "2A2A2AF12EF2F32A2A")
    expect(run(m.OP_EDIT, "00123D", CR_PATTERN, d_len=9), 1, "2A2A2AF12EF2F34352")
    # minus zero keeps significance, its condition code is zero
    expect(run(m.OP_EDIT, "00000D", CR_PATTERN, d_len=9), 0, "2A2A2AF02EF0F04352")
    expect(run(m.OP_EDIT, "00000C", CR_PATTERN, d_len=9), 0, "2A2A2AF02EF0F02A2A")


def test_zero_edit_source_after_a_long_one():
    # The three-byte source 00000C gives condition code 0 whatever the EDIT
    # before it read
    model = m.DsuModel()
    pattern = "40" + "20" * 33
    expect(run(m.OP_EDIT, "9876543210987654321098765432109D", pattern, d_len=34, model=model), 1,
           "40" + "F9F8F7F6F5F4F3F2F1F0" * 3 + "F9" + "F0" * 2)
    expect(run(m.OP_EDIT, "00000C", pattern, d_len=34, model=model), 0, "40" * 34)
    expect(run(m.OP_EDIT, "00000C", "402020212040", d_len=6, model=model), 0, "40404040F040")


def test_edit_separator_and_exhausted_source():
    expect(run(m.OP_EDIT, "5C", "402020222040", d_len=6), 2, "40F540404040")
    expect(run(m.OP_EDIT, "5D", "402021204B", d_len=5, d_off=14), 1, "40F5F0F04B", d_off=14)
    model = configured(zone=0x3)
    expect(run(m.OP_EDIT, "012D", "2A2020204352", d_len=6, model=model), 1, "2A2A31324352")
    expect(run(m.OP_EDIT, "012D", "2A2020202043", d_len=6, model=model), 1, "2A2A31323043")


def test_line_counts():
    def counts(op, **fields):
        return m.line_counts(m.encode_descriptor(op, **fields))
    assert counts(m.OP_ADD, a_len=16, b_len=16, d_len=16) == (1, 1)
    assert counts(m.OP_ADD, a_len=16, a_off=1, b_len=1, b_off=15, d_len=16) == (2, 1)
    assert counts(m.OP_ADD, a_len=31, a_off=15, a_zoned=1, b_len=2, b_off=15, d_len=16) == (3, 2)
    assert counts(m.OP_EDIT, a_len=16, a_off=15, b_len=256, b_off=15, d_len=256) == (2, 17)
    assert counts(m.OP_MUL, a_len=9, a_off=8, b_len=5, d_len=16) == (2, 1)
    assert counts(m.OP_MUL, a_len=8, a_off=12, b_len=0, d_len=16) == (2, 0)
    assert counts(m.OP_SRP, a_len=3, b_len=100, d_len=3) == (1, 0)
    assert counts(m.OP_MOVE, a_len=0, b_len=3, d_len=3) == (0, 0)
    assert counts(m.OP_ADD, a_len=511, a_off=15, b_len=300, d_len=1) == (33, 19)
    assert counts(m.OP_CONFIG, a_len=16, b_len=16) == (0, 0)
    for op in range(8, 16):
        assert counts(op, a_len=16, b_len=16, d_len=16) == (0, 0)


def test_store_beats_and_masks():
    outcome = run(m.OP_MOVE, "1234567C", d_len=4, d_off=14)
    assert [(beat.mask, beat.last) for beat in outcome.beats] == [(0xC000, 0), (0x0003, 1)]
    assert outcome.beats[0].data == 0x3412 << 112
    assert outcome.beats[1].data == 0x7C56
    outcome = run(m.OP_EDIT, "1C", "40" + "20" * 255, d_len=256, d_off=8)
    assert len(outcome.beats) == 17
    assert [beat.mask for beat in outcome.beats] == [0xFF00] + [0xFFFF] * 15 + [0x00FF]


def test_config_applies_in_order_and_reset_restores():
    model = m.DsuModel()
    first = run(m.OP_MOVE, "5D", d_len=2, d_zoned=1, model=model)
    completion = model.execute(m.encode_config(tag=0x77, zone=0, plus=1, minus=2, reserved=(1 << 128) - 1))
    assert completion.completion == 0x77 and completion.beats == []
    second = run(m.OP_MOVE, "5D", d_len=2, d_zoned=1, model=model)
    assert stored(first, 0, 2) == "F0D5" and stored(second, 0, 2) == "0025"
    model.reset()
    assert stored(run(m.OP_MOVE, "5D", d_len=2, d_zoned=1, model=model), 0, 2) == "F0D5"


# =============================================================================
# Store streams of descriptors that store nothing
# =============================================================================

def test_no_store_is_one_zero_mask_beat_for_every_destination_code():
    # data exceptions
    expect(run(m.OP_ADD, "1A2C", "1C", d_len=4, d_off=15), 0, data_exc=1, empty=1)
    expect(run(m.OP_SUB, "1C", "1239", d_len=16, d_off=9), 0, data_exc=1, empty=1)
    expect(run(m.OP_MUL, "F1E2C3", "3C", a_zoned=1, d_len=4), 0, data_exc=1, empty=1)
    expect(run(m.OP_SRP, "1A5C", d_len=3, shift=2), 0, data_exc=1, empty=1)
    expect(run(m.OP_MOVE, "1234", d_len=2), 0, data_exc=1, empty=1)
    expect(run(m.OP_EDIT, "1C1C", "40" + "20" * 255, d_len=256, d_off=15), 0, data_exc=1, empty=1)

    # descriptor errors
    expect(run(m.OP_ADD, "1C", "1C", d_len=17), 0, desc_err=1, empty=1)
    expect(run(m.OP_SUB, "", "1C", d_len=1), 0, desc_err=1, empty=1)
    expect(run(m.OP_MUL, "00" * 8 + "1C", "2C", d_len=16), 0, desc_err=1, empty=1)
    expect(run(m.OP_SRP, "1C", d_len=0, shift=1), 0, desc_err=1, empty=1)
    expect(run(m.OP_MOVE, "1C", d_len=300), 0, desc_err=1, empty=1)
    expect(run(m.OP_EDIT, "F1C2", "4020", a_zoned=1, d_len=2), 0, desc_err=1, empty=1)

    # the beat has a zero mask whatever the destination's offset and length
    beat = run(m.OP_ADD, "1A2C", "1C", d_len=16, d_off=15).beats
    assert len(beat) == 1 and beat[0].mask == 0x0000 and beat[0].last == 1


def test_no_stream_for_cmp_config_and_reserved_codes():
    expect(run(m.OP_CMP, "1A2C", "1C"), 0, data_exc=1)
    expect(run(m.OP_CMP, "1C", "1C", a_len=17), 0, desc_err=1)
    for code in range(8, 16):
        expect(run(code, "1C", "1C", d_len=1), 0, desc_err=1)
    assert m.DsuModel().execute(m.encode_config(tag=0x5A)).beats == []


def test_overflow_stores_normally():
    outcome = run(m.OP_ADD, "999C", "1C", d_len=2, d_off=15)
    assert [(beat.mask, beat.last) for beat in outcome.beats] == [(0x8000, 0), (0x0001, 1)]
    expect(outcome, 3, "000C", ovf_exc=1, d_off=15)


# =============================================================================
# Exceptions and what they store
# =============================================================================

def test_in_place_add_with_invalid_digit_stores_nothing():
    # the destination is A itself, at the same offset, length and format
    expect(run(m.OP_ADD, "12A456789C", "1C", d_len=5, a_off=6, d_off=6), 0, data_exc=1, empty=1)
    expect(run(m.OP_SUB, "F7F6F5F4F3F2FDD1", "2C", a_zoned=1, d_zoned=1, d_len=8, a_off=12, d_off=12),
           0, data_exc=1, empty=1)
    expect(run(m.OP_ADD, "123456789C", "12", d_len=5, a_off=6, d_off=6), 0, data_exc=1, empty=1)


def test_invalid_zone_unmasked_and_masked():
    # +12345 with zone 7 in byte 2, and -987 with zone 0 in byte 1
    expect(run(m.OP_ADD, "F1F273F4C5", "5C", a_zoned=1, d_len=5, d_zoned=1), 0, data_exc=1, empty=1)
    expect(run(m.OP_SUB, "100C", "F908D7", b_zoned=1, d_len=3), 0, data_exc=1, empty=1)
    model = configured(mask_zone=1)
    expect(run(m.OP_ADD, "F1F273F4C5", "5C", a_zoned=1, d_len=5, d_zoned=1, model=model), 2, "F1F2F3F5C0")
    expect(run(m.OP_SUB, "100C", "F908D7", b_zoned=1, d_len=3, model=model), 2, "01087C")
    expect(run(m.OP_MOVE, "F1F273F4C5", a_zoned=1, d_len=3, model=model), 2, "12345C")
    # digits and signs are checked under the mask too
    expect(run(m.OP_ADD, "F1FAC3", "1C", a_zoned=1, d_len=2, model=model), 0, data_exc=1, empty=1)
    expect(run(m.OP_ADD, "F1F273", "1C", a_zoned=1, d_len=2, model=model), 0, data_exc=1, empty=1)


def test_zones_below_the_sign_and_bytes_outside_the_field():
    # -1234567 with zone E just below the sign, then zone 0 eight bytes below it
    expect(run(m.OP_ADD, "F1F2F3F4F5E6D7", "1C", a_zoned=1, d_len=4), 0, data_exc=1, empty=1)
    expect(run(m.OP_SUB, "1C", "F1F2F3F4F5E6D7", b_zoned=1, d_len=4), 0, data_exc=1, empty=1)
    expect(run(m.OP_CMP, "F1F2F3F4F5E6D7", "1C", a_zoned=1), 0, data_exc=1)
    expect(run(m.OP_MOVE, "F101F3F4F5F6F7F8F9C0", a_zoned=1, d_len=5), 0, data_exc=1, empty=1)
    expect(run(m.OP_ADD, "1C", "F101F3F4F5F6F7F8F9C0", b_zoned=1, d_len=5), 0, data_exc=1, empty=1)

    # +12345 in bytes 5 to 9 and +1 in byte 0, every other byte of both lines AA
    word = m.encode_descriptor(m.OP_ADD, tag=0x5A, a_zoned=1, a_len=5, a_off=5, b_len=1, d_len=3)
    a_line = bytes.fromhex("AA" * 5 + "F1F2F3F4C5" + "AA" * 6)
    b_line = bytes.fromhex("1C" + "AA" * 15)
    outcome = m.DsuModel().execute_lines(word, [int.from_bytes(a_line, "little")],
                                         [int.from_bytes(b_line, "little")])
    expect(outcome, 2, "12346C")


def test_edit_of_256_bytes_with_invalid_last_nibble_stores_nothing():
    source = "1234567890123456789012345678901C"
    pattern = "40" + "20" * 10 + "4B" * 245
    outcome = run(m.OP_EDIT, source, pattern, d_len=256, d_off=15)
    assert len(outcome.beats) == 17
    expect(outcome, 2, "40F1F2F3F4F5F6F7F8F9F0" + "4B" * 245, d_off=15)
    # an invalid sign, then an invalid last digit that the pattern never takes
    expect(run(m.OP_EDIT, source[:-1] + "7", pattern, d_len=256, d_off=15), 0, data_exc=1, empty=1)
    expect(run(m.OP_EDIT, source[:-2] + "BC", pattern, d_len=256, d_off=15), 0, data_exc=1, empty=1)


def test_overflow_stores_the_same_low_digits_masked_or_not():
    for mask_ovf in (0, 1):
        model = configured(mask_ovf=mask_ovf)
        flag = 1 - mask_ovf
        expect(run(m.OP_ADD, "99999C", "012C", d_len=2, model=model), 3, "011C", ovf_exc=flag)
        expect(run(m.OP_SUB, "99999D", "012C", d_len=2, model=model), 3, "011D", ovf_exc=flag)
        expect(run(m.OP_ADD, "99999C", "012C", d_len=2, d_zoned=1, model=model), 3, "F1C1", ovf_exc=flag)
        expect(run(m.OP_MUL, "999D", "999C", d_len=2, model=model), 3, "001D", ovf_exc=flag)


def test_overflow_to_zero_digits_keeps_the_true_sign():
    # -500 + -500 into three digits stores 000 with the minus code and cc 3
    for mask_ovf in (0, 1):
        model = configured(mask_ovf=mask_ovf)
        flag = 1 - mask_ovf
        expect(run(m.OP_ADD, "500D", "500D", d_len=2, model=model), 3, "000D", ovf_exc=flag)
        expect(run(m.OP_ADD, "500C", "500C", d_len=2, model=model), 3, "000C", ovf_exc=flag)
        expect(run(m.OP_SUB, "500D", "500C", d_len=2, model=model), 3, "000D", ovf_exc=flag)
        expect(run(m.OP_SUB, "500C", "500D", d_len=2, model=model), 3, "000C", ovf_exc=flag)
        expect(run(m.OP_ADD, "500D", "500B", d_len=3, d_zoned=1, model=model), 3, "F0F0D0", ovf_exc=flag)
        expect(run(m.OP_ADD, "500C", "500A", d_len=3, d_zoned=1, model=model), 3, "F0F0C0", ovf_exc=flag)


@pytest.mark.parametrize("d_zoned", [0, 1])
@pytest.mark.parametrize("mask_ovf", [0, 1])
def test_every_overflowing_operation_keeps_the_true_sign(d_zoned, mask_ovf):
    model = configured(mask_ovf=mask_ovf)
    flag = 1 - mask_ovf
    d_len = 3 if d_zoned else 2

    def zeros(minus):
        sign = "D" if minus else "C"
        return "F0F0" + sign + "0" if d_zoned else "000" + sign

    cases = [
        # end-around carry, |A| > |B|
        (m.OP_SUB, "03000D", "02000D", {}, True),
        (m.OP_SUB, "03000C", "02000C", {}, False),
        (m.OP_ADD, "03000D", "02000C", {}, True),
        # magnitude from the complement, |A| < |B|
        (m.OP_SUB, "02000C", "03000C", {}, True),
        (m.OP_SUB, "02000D", "03000D", {}, False),
        (m.OP_ADD, "02000C", "03000D", {}, True),
        # multiply
        (m.OP_MUL, "500D", "2C", {}, True),
        (m.OP_MUL, "025D", "040D", {}, False),
        (m.OP_MUL, "025C", "040D", {}, True),
        # left shift, and rounding that carries out of the field
        (m.OP_SRP, "1D", "", dict(shift=3), True),
        (m.OP_SRP, "1C", "", dict(shift=3), False),
        (m.OP_SRP, "09995D", "", dict(shift=-1, round=1), True),
        (m.OP_SRP, "09995C", "", dict(shift=-1, round=1), False),
        # move
        (m.OP_MOVE, "01000D", "", {}, True),
        (m.OP_MOVE, "F1F0F0D0", "", dict(a_zoned=1), True),
        (m.OP_MOVE, "01000C", "", {}, False),
    ]
    for op, a, b, fields, minus in cases:
        expect(run(op, a, b, d_len=d_len, d_zoned=d_zoned, model=model, **fields), 3, zeros(minus),
               ovf_exc=flag)


def test_rounding_without_carry_out_does_not_overflow():
    expect(run(m.OP_SRP, "09994D", d_len=2, shift=-1, round=1), 1, "999D")
    expect(run(m.OP_SRP, "09995D", d_len=2, shift=-1, round=0), 1, "999D")


def test_zero_without_overflow_keeps_the_plus_code():
    for mask_ovf in (0, 1):
        model = configured(plus=0xA, minus=0xB, mask_ovf=mask_ovf)
        expect(run(m.OP_SUB, "500D", "500D", d_len=2, model=model), 0, "000A")
        expect(run(m.OP_ADD, "500D", "500C", d_len=3, d_zoned=1, model=model), 0, "F0F0A0")
        expect(run(m.OP_MUL, "500D", "0C", d_len=2, model=model), 0, "000A")
        expect(run(m.OP_SRP, "4D", d_len=2, shift=-1, round=1, model=model), 0, "000A")
        expect(run(m.OP_MOVE, "F0F0B0", a_zoned=1, d_len=3, d_zoned=1, model=model), 0, "F0F0A0")


def test_configured_codes_on_an_overflowed_zero():
    # codes that are invalid as source signs are written as given
    model = configured(plus=0xA, minus=0xB, mask_ovf=1)
    expect(run(m.OP_ADD, "500D", "500B", d_len=2, model=model), 3, "000B")
    expect(run(m.OP_ADD, "500C", "500C", d_len=2, model=model), 3, "000A")
    model = configured(zone=0x3, plus=0x1, minus=0x9)
    expect(run(m.OP_MUL, "500D", "2C", d_len=3, d_zoned=1, model=model), 3, "303090", ovf_exc=1)
    expect(run(m.OP_MOVE, "01000C", d_len=3, d_zoned=1, model=model), 3, "303010", ovf_exc=1)


def test_configuration_in_flight_keeps_the_older_minus_code():
    model = m.DsuModel()
    first = run(m.OP_ADD, "500D", "500D", d_len=2, model=model)
    model.execute(m.encode_config(tag=2, minus=0xB))
    second = run(m.OP_ADD, "500D", "500D", d_len=2, model=model)
    expect(first, 3, "000D", ovf_exc=1)
    expect(second, 3, "000B", ovf_exc=1)


def test_exception_with_overflow_stores_nothing():
    expect(run(m.OP_ADD, "5A0D", "500D", d_len=2), 0, data_exc=1, empty=1)
    expect(run(m.OP_MUL, "500D", "29", d_len=2), 0, data_exc=1, empty=1)
    expect(run(m.OP_MOVE, "01B00D", d_len=2), 0, data_exc=1, empty=1)
    expect(run(m.OP_MOVE, "F130F0D0", a_zoned=1, d_len=3, d_zoned=1), 0, data_exc=1, empty=1)
    expect(run(m.OP_MOVE, "00" * 14 + "01000D", d_len=2), 0, desc_err=1, empty=1)
    expect(run(m.OP_ADD, "F0" * 29 + "F5F0D0", "500D", a_zoned=1, d_len=2), 0, desc_err=1, empty=1)
    expect(run(m.OP_SRP, "09995D", d_len=0, shift=-1, round=1), 0, desc_err=1, empty=1)


# =============================================================================
# Edit with more selectors than source digits
# =============================================================================

def test_edit_eight_byte_source_with_twenty_selectors():
    twenty = "40" + "20" * 20
    digits = "F1F2F3F4F5F6F7F8F9F0F1F2F3F4F5"
    # a plus source clears significance at its last digit, a minus one keeps it
    expect(run(m.OP_EDIT, "123456789012345C", twenty, d_len=21), 2, "40" + digits + "40" * 5)
    expect(run(m.OP_EDIT, "123456789012345D", twenty, d_len=21), 1, "40" + digits + "F0" * 5)
    expect(run(m.OP_EDIT, "000000000000042C", twenty, d_len=21), 2, "40" * 14 + "F4F2" + "40" * 5)
    grouped = "2A" + ("20" * 4 + "6B") * 5 + "4352"
    expect(run(m.OP_EDIT, "123456789012345C", grouped, d_len=28), 2,
           "2A" + "F1F2F3F46B" + "F5F6F7F86B" + "F9F0F1F26B" + "F3F4F52A2A" + "2A" * 5 + "2A2A")
    expect(run(m.OP_EDIT, "123456789012345D", grouped, d_len=28), 1,
           "2A" + "F1F2F3F46B" + "F5F6F7F86B" + "F9F0F1F26B" + "F3F4F5F06B" + "F0F0F0F06B" + "4352")


def test_edit_one_byte_source_with_start_after_the_source():
    # 0x21 after the last digit sets significance, so later selectors write
    # zone and 0 and the message bytes are written even for a plus source
    late_start = "2A" + "20" * 6 + "21" + "20" * 4 + "2E" + "2020" + "4352"
    tail = "F0" * 4 + "2E" + "F0F0" + "4352"
    expect(run(m.OP_EDIT, "7C", late_start, d_len=17), 2, "2AF7" + "2A" * 6 + tail)
    expect(run(m.OP_EDIT, "7D", late_start, d_len=17), 1, "2AF7" + "F0" * 6 + tail)
    expect(run(m.OP_EDIT, "0D", late_start, d_len=17), 0, "2A" * 8 + tail)
    expect(run(m.OP_EDIT, "0C", late_start, d_len=17), 0, "2A" * 8 + tail)
    expect(run(m.OP_EDIT, "7C", late_start, d_len=17, model=configured(zone=0x3)), 2,
           "2A37" + "2A" * 6 + "30" * 4 + "2E" + "3030" + "4352")
    crowded = "40" + "20" * 100 + "21" + "20" * 100 + "4352"
    expect(run(m.OP_EDIT, "3C", crowded, d_len=204), 2, "40F3" + "40" * 100 + "F0" * 100 + "4352")


# =============================================================================
# Independent computation
# =============================================================================

MAX_BYTES = {
    # A packed, A zoned, B packed, B zoned, D packed, D zoned (0 not used)
    m.OP_ADD:  (16, 31, 16, 31, 16, 31),
    m.OP_SUB:  (16, 31, 16, 31, 16, 31),
    m.OP_CMP:  (16, 31, 16, 31, 0, 0),
    m.OP_MUL:  (8, 15, 8, 15, 16, 31),
    m.OP_SRP:  (16, 31, 0, 0, 16, 31),
    m.OP_MOVE: (16, 31, 0, 0, 16, 31),
}


# outcome of a descriptor with a destination that stores nothing
EMPTY = "empty"


class Reference:
    """Second computation of the specification with decimal numbers and hex text."""

    def __init__(self):
        self.zone, self.plus, self.minus, self.mask_ovf, self.mask_zone = "F", "C", "D", 0, 0

    @staticmethod
    def bits(word, lsb, width):
        return (word >> lsb) & ((1 << width) - 1)

    def parse(self, data, zoned):
        text = data.hex().upper()
        if zoned:
            zones, digits, sign = text[0:-2:2], text[1::2], text[-2]
            if not self.mask_zone and zones.strip(self.zone):
                return None
        else:
            digits, sign = text[:-1], text[-1]
        if digits.strip("0123456789") or sign not in "ABCDEF":
            return None
        return decimal.Decimal(("-" if sign in "BD" else "") + digits), sign in "BD"

    def encode(self, value, length, zoned):
        count = length if zoned else 2 * length - 1
        text = format(abs(value), "f").zfill(count)
        overflow = len(text) > count
        text = text[len(text) - count:]
        sign = self.minus if (value < 0 and (text.strip("0") or overflow)) else self.plus
        if zoned:
            body = "".join(self.zone + digit for digit in text[:-1]) + sign + text[-1]
        else:
            body = text + sign
        return bytes.fromhex(body), overflow, text.strip("0") == ""

    def edit(self, digits, minus, pattern):
        fill = pattern[0:1]
        queue = list(digits)
        result = fill
        on = False
        for p in pattern[1:]:
            if p in (0x20, 0x21):
                took_last = len(queue) == 1
                digit = queue.pop(0) if queue else "0"
                result += bytes.fromhex(self.zone + digit) if (on or digit != "0") else fill
                on = on or digit != "0" or p == 0x21
                if took_last and not minus:
                    on = False
            elif p == 0x22:
                result += fill
                on = False
            else:
                result += bytes([p]) if on else fill
        return result

    def run(self, word, a, b):
        op, tag = self.bits(word, 0, 4), self.bits(word, 4, 8)
        if op == 0:
            self.zone = "%X" % self.bits(word, 16, 4)
            self.plus = "%X" % self.bits(word, 20, 4)
            self.minus = "%X" % self.bits(word, 24, 4)
            self.mask_ovf = self.bits(word, 28, 1)
            self.mask_zone = self.bits(word, 29, 1)
            return tag, None
        a_zoned, b_zoned, d_zoned, rnd = (self.bits(word, 12 + i, 1) for i in range(4))
        a_len, b_len, d_len = self.bits(word, 16, 9), self.bits(word, 29, 9), self.bits(word, 42, 9)
        d_off = self.bits(word, 51, 4)
        shift = self.bits(word, 55, 6)
        shift = shift - 64 if shift & 32 else shift
        # a destination that receives nothing still gets one zero-mask beat
        nothing = EMPTY if op in (1, 2, 4, 5, 6, 7) else None
        error = tag | 1 << 12, nothing

        if op == 7:
            if a_zoned or not 0 < a_len <= 16 or not 0 < b_len <= 256 or d_len != b_len:
                return error
        elif op in MAX_BYTES:
            limits = MAX_BYTES[op]
            for length, zoned, pair in ((a_len, a_zoned, 0), (b_len, b_zoned, 2), (d_len, d_zoned, 4)):
                top = limits[pair + zoned]
                if (limits[pair] or limits[pair + 1]) and not 0 < length <= top:
                    return error
        else:
            return error

        first = self.parse(a, a_zoned)
        second = self.parse(b, b_zoned) if op in (1, 2, 3, 4) else (decimal.Decimal(0), False)
        if first is None or second is None:
            return tag | 1 << 10, nothing
        (x, x_minus), (y, y_minus) = first, second

        if op == 3:
            return tag | (0 if x == y else 1 if x < y else 2) << 8, None
        if op == 7:
            digits = a.hex().upper()[:-1]
            edited = self.edit(digits, x_minus, b)
            return tag | (0 if x == 0 else 1 if x_minus else 2) << 8, (d_off, edited)

        if op == 1:
            value = x + y
        elif op == 2:
            value = x - y
        elif op == 4:
            value = abs(x * y).copy_negate() if x_minus != y_minus else abs(x * y)
        elif op == 5:
            if shift >= 0:
                value = x.scaleb(shift)
            else:
                mode = decimal.ROUND_HALF_UP if rnd else decimal.ROUND_DOWN
                value = x.scaleb(shift).quantize(decimal.Decimal(1), rounding=mode)
        else:
            value = x
        data, overflow, zero = self.encode(value, d_len, d_zoned)
        if overflow:
            cc = 3
        elif zero:
            cc = 0
        else:
            cc = 1 if value < 0 else 2
        flags = (1 << 11) if (overflow and not self.mask_ovf) else 0
        return tag | cc << 8 | flags, (d_off, data)


def reference_beats(d_off, data):
    text = bytes(d_off) + data
    text += bytes(-len(text) % 16)
    beats = []
    for k in range(0, len(text), 16):
        chunk = text[k:k + 16]
        mask = sum(1 << i for i in range(16) if d_off <= k + i < d_off + len(data))
        beats.append((int.from_bytes(chunk, "little"), mask, int(k + 16 == len(text))))
    return beats


def random_descriptor(rng):
    op = rng.choice([0] + [1, 2, 3, 4, 5, 6, 7] * 6 + [rng.randint(8, 15)])
    fields = {name: 0 for name, _, _ in m.DESCRIPTOR_FIELDS if name not in ("op", "tag")}
    for key in ("a", "b", "d"):
        fields[f"{key}_zoned"] = rng.randrange(2)
        top = 31 if fields[f"{key}_zoned"] else 16
        if op == 4 and key != "d":
            top = 15 if fields[f"{key}_zoned"] else 8
        fields[f"{key}_len"] = rng.choice([rng.randint(1, top)] * 12 + [0, top + 1, rng.randrange(512)])
        fields[f"{key}_off"] = rng.randrange(16)
    fields["shift"] = rng.randint(-32, 31)
    fields["round"] = rng.randrange(2)
    if op == 7:
        fields["a_zoned"] = 0 if rng.random() < 0.95 else 1
        fields["b_len"] = rng.randint(1, 40) if rng.random() < 0.95 else rng.randrange(300)
        fields["d_len"] = fields["b_len"] if rng.random() < 0.95 else rng.randrange(300)
    return m.encode_descriptor(op, tag=rng.randrange(256), reserved=rng.getrandbits(128), **fields)


def random_operand(rng, length, zoned, zone, nasty):
    if length == 0:
        return b""
    count = length if zoned else 2 * length - 1
    width = rng.choice([count, rng.randint(0, count), 1, 0])
    digits = "".join(rng.choice("0123456789") for _ in range(width)).zfill(count)
    if rng.random() < 0.1:
        digits = "9" * count
    sign = rng.choice("ABCDEF")
    if zoned:
        text = "".join(zone + digit for digit in digits[:-1]) + sign + digits[-1]
    else:
        text = digits + sign
    data = bytearray.fromhex(text)
    if nasty and rng.random() < 0.06:
        data[rng.randrange(len(data))] = rng.randrange(256)
    return bytes(data)


def random_pattern(rng, length):
    choices = [0x20] * 8 + [0x21, 0x22, 0x43, 0x52, 0x2E] + [rng.randrange(256)]
    return bytes([rng.randrange(256)] + [rng.choice(choices) for _ in range(length - 1)])


@pytest.mark.parametrize("seed", [11, 12, 13])
def test_against_independent_computation(seed):
    rng = random.Random(seed)
    model = m.DsuModel()
    reference = Reference()
    decimal.getcontext().prec = 200
    for _ in range(2000):
        word = random_descriptor(rng)
        d = m.decode_descriptor(word)
        if rng.random() < 0.02:
            packet = m.encode_config(tag=rng.randrange(256), zone=rng.randrange(16),
                                     plus=rng.randrange(16), minus=rng.randrange(16),
                                     mask_ovf=rng.randrange(2), mask_zone=rng.randrange(2),
                                     reserved=rng.getrandbits(128))
            assert model.execute(packet).completion == reference.run(packet, b"", b"")[0]
        zone = reference.zone if rng.random() < 0.97 else "%X" % rng.randrange(16)
        a = random_operand(rng, min(d.a_len, 31), d.a_zoned and d.op != 7, zone, True)
        if d.op == 7:
            b = random_pattern(rng, d.b_len) if d.b_len else b""
        else:
            b = random_operand(rng, min(d.b_len, 31), d.b_zoned, zone, True)
        if len(a) != d.a_len or len(b) != d.b_len:
            a = a.ljust(d.a_len, b"\x00")[:d.a_len]
            b = b.ljust(d.b_len, b"\x00")[:d.b_len]
        completion, result = reference.run(word, a, b)
        outcome = model.execute(word, a, b)
        assert outcome.completion == completion, hex(word)
        if result is None:
            expected = []
        elif result == EMPTY:
            expected = [(0, 0x0000, 1)]
        else:
            expected = reference_beats(*result)
        assert [(beat.data, beat.mask, beat.last) for beat in outcome.beats] == expected, hex(word)


def test_independent_computation_sees_every_outcome():
    rng = random.Random(11)
    reference = Reference()
    seen = set()
    decimal.getcontext().prec = 200
    for _ in range(2000):
        word = random_descriptor(rng)
        d = m.decode_descriptor(word)
        a = random_operand(rng, min(d.a_len, 31), d.a_zoned and d.op != 7, reference.zone, True)
        b = (random_pattern(rng, d.b_len) if d.b_len else b"") if d.op == 7 else \
            random_operand(rng, min(d.b_len, 31), d.b_zoned, reference.zone, True)
        a = a.ljust(d.a_len, b"\x00")[:d.a_len]
        b = b.ljust(d.b_len, b"\x00")[:d.b_len]
        completion, _ = reference.run(word, a, b)
        seen.add((d.op if d.op < 8 else 8, m.decode_completion(completion)["cc"], completion >> 10))
    for op in range(1, 8):
        assert (op, 0, 0) in seen
        assert (op, 0, 1) in seen
        assert (op, 0, 4) in seen
    for op in (1, 2, 4, 5, 6):
        assert (op, 3, 2) in seen
    for op in (1, 2, 3, 4, 5, 6, 7):
        assert (op, 1, 0) in seen and (op, 2, 0) in seen


# =============================================================================
# Case files
# =============================================================================

RUN_NAMES = ("basic", "random_1", "random_2", "exceptions", "config", "offsets",
             "long", "order", "reset", "workload", "stalls", "pauses_3", "freeing",
             "finals")


def read_case_file(path):
    with open(path, encoding="ascii") as handle:
        lines = handle.read().splitlines()
    comments = [line for line in lines if line.startswith("//")]
    words = []
    for number, line in enumerate(lines, 1):
        if line.startswith("//"):
            continue
        assert len(line) == 32 and all(c in "0123456789abcdef" for c in line), f"{path}:{number}"
        words.append(int(line, 16))
    return comments, words


def replay(words):
    """Walk the records, rerun every operation from its lines, return counts."""
    model = m.DsuModel()
    counts = {"operations": 0, "resets": 0, "holds": 0, "delays": 0, "pauses": 0}
    index = 0
    while True:
        head = words[index]
        kind = head & 0xFF
        index += 1
        if kind == 0xFF:
            assert index == len(words)
            return counts
        if kind == 0x02:
            assert (head >> 80) & 0xFFFF > 0
            model.reset()
            counts["resets"] += 1
            continue
        if kind == 0x03:
            assert (head >> 80) & 0xFFFF > 0 and (head >> 96) & 3
            counts["holds"] += 1
            continue
        if kind == 0x04:
            assert (head >> 80) & 0xFFFF > 0
            counts["pauses"] += 1
            continue
        assert kind == 0x01
        a_count, b_count, beat_count = (head >> 32) & 0xFFFF, (head >> 48) & 0xFFFF, (head >> 64) & 0xFFFF
        word, completion = words[index], words[index + 1]
        index += 2
        a_lines = words[index:index + a_count]
        index += a_count
        b_lines = words[index:index + b_count]
        index += b_count
        assert m.line_counts(word) == (a_count, b_count)
        flags, cycles, delayed = (head >> 8) & 0xFF, (head >> 80) & 0xFFFF, (head >> 104) & 0xFF
        b_delayed, b_cycles = (head >> 98) & 0x3F, (head >> 112) & 0xFFFF
        both = gen_cases.FLAG_DELAY_A | gen_cases.FLAG_DELAY_B
        if flags & both:
            assert cycles > 0 and not flags & gen_cases.FLAG_OPERANDS_FIRST
            assert delayed < (a_count if flags & gen_cases.FLAG_DELAY_A else b_count)
            counts["delays"] += 1
        else:
            assert cycles == 0 and delayed == 0
        if flags & both == both:
            assert b_cycles > 0 and b_delayed < b_count
        else:
            assert b_cycles == 0 and b_delayed == 0
        outcome = model.execute_lines(word, a_lines, b_lines)
        assert outcome.completion == completion
        assert len(outcome.beats) == beat_count
        for beat in outcome.beats:
            data, control = words[index], words[index + 1]
            index += 2
            mask = control & 0xFFFF
            assert data == beat.data and mask == beat.mask and (control >> 16) == beat.last
            assert control >> 17 == 0
            for i in range(16):
                if not mask >> i & 1:
                    assert (data >> (8 * i)) & 0xFF == 0
        counts["operations"] += 1


def test_case_files_are_complete():
    present = sorted(name[:-4] for name in os.listdir(CASES) if name.endswith(".hex"))
    assert present == sorted(RUN_NAMES)


@pytest.mark.parametrize("name", RUN_NAMES)
def test_case_file_replays(name):
    comments, words = read_case_file(os.path.join(CASES, f"{name}.hex"))
    assert any("Generated by model/gen_cases.py" in line for line in comments)
    assert any("Do not edit by hand" in line for line in comments)
    assert len(words) < gen_cases.MAX_WORDS
    counts = replay(words)
    assert counts["operations"] > 0
    if name == "long":
        assert counts["delays"] >= 6
    if name == "stalls":
        assert counts["delays"] >= 40 and counts["pauses"] >= 16 and counts["resets"] >= 5
    if name == "freeing":
        assert counts["delays"] >= 28 and counts["pauses"] >= 17 and counts["resets"] >= 12


ARITHMETIC_OPS = (m.OP_ADD, m.OP_SUB, m.OP_MUL, m.OP_SRP, m.OP_MOVE)


def lenient_value(data, zoned):
    """Signed value of a field, reading a bad digit as 0 and a bad sign as plus."""
    text = data.hex().upper()
    if not text:
        return 0
    digits, sign = (text[1::2], text[-2]) if zoned else (text[:-1], text[-1])
    magnitude = int("".join(c if c.isdigit() else "0" for c in digits) or "0")
    return -magnitude if sign in "BD" else magnitude


def true_result(d, a, b):
    """Result of an operation before it is cut to the destination, and its unrounded value."""
    if d.op == m.OP_ADD:
        return a + b, a + b
    if d.op == m.OP_SUB:
        return a - b, a - b
    if d.op == m.OP_MUL:
        return a * b, a * b
    if d.op == m.OP_MOVE or d.shift >= 0:
        value = a * 10 ** max(d.shift, 0) if d.op == m.OP_SRP else a
        return value, value
    scale = 10 ** -d.shift
    truncated = abs(a) // scale
    rounded = (abs(a) + scale // 2) // scale if d.round else truncated
    return (-rounded if a < 0 else rounded), (-truncated if a < 0 else truncated)


def result_words(d):
    """Words of 16 digits that the packer receives for an arithmetic operation."""
    a_digits = m.field_digits(d.a_len, d.a_zoned)
    b_digits = m.field_digits(d.b_len, d.b_zoned)
    d_digits = m.field_digits(d.d_len, d.d_zoned)
    digits = {m.OP_ADD: max(a_digits, b_digits, d_digits), m.OP_SUB: max(a_digits, b_digits, d_digits),
              m.OP_MUL: max(a_digits + b_digits, d_digits), m.OP_MOVE: max(a_digits, d_digits),
              m.OP_SRP: max(d_digits, a_digits + d.shift)}[d.op]
    return (digits + 15) // 16


def case_records(words):
    """Every operation and packet of a case file, in order, with its classification."""
    model = m.DsuModel()
    records = []
    index = 0
    while words[index] & 0xFF != 0xFF:
        head = words[index]
        index += 1
        if head & 0xFF == 0x02:
            model.reset()
        if head & 0xFF != 0x01:
            continue
        a_count, b_count, beat_count = (head >> 32) & 0xFFFF, (head >> 48) & 0xFFFF, (head >> 64) & 0xFFFF
        word, completion = words[index], words[index + 1]
        index += 2
        a_lines = words[index:index + a_count]
        index += a_count
        b_lines = words[index:index + b_count]
        index += b_count
        beats = [(words[index + 2 * k], words[index + 2 * k + 1]) for k in range(beat_count)]
        index += 2 * beat_count
        config = model.config
        record = dict(op=m.decode_descriptor(word).op, minus_code=config.minus, plus_code=config.plus,
                      mask=config.mask_ovf, held=bool((head >> 8) & (gen_cases.FLAG_DELAY_A
                                                                     | gen_cases.FLAG_DELAY_B)))
        model.execute_lines(word, a_lines, b_lines)
        record["next_minus_code"] = model.config.minus
        records.append(record)
        d, status = m.decode_descriptor(word), m.decode_completion(completion)
        if d.op not in ARITHMETIC_OPS:
            continue

        a_field = m.field_from_lines(a_lines, d.a_off, d.a_len)
        b_field = m.field_from_lines(b_lines, d.b_off, d.b_len) if d.op in (m.OP_ADD, m.OP_SUB, m.OP_MUL) else b""
        a = lenient_value(a_field, d.a_zoned)
        b = lenient_value(b_field, d.b_zoned) if b_field else 0
        value, unrounded = true_result(d, a, b)
        limit = 10 ** m.field_digits(d.d_len, d.d_zoned)
        subtracting = (d.op == m.OP_ADD and (a < 0) != (b < 0)) or (d.op == m.OP_SUB and (a < 0) == (b < 0))
        record.update(zoned=d.d_zoned, error="data" if status["data_exc"] else "descriptor"
                      if status["desc_err"] else None, would_overflow=abs(value) >= limit,
                      overflow=status["cc"] == 3, empty=[beat[1] for beat in beats] == [1 << 16],
                      path=("carry" if abs(a) > abs(b) else "complement") if subtracting else None,
                      carried_out=d.op == m.OP_SRP and d.round and abs(unrounded) < limit <= abs(value),
                      top_carry=not subtracting and value != 0 and abs(value) % 10 ** (16 * result_words(d)) == 0,
                      low_overflow=result_words(d) >= 3 and limit <= abs(value) < 10 ** (16 * result_words(d) - 32))
        if record["error"] or not beats:
            continue

        raw = b"".join(data.to_bytes(16, "little") for data, _ in beats)[d.d_off:d.d_off + d.d_len]
        nibbles = [nibble for byte in raw for nibble in (byte >> 4, byte & 0xF)]
        digits, sign = (nibbles[1::2], raw[-1] >> 4) if d.d_zoned else (nibbles[:-1], nibbles[-1])
        if not any(digits):
            record["zero_code"] = ("minus" if sign == config.minus != config.plus
                                   else "plus" if sign == config.plus else None)
            record["sign"] = sign
    return records


def test_case_files_hold_overflowed_zero_fields():
    records = {}
    for name in ("exceptions", "config"):
        _, words = read_case_file(os.path.join(CASES, f"{name}.hex"))
        records[name] = case_records(words)
    every = records["exceptions"] + records["config"]
    zeros = [r for r in every if "zero_code" in r]

    # each operation, format and mask, with both signs and without an overflow
    found = {(r["op"], r["zoned"], r["overflow"], r["mask"], r["zero_code"]) for r in zeros}
    for op in ARITHMETIC_OPS:
        for zoned in (0, 1):
            for mask in (0, 1):
                assert (op, zoned, True, mask, "minus") in found
                assert (op, zoned, True, mask, "plus") in found
                assert (op, zoned, False, mask, "plus") in found
    assert not any(r["zero_code"] == "minus" and not r["overflow"] for r in zeros)

    # effective subtraction through the end-around carry and from the complement
    paths = {(r["op"], r["path"], r["zoned"], r["mask"]) for r in zeros
             if r["overflow"] and r["zero_code"] == "minus"}
    for op in (m.OP_ADD, m.OP_SUB):
        for path in ("carry", "complement"):
            for zoned in (0, 1):
                for mask in (0, 1):
                    assert (op, path, zoned, mask) in paths

    # rounding that carries out of the field
    rounded = {(r["zoned"], r["mask"], r["zero_code"]) for r in zeros if r["overflow"] and r["carried_out"]}
    assert {(zoned, mask, code) for zoned in (0, 1) for mask in (0, 1) for code in ("minus", "plus")} <= rounded

    # a sum that carries out of its most significant word and leaves every
    # word zero, and an overflow below two zero upper words
    minus = [r for r in zeros if r["overflow"] and r["zero_code"] == "minus"]
    carries = {(r["op"], r["zoned"], r["mask"]) for r in minus if r["top_carry"]}
    lows = {(r["op"], r["zoned"], r["mask"]) for r in minus if r["low_overflow"]}
    for zoned in (0, 1):
        for mask in (0, 1):
            assert (m.OP_ADD, zoned, mask) in carries and (m.OP_SUB, zoned, mask) in carries
            assert (m.OP_SRP, zoned, mask) in carries and (m.OP_SRP, zoned, mask) in lows

    # a packet behind a held overflowing operation changes the minus code
    config = records["config"]
    behind = {r["op"] for r, packet in zip(config, config[1:])
              if r.get("zero_code") == "minus" and r["overflow"] and r["held"] and packet["op"] == m.OP_CONFIG
              and packet["next_minus_code"] != r["minus_code"] and r["sign"] == r["minus_code"]}
    assert behind >= {m.OP_ADD, m.OP_MUL, m.OP_MOVE}

    # an error with operands that would overflow stores nothing
    errors = {(r["op"], r["error"]) for r in every
              if r.get("error") and r["would_overflow"] and r["empty"] and r["op"] in ARITHMETIC_OPS}
    for op in ARITHMETIC_OPS:
        assert (op, "data") in errors and (op, "descriptor") in errors


def test_case_files_match_generator(tmp_path):
    subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--quiet", "--out", str(tmp_path)],
                   check=True)
    for name in RUN_NAMES:
        assert filecmp.cmp(tmp_path / f"{name}.hex", os.path.join(CASES, f"{name}.hex"), shallow=False), name
