import numpy as np
import pytest

from grackle_model.arith import pack, unpack
from grackle_model.chain import simulate
from grackle_model.filter import BLOCK_NEW, ChannelStream, filter_block

SAMPLES = 2400


def allpass_run(amplitude=8000, seed=21):
    rng = np.random.default_rng(seed)
    words = [(int(a), int(b)) for a, b in rng.integers(-amplitude, amplitude + 1, (SAMPLES, 2))]
    result = simulate([[pack(w) for w in words], []], [])[0]
    filtered = {index: unpack(word) for index, word, *_ in result.filtered}
    return words, filtered


def delay_errors(words, filtered, delay=32):
    indices = [n for n in range(len(words)) if n + delay in filtered]
    error = np.array([[filtered[n + delay][c] - words[n][c] for c in range(2)] for n in indices])
    return np.array(indices), error


def test_allpass_delay_is_32():
    words, filtered = allpass_run()
    x = np.array([complex(*w) for w in words])
    y = np.array([complex(*filtered[n]) for n in range(len(filtered))])
    lags = range(0, 64)
    correlation = [abs(np.vdot(x[: len(y) - lag], y[lag:])) for lag in lags]
    assert int(np.argmax(correlation)) == 32


@pytest.mark.xfail(strict=True, reason="listed miss: the 1/256 scaling of the forward pass "
                   "leaves about 10 LSB rms of rounding noise, above this bound of 4")
def test_allpass_error_within_few_lsb():
    words, filtered = allpass_run()
    _, error = delay_errors(words, filtered)
    rms = float(np.sqrt(np.mean(error.astype(float) ** 2)))
    assert rms <= 4, f"rms error {rms:.1f} LSB, largest {np.abs(error).max()} LSB"


@pytest.mark.xfail(strict=True, reason="listed miss: the worst block offset averages about 8 LSB "
                   "of error, above this bound of 4, after ties-to-even removed the 128 LSB spike")
def test_allpass_no_systematic_error():
    # Averaged over many blocks, the error at each offset inside a block
    # must vanish, otherwise the rounding leaves a fixed pattern in every block.
    words, filtered = allpass_run(amplitude=1000)
    indices, error = delay_errors(words, filtered)
    offsets = (indices + 32) % BLOCK_NEW
    means = np.array([np.abs(error[offsets == o].mean(axis=0)).max() for o in range(BLOCK_NEW)])
    worst = int(np.argmax(means))
    assert means[worst] <= 4, f"mean error {means[worst]:.1f} LSB at block offset {worst}"


def test_close_block_emits_tail():
    stream = ChannelStream()
    stream.start_segment(None)
    out = []
    for n in range(BLOCK_NEW + 50):
        out += stream.push(n, (1000, 0))
    out += stream.close(BLOCK_NEW + 50)
    indices = [index for index, _ in out]
    assert indices == list(range(BLOCK_NEW + 50 + 64))
    assert stream.tail is None


def test_close_block_without_samples_is_silent():
    emitted, tail = filter_block([], None, None, close=True)
    assert emitted == [(0, 0)] * 64
    assert tail is None


def test_burst_flags_and_symbol_count():
    rng = np.random.default_rng(4)
    words = [pack((int(a), int(b))) for a, b in rng.integers(-3000, 3001, (1500, 2))]
    entries = [(0, 0, 100, 64), (0, 0, 400, 200), (0, 1, 700, 300), (0, 0, 1100, 100)]
    result = simulate([words, []], entries)[0]
    flagged = [(index, first, last) for index, _, in_burst, first, last in result.filtered if in_burst]
    assert [index for index, *_ in flagged] == (list(range(132, 196)) + list(range(432, 632))
                                                 + list(range(1132, 1232)))
    assert [index for index, first, _ in flagged if first] == [132, 432, 1132]
    assert [index for index, _, last in flagged if last] == [195, 631, 1231]
    assert len(result.symbols) == (64 + 200 + 100) // 2
    assert result.close_blocks == 1
