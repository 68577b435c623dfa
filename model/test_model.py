import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import float_reference  # noqa: E402
import gen_cases  # noqa: E402
import gre_model as gre  # noqa: E402

CASES_DIR = gen_cases.CASES_DIR

# one q4.8 step is 0.0039 b/s/Hz
SERIES_MEAN_LIMIT = 0.02
SERIES_WORST_LIMIT = 0.25


def hardware_round(x, k):
    return (x + (1 << (k - 1)) - (1 if x < 0 else 0)) >> k


# rounding

@pytest.mark.parametrize("x, k, expected", [
    (5, 1, 3), (-5, 1, -3), (3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1),
    (6, 2, 2), (-6, 2, -2), (-5, 2, -1), (-7, 2, -2), (0, 3, 0),
    (7, 0, 7), (-7, -2, -28),
])
def test_round_ties_away_from_zero(x, k, expected):
    assert gre.R(x, k) == expected


def test_round_matches_hardware_form():
    for k in range(1, 12):
        for x in range(-5000, 5000):
            assert gre.R(x, k) == hardware_round(x, k)


def test_saturation_is_symmetric():
    assert gre.saturate(32768) == (32767, True)
    assert gre.saturate(-32768) == (-32767, True)
    assert gre.saturate(-32767) == (-32767, False)


# logarithm

def test_table_endpoints():
    assert len(gre.LOG_TABLE) == 65
    assert gre.LOG_TABLE[0] == 0
    assert gre.LOG_TABLE[1] == 1466
    assert gre.LOG_TABLE[63] == 64794
    assert gre.LOG_TABLE[64] == 65536
    assert all(a < b for a, b in zip(gre.LOG_TABLE, gre.LOG_TABLE[1:]))


def test_table_matches_definition():
    for i in range(gre.TABLE_ENTRIES):
        assert gre.LOG_TABLE[i] == round(65536 * math.log2(1 + i / 64))


def test_log_endpoints_and_error():
    assert gre.LOG(1) == 0
    assert gre.LOG(1 << 43) == 43 << 16
    assert gre.LOG((1 << 44) - 1) < 44 << 16
    rng = random.Random(1)
    for _ in range(2000):
        x = rng.randrange(1, 1 << 44)
        assert abs(gre.LOG(x) / 65536 - math.log2(x)) < 1e-4


# channel format

def test_beats_round_trip():
    rng = random.Random(2)
    channel = [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(gre.ANTENNAS)]
               for _ in range(gre.USERS)]
    assert gre.channel_from_beats(gre.beats_from_channel(channel)) == channel


# cases

def test_cases_match_model():
    for name in gen_cases.CASES:
        case = gre.load_case(CASES_DIR / name)
        results = [group.rsp_data for group in gre.evaluate_case(case)]
        assert case.count == len(case.requests) == len(case.expected)
        assert results == case.expected, name


# OVF can no longer be raised by any case: with the group shift only a W entry that rounds to 32768
# could set it. The check stays in and is expected to fail until a case reaches it.
@pytest.mark.parametrize("flag", [
    pytest.param(flag, marks=pytest.mark.xfail(strict=True, reason="no case raises OVF since the group shift"))
    if flag == "OVF" else flag
    for flag in gre.FLAG_NAMES])
def test_every_flag_occurs(flag):
    words = [word for name in gen_cases.CASES for word in gre.read_hex(CASES_DIR / name / "expected.hex")]
    bit = gre.FLAG_NAMES.index(flag)
    assert any(word >> (gre.FLAG_LSB + bit) & 1 for word in words), flag


def test_orthogonal_groups_clamp_fx():
    case = gre.load_case(CASES_DIR / "orthogonal")
    for group in gre.evaluate_case(case):
        assert group.fD - group.bo + 1 > 18
        assert group.fX == 18


