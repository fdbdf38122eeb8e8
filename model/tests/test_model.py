"""Reference model tests"""

import sys
import time
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import gen_cases  # noqa: E402
import pcc_model as m  # noqa: E402

# Round trip through both transforms, in LSB of the 16-bit word (8 LSB are one input LSB)
ROUND_TRIP_MAX_LSB = 64
ROUND_TRIP_RMS_LSB = 16

# Echo suppression after two 32-block windows, in dB, on a white reference. The model measures
# 17.0 dB without drift and 17.0 dB with it, which is the variance limit of a 32-block estimate:
# the same estimator in floating point gives the same figure without drift within 0.1 dB.
SUPPRESSION_BOUND_DB = 15.0
SUPPRESSION_BOUND_DRIFT_DB = 15.0
# A variant counts as broken when it stays this far below the bound
BROKEN_MARGIN_DB = 5.0

WINDOW = 32
BLOCKS = 98
MEASURED = slice(64 * m.BLOCK, 96 * m.BLOCK)
DRIFT_PER_BLOCK = 1 / 128
ECHO_TAPS = [(0, 0.30 + 0.10j), (5, -0.12 + 0.20j), (17, 0.10 - 0.05j), (40, -0.06 - 0.08j)]


@pytest.fixture
def report(capsys):
    def show(text):
        with capsys.disabled():
            print(f"\n    {text}", end="")
    return show


# Rounding, saturation and tables

def test_rne_hand_values():
    assert [m.rne(v, 1) for v in (5, 7, -5, -7, 4, -4, 3)] == [2, 4, -2, -4, 2, -2, 2]
    assert [m.rne(v, 2) for v in (6, -6, 10, 11, 9, -10, -11)] == [2, -2, 2, 3, 2, -2, -3]
    assert m.rne(98304, 16) == 2 and m.rne(163840, 16) == 2 and m.rne(163841, 16) == 3
    values = np.array([5, 7, -5, -7])
    assert list(m.rne(values, 1)) == [2, 4, -2, -4]


def test_sat_hand_values():
    assert m.sat(40000, 16) == 32767 and m.sat(-40000, 16) == -32768 and m.sat(-32768, 16) == -32768
    assert m.sat(1 << 27, 28) == (1 << 27) - 1 and m.sat(-(1 << 27) - 5, 28) == -(1 << 27)
    assert m.usat32(1 << 32) == 0xFFFFFFFF and m.usat32(-1) == 0
    assert list(m.sat(np.array([32768, -32769, 5]), 16)) == [32767, -32768, 5]


def test_sine_table_hand_values():
    table = m.sine_table()
    assert len(table) == 257
    assert [table[i] for i in (0, 1, 2, 64, 128, 254, 255, 256)] == [0, 201, 402, 12539, 23170, 32765, 32766, 32767]
    assert [int(m.sin10(p)) for p in (0, 256, 512, 768, 300, 1000)] == [0, 32767, 0, -32767, table[212], -table[24]]
    assert [int(m.cos10(p)) for p in (0, 256, 512, 768)] == [32767, 0, -32767, 0]

    # Keep the floating-point table clear of rounding ties
    exact = 32767 * np.sin(2 * np.pi * np.arange(257) / 1024)
    assert np.min(np.abs(exact - np.floor(exact) - 0.5)) > 1e-3


def test_twiddle_hand_values():
    expected = {0: (32767, 0), 1: (32765, -402), 64: (23170, -23170), 128: (0, -32767), 192: (-23170, -23170)}
    for exponent, value in expected.items():
        assert (int(m.TWIDDLE_I[exponent]), int(m.TWIDDLE_Q[exponent])) == value
    phasor_i, phasor_q = m.phasor(np.array([256, 384, 511]))
    assert list(phasor_i) == [-32767, 0, 32765] and list(phasor_q) == [0, 32767, 402]


def test_recip_hand_values():
    table = m.recip_table()
    assert len(table) == 128
    assert [table[t] for t in (0, 1, 24, 64, 122, 127)] == [65281, 64777, 55007, 43577, 33487, 32832]
    # 2 * (1000 - 500j) / 4000 = 0.5 - 0.25j, through RECIP[122]
    assert [int(v) for v in m.coefficient_update(1000, -500, 4000)] == [8175, -4088]


def test_ramp_exponent():
    bins = np.array([1, 255, 256, 511])
    assert list(m.ramp_exponent(bins, 1 << 23)) == [1, 255, 256, 511]
    assert list(m.ramp_exponent(bins, 3 << 22)) == [1, 382, 128, 510]


# Butterflies and transforms

