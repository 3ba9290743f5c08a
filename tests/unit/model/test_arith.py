from grackle_model.arith import bitrev8, cmul, pack, rsh, sat16, unpack


def test_sat16_limits():
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32768
    assert sat16(-5) == -5


def test_rsh_rounds_half_up():
    assert rsh(7, 0) == 7
    assert rsh(3, 1) == 2
    assert rsh(-3, 1) == -1
    assert rsh(-1, 1) == 0
    assert rsh(32767 * 32767, 15) == 32766


def test_bitrev8():
    assert bitrev8(1) == 128
    assert bitrev8(0x0F) == 0xF0
    assert all(bitrev8(bitrev8(p)) == p for p in range(256))


def test_cmul_exact():
    assert cmul((3, 4), (5, -2)) == (3 * 5 + 4 * 2, 3 * -2 + 4 * 5)


def test_pack_round_trip():
    for word in ((-32768, 32767), (0, -1), (123, -456)):
        assert unpack(pack(word)) == word