# eight orthogonal users at the largest diagonal g, P = 1 and lambda = sigma2 = ratio g, where the MMSE rate
# is log2(1 + 1 / ratio). Before the group shift the regularized diagonal saturated at 32767 and these
# groups gave 0.414 and 0.0 b/s/Hz with OVF.
@pytest.mark.parametrize("name, ratio", [("low_snr", 1.5), ("very_low_snr", 4.0)])
def test_low_snr_keeps_the_regularized_diagonal(name, ratio):
    case = gre.load_case(CASES_DIR / name)
    pool = gre.build_pool(case.channel)
    strong = list(range(gre.GROUP_USERS))
    assert all(pool.stored[u][u][0] == 16383 for u in strong)
    assert case.lambda_raw == case.sigma2_raw == round(ratio * pool.gram[0][0][0])
    group = gre.evaluate_group(pool, strong, 0, case.lambda_raw, case.sigma2_raw, case.power)
    assert group.t > 0
    assert not group.flags["OVF"]
    expected = math.log2(1 + 1 / ratio)
    for rate in group.rates:
        assert abs(rate / 256 - expected) <= 0.01, f"{rate / 256:.4f} against {expected:.4f}"


def test_group_shift_bounds_every_entry():
    rng = random.Random(3)
    for _ in range(3000):
        stored = rng.randrange(0, 16385)
        lamA0 = rng.choice([rng.randrange(0, 1 << 15), rng.randrange(0, 1 << 33)])
        t = gre.group_shift([[(stored, 0)]], [0], lamA0)
        assert gre.R(stored + lamA0, t) <= gre.MANTISSA_MAX
        assert gre.R(lamA0, t) <= gre.MANTISSA_MAX
        assert t == 0 or gre.R(stored + lamA0, t - 1) > gre.MANTISSA_MAX
        assert 0 <= t <= 18


def test_order_gives_permuted_rates():
    case = gre.load_case(CASES_DIR / "order")
    groups = gre.evaluate_case(case)
    for start in range(0, len(groups), 4):
        by_user = [dict(zip(group.users, group.rates)) for group in groups[start:start + 4]]
        assert all(rates == by_user[0] for rates in by_user), start


def test_model_follows_float_series_on_typical():
    rows = float_reference.case_errors(gre.load_case(CASES_DIR / "typical"))
    model = np.concatenate([row[0] for row in rows])
    series = np.concatenate([row[2] for row in rows])
    error = np.abs(model - series)
    assert error.mean() <= SERIES_MEAN_LIMIT and error.max() <= SERIES_WORST_LIMIT, \
        f"model - series mean {error.mean():.4f} worst {error.max():.4f} b/s/Hz"


def test_regenerated_cases_are_identical(tmp_path):
    gen_cases.write_cases(tmp_path, list(gen_cases.CASES))
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    committed = sorted(path.relative_to(CASES_DIR) for path in CASES_DIR.rglob("*") if path.is_file())
    assert generated == committed
    for path in generated:
        assert (tmp_path / path).read_bytes() == (CASES_DIR / path).read_bytes(), str(path)