def test_butterfly_hand_values():
    assert [int(v) for v in m.butterfly_fwd(100, -50, 30, 20, 0)] == [65, -15, 35, -35]
    assert [int(v) for v in m.butterfly_fwd(100, -50, 30, 20, 128)] == [65, -15, -35, -35]
    assert [int(v) for v in m.butterfly_inv(100, -50, 30, 20, 0)] == [130, -30, 70, -70]
    assert [int(v) for v in m.butterfly_inv(32000, 0, 32000, 0, 0)] == [32767, 0, 1, 0]


def test_forward_matches_dft():
    rng = np.random.default_rng(1)
    data = rng.integers(-16384, 16377, size=(2, m.POINTS))
    x_i, x_q = m.fft_fwd(data[0], data[1])
    expected = np.fft.fft(data[0] + 1j * data[1]) / m.POINTS
    error = np.abs((x_i + 1j * x_q)[m.BITREV] - expected)
    assert error.max() < 3


def test_inverse_matches_dft():
    rng = np.random.default_rng(2)
    spectrum = rng.integers(-600, 601, size=(2, m.POINTS))
    out_i, out_q = m.fft_inv(spectrum[0], spectrum[1])
    bins = (spectrum[0] + 1j * spectrum[1])[m.BITREV]
    error = np.abs(out_i + 1j * out_q - np.fft.ifft(bins) * m.POINTS)
    assert error.max() < 16


def test_round_trip(report):
    worst = 0
    worst_rms = 0.0
    for seed in range(20):
        data = np.random.default_rng(seed).integers(-16384, 16377, size=(2, m.POINTS))
        back = m.fft_inv(*m.fft_fwd(data[0], data[1]))
        error = np.concatenate([back[0] - data[0], back[1] - data[1]])
        worst = max(worst, int(np.abs(error).max()))
        worst_rms = max(worst_rms, float(np.sqrt(np.mean(error.astype(float) ** 2))))
    report(f"round trip: largest error {worst} LSB, rms {worst_rms:.1f} LSB")
    assert worst <= ROUND_TRIP_MAX_LSB
    assert worst_rms <= ROUND_TRIP_RMS_LSB


def test_spectral_bin_hand_values():
    result = m.spectral_bin(0, 0, (1000, -2000), (1500, 100), (16384, 0), accumulate=True, first=True, last=True)
    assert [int(v) for v in result.v + result.p + result.e] == [1000, -2000, 1000, -2000, 500, 2100]
    assert [int(v) for v in result.cross] == [1300000, 3100000] and int(result.auto) == 5000000
    # 2 * (1.3e6 + 3.1e6j) / 5e6 = 0.52 + 1.24j, through RECIP[24]
    assert [int(v) for v in result.coef] == [8524, 20327]

    kept = m.spectral_bin(0, 0, (1000, -2000), (1500, 100), (16384, 0), accumulate=True, first=True, last=True,
                          floor=5000001)
    assert [int(v) for v in kept.coef] == [16384, 0]
    silent = m.spectral_bin(0, 0, (0, 0), (1500, 100), (123, -45), accumulate=True, first=True, last=True)
    assert [int(v) for v in silent.coef] == [123, -45]


# Full-scale bound

def test_corner_sample_every_phase():
    corners = np.array([[i, q] for i in (-2048, 2047) for q in (-2048, 2047)])
    phase = (np.arange(1024, dtype=np.int64) << 22)[:, None]
    v_i, v_q = m.rotate(corners[None, :, 0], corners[None, :, 1], phase)
    largest = int(max(np.abs(v_i).max(), np.abs(v_q).max()))
    assert largest <= 23170

    # Stage 0 sums cannot overflow, and its difference path stays below full scale for any pair
    magnitude = np.sqrt(float((v_i.astype(float) ** 2 + v_q.astype(float) ** 2).max()))
    twiddle = np.sqrt(float((m.TWIDDLE_I.astype(float) ** 2 + m.TWIDDLE_Q.astype(float) ** 2).max()))
    assert 2 * magnitude * twiddle / 65536 + 0.5 < 32767

    # Run opposite corners through every stage-0 twiddle without saturation
    a_i, a_q = v_i.reshape(-1, 1), v_q.reshape(-1, 1)
    b_i, b_q = m.rotate(-1 - corners[None, :, 0], -1 - corners[None, :, 1], phase)
    exponent = np.arange(256)[None, :]
    s_i, s_q, d_i, d_q = m.butterfly_fwd(a_i, a_q, b_i.reshape(-1, 1), b_q.reshape(-1, 1), exponent, saturate=False)
    assert max(np.abs(d_i).max(), np.abs(d_q).max()) <= 23171
    assert max(np.abs(s_i).max(), np.abs(s_q).max()) <= 32767


