import numpy as np
import pytest

from grackle_model.dfe import EqualizerSettings, equalize_burst, slice_level

SPACING = 2048


def isi_burst(symbols_count, seed, echo=0.35, noise=20):
    """QPSK at two samples a symbol through a one-symbol echo."""
    rng = np.random.default_rng(seed)
    codes = rng.integers(0, 2, (symbols_count, 2))
    symbols = (2 * codes[:, 0] - 1) + 1j * (2 * codes[:, 1] - 1)
    upsampled = np.zeros(2 * symbols_count, complex)
    upsampled[0::2] = symbols
    upsampled[1::2] = (symbols + np.append(symbols[1:], 0)) / 2
    received = upsampled.copy()
    received[2:] += echo * upsampled[:-2]
    received = received * SPACING + noise * rng.standard_normal(received.shape)
    samples = [(int(round(v.real)), int(round(v.imag))) for v in received]
    preamble = tuple(int(a) | (int(b) << 4) for a, b in codes[:32])
    return samples, symbols, preamble


@pytest.mark.parametrize("preamble_length", [16, 32])
@pytest.mark.parametrize("seed", [0, 1, 2])
def test_converges_during_preamble(preamble_length, seed):
    samples, symbols, preamble = isi_burst(96, seed)
    settings = EqualizerSettings(levels=2, mu_ff=14, mu_fb=3, preamble_length=preamble_length,
                                 spacing=SPACING, preamble=preamble)
    out = equalize_burst(samples, settings)
    y = np.array([complex(*s.value) for s in out]) / SPACING
    error = np.abs(y - symbols)
    assert error[:4].mean() > 0.2
    assert error[preamble_length - 4:preamble_length].mean() < 0.15
    assert error[preamble_length:].max() < 0.25
    decided = np.sign(y.real) + 1j * np.sign(y.imag)
    assert np.all(decided[preamble_length:] == symbols[preamble_length:])


def test_flags():
    samples, _, preamble = isi_burst(40, 3)
    settings = EqualizerSettings(preamble_length=16, spacing=SPACING, preamble=preamble)
    out = equalize_burst(samples, settings)
    assert len(out) == 40
    assert [s.first for s in out] == [True] + [False] * 39
    assert [s.last for s in out] == [False] * 39 + [True]
    assert [s.train for s in out] == [True] * 16 + [False] * 24


def test_cleared_state_passes_on_time_sample():
    settings = EqualizerSettings(preamble_length=0, spacing=SPACING)
    out = equalize_burst([(1234, -567), (9999, 9999)], settings)
    assert out[0].value == (1234, -567)


def test_slicer():
    assert slice_level(0, 2048, 4) == 1
    assert slice_level(-1, 2048, 4) == -1
    assert slice_level(4095, 2048, 4) == 1
    assert slice_level(4096, 2048, 4) == 3
    assert slice_level(30000, 2048, 4) == 3
    assert slice_level(-30000, 2048, 16) == -15
    assert slice_level(-3, 0, 2) == -1


def test_register_fields():
    settings = EqualizerSettings.from_registers(0x00102940, 0x0800, [0x10] * 32)
    assert (settings.levels, settings.mu_ff, settings.mu_fb) == (2, 20, 10)
    assert settings.preamble_length == 16 and settings.spacing == 2048
    assert settings.reference(0) == (-1, 1)
    assert EqualizerSettings.from_registers(0x003F0003, 0, []).preamble_length == 32
    assert EqualizerSettings.from_registers(0x00000003, 0, []).reference(5) == (-15, -15)


def test_feedforward_step_waits_one_symbol():
    samples, _, preamble = isi_burst(8, 4)
    held = equalize_burst(samples, EqualizerSettings(preamble_length=0, spacing=SPACING,
                                                     preamble=preamble))
    trained = equalize_burst(samples, EqualizerSettings(preamble_length=1, spacing=SPACING,
                                                        preamble=preamble))
    assert trained[1].value == held[1].value
    assert trained[2].value != held[2].value