# Pools with weak, zero, full-scale and collinear users under lambda from 1 to the largest register value.
# By Cauchy-Schwarz (X^2)_kk < 7 and lambda z_kk < 16/7, so alpha stays below its clamp at lambda z = 8,
# and with lambda above 0 the entries of X stay below 2^7, which keeps fZ at -3 or above. The rate unit
# finds alpha's overflow from fZ + 3 and relies on both.
def stress_pool(rng, kind):
    channel = []
    for u in range(gre.USERS):
        if kind == "collinear" and u % 4 != 0:
            scale = rng.choice([1, -1])
            channel.append([(scale * i, scale * q) for i, q in channel[u - u % 4]])
            continue
        if u % 8 == 5:
            channel.append([(0, 0)] * gre.ANTENNAS)
            continue
        bits = 15 if u % 8 == 0 else rng.randrange(0, 15)
        if kind == "weak" and u % 8 != 0:
            bits = rng.randrange(0, 4)
        limit = (1 << bits) - 1
        channel.append([(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(gre.ANTENNAS)])
    return gre.build_pool(channel)


@pytest.mark.parametrize("kind, seed", [("spread", 11), ("weak", 12), ("collinear", 13)])
def test_alpha_stays_inside_its_clamp(kind, seed):
    rng = random.Random(seed)
    pool = stress_pool(rng, kind)
    for _ in range(60):
        users = [rng.choice([0, 5, 8, 13, rng.randrange(gre.USERS)]) for _ in range(gre.GROUP_USERS)]
        lambda_raw = rng.choice([1, 1 << pool.e_pool, rng.randrange(1 << 20), rng.randrange(1 << 32), (1 << 32) - 1])
        group = gre.evaluate_group(pool, users, 0, lambda_raw, 1 << 16, 256)
        for k, layer in enumerate(group.layers):
            assert abs(layer.alpha) < (1 << 27) - 1, (users, lambda_raw, k)
            assert group.lamA == 0 or group.zr[k] == 0 or group.fZ >= -3, (users, lambda_raw, k, group.fZ)


# noise at large P

def beam_pool():
    channel = []
    for user in range(gre.USERS):
        angle = [2 * math.pi * 2 * user * m / gre.ANTENNAS for m in range(gre.ANTENNAS)]
        channel.append([(round(2047 * math.cos(a)), round(2047 * math.sin(a))) for a in angle])
    return channel


# orthogonal users, so each layer is log2(1 + P d / sigma2) whatever lambda is. A clamp of sig2R at
# 2^24 - 1 gave 1541 on every layer at SIGMA2 0xFFFF_FFFF.
@pytest.mark.parametrize("sigma2_raw, expected", [(0xFFFF_FFFF, 1046), (0x3FFF_FFFF, 1541)])
def test_noise_is_not_clamped_at_large_power(sigma2_raw, expected):
    channel = beam_pool()
    pool = gre.build_pool(channel)
    assert pool.e_pool == 14
    group = gre.evaluate_group(pool, list(range(gre.GROUP_USERS)), 0, 0x0100_0100, sigma2_raw, 0xFFFF)
    assert group.sig2R >= 1 << 24
    assert not any(group.flags.values())
    for user, rate in enumerate(group.rates):
        sinr = 0xFFFF / 256 * pool.gram[user][user][0] / sigma2_raw
        assert abs(rate - 256 * math.log2(1 + sinr)) <= 1.0
        assert rate == expected


# Gaussian pools from -30 to 30 dB a layer, with lambda = 0 and lambda = sigma2 / P, against the float series
@pytest.mark.parametrize("power", [0xFFFF, 0x4000, 0x0100])
def test_unflagged_rates_follow_the_series_at_any_noise(power):
    rng = random.Random(power)
    worst = 0.0
    for _ in range(12):
        amplitude = rng.choice([30, 300, 2047, 20000])
        channel = [[(round(rng.gauss(0, amplitude)), round(rng.gauss(0, amplitude))) for _ in range(gre.ANTENNAS)]
                   for _ in range(gre.USERS)]
        channel = [[(max(-32768, min(32767, i)), max(-32768, min(32767, q))) for i, q in user] for user in channel]
        pool = gre.build_pool(channel)
        users = rng.sample(range(gre.USERS), gre.GROUP_USERS)
        diagonal = np.mean([pool.gram[u][u][0] for u in users])
        for snr_db in (-30, -10, -4, 0, 10, 30):
            sigma2_raw = int(min((1 << 32) - 1, power / 256 * diagonal / 10 ** (snr_db / 10)))
            for lambda_raw in (0, min((1 << 32) - 1, sigma2_raw * 256 // power)):
                group = gre.evaluate_group(pool, users, 0, lambda_raw, sigma2_raw, power)
                if any(group.flags.values()):
                    continue
                _, series = float_reference.group_rates(channel, users, lambda_raw, sigma2_raw, power)
                for k in range(gre.GROUP_USERS):
                    worst = max(worst, abs(group.rates[k] / 256 - series[k]))
    assert worst <= 3 / 256, f"{worst:.4f} b/s/Hz"