# Echo suppression

def sinc_kernel(offset, half=64, beta=9.0):
    taper = np.i0(beta * np.sqrt(np.clip(1 - (offset / half) ** 2, 0, None))) / np.i0(beta)
    return np.sinc(offset) * taper


def delayed_echo(reference, drift_per_block, half=64):
    """Echo of the reference whose delay grows by drift_per_block samples every block (windowed sinc, 128 taps)."""
    signal = reference[:, 0] + 1j * reference[:, 1]
    times = np.arange(len(signal))
    padded = np.concatenate([np.zeros(2 * half, complex), signal, np.zeros(2 * half, complex)])
    offsets = np.arange(-half + 1, half + 1)
    out = np.zeros(len(signal), complex)
    for delay, gain in ECHO_TAPS:
        position = times - delay - times * drift_per_block / m.BLOCK
        base = np.floor(position).astype(np.int64)
        weights = sinc_kernel((position - base)[:, None] - offsets[None, :], half)
        out += gain * np.sum(padded[base[:, None] + offsets[None, :] + 2 * half] * weights, axis=1)
    return gen_cases.to_samples(out)


def white_reference(seed, rms=500):
    noise = np.random.default_rng(seed).normal(0, rms, size=(BLOCKS * m.BLOCK, 2))
    return np.clip(np.round(noise), -2048, 2047).astype(np.int64)


def suppression(reference, composite, drift=0, **flags):
    writes = [(0, m.REG_DRIFT, drift), (0, m.REG_COMMIT, m.COMMIT_PARAMS)]
    writes += gen_cases.adaptation(0, window=WINDOW, shift=4)
    residual = m.PccModel(**flags).run(reference, composite, writes).residual
    echo_power = np.sum(composite[MEASURED].astype(float) ** 2)
    residual_power = np.sum((residual[MEASURED] / 8.0) ** 2)
    return 10 * np.log10(echo_power / residual_power)


@pytest.fixture(scope="module")
def white_case():
    reference = white_reference(7)
    composite = gen_cases.to_samples(gen_cases.echo(gen_cases.complex_of(reference), ECHO_TAPS))
    return reference, composite


@pytest.fixture(scope="module")
def drift_case():
    reference = white_reference(8)
    return reference, delayed_echo(reference, DRIFT_PER_BLOCK)


def test_suppression_white(white_case, report):
    measured = suppression(*white_case)
    report(f"suppression, white reference, no drift: {measured:.2f} dB (bound {SUPPRESSION_BOUND_DB} dB)")
    assert measured >= SUPPRESSION_BOUND_DB


def test_factor_two_needed(white_case, report):
    measured = suppression(*white_case, factor_two=False)
    report(f"suppression without the factor 2: {measured:.2f} dB")
    assert measured <= SUPPRESSION_BOUND_DB - BROKEN_MARGIN_DB


def test_suppression_drift(drift_case, report):
    drift = round(DRIFT_PER_BLOCK * (1 << 23))
    measured = suppression(*drift_case, drift=drift)
    report(f"suppression, drift 1/128 sample a block: {measured:.2f} dB (bound {SUPPRESSION_BOUND_DRIFT_DB} dB)")
    assert measured >= SUPPRESSION_BOUND_DRIFT_DB


def test_ramp_restart_loses(drift_case, report):
    drift = round(DRIFT_PER_BLOCK * (1 << 23))
    measured = suppression(*drift_case, drift=drift, ramp_restart=True)
    report(f"suppression with the ramp restarted at each update: {measured:.2f} dB")
    assert measured <= SUPPRESSION_BOUND_DRIFT_DB - BROKEN_MARGIN_DB


def test_block_time(white_case, report):
    reference, composite = white_case
    blocks = 12
    start = time.perf_counter()
    m.PccModel().run(reference[:blocks * m.BLOCK], composite[:blocks * m.BLOCK], [])
    per_block = (time.perf_counter() - start) / blocks
    report(f"model time: {per_block * 1000:.1f} ms a block")
    assert per_block < 0.05


# Commits, windows and errors

def run_blocks(blocks, writes, seed=3):
    rng = np.random.default_rng(seed)
    reference = rng.integers(-1500, 1501, size=(blocks * m.BLOCK, 2))
    composite = rng.integers(-500, 501, size=(blocks * m.BLOCK, 2))
    return m.PccModel().run(reference, composite, writes)


