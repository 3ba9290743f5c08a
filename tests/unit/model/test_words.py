import itertools

from grackle_model.chain import decode_map, decode_sym, encode_map, encode_sym


def test_map_round_trip():
    for entry in itertools.product((0, 1), (0, 1), (0, 1, 0x8000, 0xFFFF), (2, 256, 0xFFFE)):
        word = encode_map(*entry)
        assert word < 2**34
        assert decode_map(word) == entry


def test_map_field_positions():
    assert encode_map(1, 0, 0, 0) == 1
    assert encode_map(0, 1, 0, 0) == 2
    assert encode_map(0, 0, 1, 0) == 1 << 2
    assert encode_map(0, 0, 0, 1) == 1 << 18


def test_sym_round_trip():
    for value, chan, first, last, train in itertools.product(
            ((0, 0), (-32768, 32767), (-1, 1)), (0, 1), (False, True), (False, True), (False, True)):
        word = encode_sym(value, chan, first, last, train)
        assert word < 2**36
        assert decode_sym(word) == (value, chan, first, last, train)


def test_sym_field_positions():
    assert encode_sym((-1, 0), 0, False, False, False) == 0xFFFF
    assert encode_sym((0, -1), 0, False, False, False) == 0xFFFF0000
    assert encode_sym((0, 0), 1, True, True, True) == 0xF << 32
