import numpy as np
import pytest

from grackle_model.arith import pack, unpack
from grackle_model.chain import ChannelConfig, simulate
from grackle_model.notch import HAMMING, Estimator, NotchChannel, design, noise_floor

BEFORE = 1200
GAP = 1024
AFTER = 3000


def tone_run(bin_position, thresh, tone=8000, noise=300, seed=7):
    rng = np.random.default_rng(seed)
    n = np.arange(BEFORE + GAP + AFTER)
    z = noise * (rng.standard_normal(n.size) + 1j * rng.standard_normal(n.size)) / np.sqrt(2)
    z += tone * np.exp(2j * np.pi * bin_position / 256 * n)
    words = [pack((int(round(v.real)), int(round(v.imag)))) for v in z]
    config = [ChannelConfig(thresh=thresh), None]
    return simulate([words, []], [(0, 1, BEFORE, GAP)], config)[0]


def tone_amplitude(result, bin_position, low, high):
    samples = [(index, unpack(word)) for index, word, *_ in result.filtered if low <= index < high]
    index = np.array([s[0] for s in samples])
    y = np.array([complex(*s[1]) for s in samples])
    reference = np.exp(2j * np.pi * bin_position / 256 * (index - 32))
    return abs(np.vdot(reference, y)) / len(y)


@pytest.mark.parametrize("bin_position, thresh", [
    (37.3, 0x20),
    pytest.param(37.3, 0x80, marks=pytest.mark.xfail(
        strict=True, reason="listed miss: with no guard, ten marked bins give 24 dB")),
    pytest.param(37.0, 0x80, marks=pytest.mark.xfail(
        strict=True, reason="listed miss: with no guard, a tone on a bin marks one bin and gives 1 dB")),
    (37.3, 0x680),
    (37.0, 0x680),
    (37.3, 0x620),
])
def test_notched_tone_attenuated_30db(bin_position, thresh):
    result = tone_run(bin_position, thresh)
    update = result.updates[0]
    assert update["done"] and result.resp_valid
    assert update["design"]["mask"][37]
    before = tone_amplitude(result, bin_position, 100, BEFORE - 100)
    start = BEFORE + GAP
    after = tone_amplitude(result, bin_position, start + 100, start + AFTER - 300)
    attenuation = 20 * np.log10(before / after)
    assert attenuation >= 30, (f"{attenuation:.1f} dB with {update['notched']} bins notched")


def test_allpass_mask_centre_tap():
    result = design([1000] * 256, 0x80)
    assert result["notched"] == 0
    assert result["taps"][32] == (32765, 0)
    assert all(tap == (0, 0) for n, tap in enumerate(result["taps"]) if n != 32)
    magnitudes = [abs(complex(*h)) for h in result["response"]]
    assert 32764 <= min(magnitudes) and max(magnitudes) <= 32767


def test_floor_is_winsorized():
    averages = [100] * 256
    averages[10] = 1_000_000
    mu, floor = noise_floor(averages)
    assert mu == (255 * 100 + 1_000_000) >> 8
    assert floor == (255 * 100 + 2 * mu) >> 8


def test_hamming_ends_and_centre():
    assert HAMMING[0] == HAMMING[64] == 2621
    assert HAMMING[32] == 32767


def test_estimator_saturates():
    estimator = Estimator()
    block = [(32767, 32767)] + [(0, 0)] * 255
    for _ in range(300):
        estimator.accumulate(block)
    assert estimator.count == 255
    assert estimator.averages[0] < 2**32 - 1
    loud = [(32767, 0)] * 256
    for _ in range(70):
        estimator.accumulate(loud)
    assert estimator.averages[0] == 2**32 - 1


def test_skipped_update_keeps_averages():
    channel = NotchChannel(min_count=3)
    block = [(1000, -1000)] * 256
    channel.accumulate(block)
    channel.accumulate(block)
    record = channel.update()
    assert not record["done"] and channel.updates_skipped == 1
    assert channel.estimator.count == 2 and not channel.resp_valid
    channel.accumulate(block)
    record = channel.update()
    assert record["done"] and channel.updates_done == 1
    assert channel.estimator.count == 0 and channel.resp_valid
    assert channel.estimator.words[32] == pack(record["design"]["taps"][32])


def test_min_count_zero_acts_as_one():
    channel = NotchChannel(min_count=0)
    channel.accumulate([(5, 5)] * 256)
    assert channel.update()["done"]