def test_params_commit_tags():
    writes = gen_cases.params(300, doppler=0x01000000, rate=0x100, drift=0x20000)
    blocks = run_blocks(5, writes).blocks
    assert [b.frequency for b in blocks] == [0, 0, 0x01000000, 0x01000100, 0x01000200]
    assert [b.tau for b in blocks] == [0, 0, 0, 0x20000, 0x40000]
    boundary = run_blocks(5, gen_cases.params(512, doppler=5)).blocks
    assert [b.frequency for b in boundary] == [0, 0, 5, 5, 5]


def test_rotator_phase_continues():
    writes = gen_cases.params(0, doppler=0x00400000)
    writes += gen_cases.params(600, doppler=0x00800000)
    blocks = run_blocks(5, writes).blocks
    assert [b.phase for b in blocks] == [0, 0x40000000, 0x80000000, 0xC0000000, 0x40000000]


def test_window_settings_wait_for_boundary():
    writes = gen_cases.adaptation(0, window=4, shift=1)
    writes += gen_cases.adaptation(600, window=2, shift=3)
    blocks = run_blocks(9, writes).blocks
    assert [b.window_length for b in blocks] == [4, 4, 4, 4, 2, 2, 2, 2, 2]
    assert [b.position for b in blocks] == [0, 1, 2, 3, 0, 1, 0, 1, 0]
    assert [b.last for b in blocks] == [False, False, False, True, False, True, False, True, False]
    assert blocks[4].shift == 3


def test_copy_and_ramp_load():
    host = [((-7 & 0xFFFF) << 16) | (bin_index & 0xFFFF) for bin_index in range(m.POINTS)]
    writes = gen_cases.host_set(0, host, 0x00C00000) + [(0, m.REG_COMMIT, m.COMMIT_COPY)]
    result = run_blocks(3, writes)
    assert [b.copied for b in result.blocks] == [True, False, False]
    assert result.blocks[0].tau == 0x00C00000
    assert list(result.coefficients[:3, 0]) == [0, 1, 2] and result.coefficients[0, 1] == -7


def test_copy_during_adaptation_sets_coef_error():
    host = [1] * m.POINTS
    writes = gen_cases.host_set(0, host, 0x00C00000)
    writes += gen_cases.adaptation(0, window=2, shift=0)
    writes.append((0, m.REG_COMMIT, m.COMMIT_COPY))
    result = run_blocks(3, writes)
    assert result.coef_error and result.blocks[0].copy_error and not result.blocks[0].copied
    assert result.blocks[0].tau == 0


def test_stalling_write_is_rejected():
    writes = gen_cases.params(10, doppler=1) + [(100, m.REG_DOPPLER, 2)]
    with pytest.raises(m.ModelError):
        run_blocks(4, writes)
    writes = gen_cases.adaptation(0, window=2, shift=0) + [(300, m.REG_COEF_INDEX, 0), (300, m.REG_COEF_DATA, 1)]
    result = run_blocks(4, writes)
    assert result.coef_error


def test_timing_dependent_write_is_rejected():
    writes = gen_cases.adaptation(0, window=2, shift=0)
    writes += gen_cases.adaptation(600, window=1, shift=0, adapt=0)
    writes += [(1280, m.REG_COEF_INDEX, 0), (1280, m.REG_COEF_DATA, 1)]
    with pytest.raises(m.ModelError):
        run_blocks(6, writes)


def test_spacing_rule_rejects_early_write():
    writes = gen_cases.params(300, doppler=1) + gen_cases.params(1000, doppler=2)
    result = run_blocks(6, writes)
    with pytest.raises(ValueError):
        gen_cases.check_spacing(writes, result)
    writes = gen_cases.params(300, doppler=1) + gen_cases.params(1025, doppler=2)
    gen_cases.check_spacing(writes, run_blocks(6, writes))


# Generated cases

@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_match_model(name, report):
    folder = gen_cases.CASES_DIR / name
    assert folder.is_dir(), f"{folder} is missing; run model/gen_cases.py"
    reference, composite, commands, residual = gen_cases.read_case(folder)
    counts = [count for count, _, _ in commands]
    assert counts == sorted(counts) and all(count <= len(reference) for count in counts)
    lines = (folder / "case.txt").read_text().splitlines()
    assert lines[0] == gen_cases.HEADER and 2 <= len(lines) <= 6
    assert len(composite) // m.BLOCK <= 24

    result = m.PccModel().run(reference, composite, commands)
    assert np.array_equal(result.residual, residual)
    files, _ = gen_cases.build(name)
    for file_name, text in files.items():
        assert (folder / file_name).read_text() == text, f"{file_name} differs from the generator"
    report(f"{name}: {len(composite) // m.BLOCK} blocks, {len(residual)} residual samples match")

