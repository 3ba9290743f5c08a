import numpy as np

from grackle_model.arith import pack
from grackle_model.chain import ChannelConfig, _resolve, decode_sym, encode_map, simulate


def qpsk_samples(rng, count, amplitude):
    codes = rng.integers(0, 2, (count // 2, 2))
    symbols = (2 * codes[:, 0] - 1) + 1j * (2 * codes[:, 1] - 1)
    upsampled = np.zeros(count, complex)
    upsampled[0::2] = symbols
    upsampled[1::2] = (symbols + np.append(symbols[1:], 0)) / 2
    upsampled[2:] += 0.3 * upsampled[:-2]
    return upsampled * amplitude, codes, symbols


def test_burst_after_update_is_equalized():
    rng = np.random.default_rng(9)
    noise = 200 * (rng.standard_normal(4000) + 1j * rng.standard_normal(4000))
    z = noise + 6000 * np.exp(2j * np.pi * 0.7 * np.arange(4000))
    burst, codes, symbols = qpsk_samples(rng, 800, 2048)
    z[2000:2800] += burst
    words = [pack((int(round(v.real)), int(round(v.imag)))) for v in z]
    config = ChannelConfig(thresh=0x20, eq_cfg=(32 << 16) | (3 << 10) | (14 << 4),
                           preamble=[int(a) | (int(b) << 4) for a, b in codes[:32]])
    entries = [(1, 1, 400, 1280), (1, 0, 2000, 800)]
    result = simulate([[], words], entries, [None, config])[1]
    assert [u["done"] for u in result.updates] == [True]
    out = [decode_sym(word) for word in result.symbols]
    assert len(out) == 400
    assert all(chan == 1 for _, chan, *_ in out)
    y = np.array([complex(*value) for value, *_ in out]) / 2048
    decided = np.sign(y.real) + 1j * np.sign(y.imag)
    assert np.all(decided[32:] == symbols[32:])


def test_channels_are_independent():
    rng = np.random.default_rng(1)
    words = [pack((int(a), int(b))) for a, b in rng.integers(-2000, 2001, (1200, 2))]
    entries = [(0, 0, 100, 200), (0, 1, 500, 300)]
    mirrored = [(1, kind, start, length) for _, kind, start, length in entries]
    alone = simulate([words, []], entries)[0]
    both = simulate([words, words], entries + [encode_map(*e) for e in mirrored])
    assert both[0].symbols == alone.symbols
    assert [w & ~(1 << 32) for w in both[1].symbols] == alone.symbols
    assert both[1].averages == alone.averages


def test_map_starts_wrap():
    placed = _resolve([(0, 65000, 1000), (1, (66000 + 500) & 0xFFFF, 300)])
    assert placed == [(0, 65000, 1000), (1, 66500, 300)]


def test_update_skipped_then_done():
    rng = np.random.default_rng(2)
    words = [pack((int(a), int(b))) for a, b in rng.integers(-500, 501, (3000, 2))]
    entries = [(0, 1, 0, 300), (0, 1, 1000, 800)]
    result = simulate([words, []], entries, [ChannelConfig(min_count=3), None])[0]
    assert [(u["done"], u["count"]) for u in result.updates] == [(False, 1), (True, 4)]
    assert result.updates_done == 1 and result.updates_skipped == 1
    assert result.count == 0 and result.resp_valid
    assert result.close_blocks == 2


def test_held_update_skipped_and_lost_block():
    rng = np.random.default_rng(3)
    words = [pack((int(a), int(b))) for a, b in rng.integers(-500, 501, (3000, 2))]
    entries = [(0, 1, 0, 256), (0, 1, 256, 512), (0, 1, 1000, 256)]
    config = [ChannelConfig(min_count=1), None]
    result = simulate([words, []], entries, config, held_gaps=((1,), ()), lost_blocks=((1,), ()))[0]
    assert [(u["done"], u["count"]) for u in result.updates] == [(True, 1), (False, 1), (True, 2)]
    assert result.updates_done == 2 and result.updates_skipped == 1
    assert result.estimation_blocks == 4
