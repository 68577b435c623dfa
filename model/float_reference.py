#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gre_model as gre  # noqa: E402

RATE_CEILING = gre.RATE_MAX / 256


def channel_matrix(channel):
    return np.array([[complex(i, q) for i, q in user] for user in channel]).T


def regularized_gram(channel, users, lambda_raw):
    H = channel_matrix(channel)[:, users]
    return H.conj().T @ H + lambda_raw * np.eye(len(users))


def exact_inverse(A):
    return np.linalg.inv(A)


def series_inverse(A):
    d = np.real(np.diag(A))
    X = -(A - np.diag(np.diag(A))) / d[:, None]
    identity = np.eye(len(d))
    return (identity + X + X @ X) / d[None, :]


def layer_rates(Z, lambda_raw, sigma2_raw, power):
    P = power / 256
    z = np.real(np.diag(Z))
    c = np.sum(np.abs(Z) ** 2, axis=0)
    signal = (1 - lambda_raw * z) ** 2
    leakage = lambda_raw ** 2 * (c - z ** 2)
    noise = np.maximum(sigma2_raw * (z - lambda_raw * c), 0.0)
    numerator = P * signal + P * leakage + noise
    denominator = P * leakage + noise
    with np.errstate(divide="ignore", invalid="ignore"):
        rate = np.log2(numerator) - np.log2(denominator)
    rate = np.where(numerator <= 0, 0.0, rate)
    rate = np.where((numerator > 0) & (denominator <= 0), RATE_CEILING, rate)
    return np.clip(rate, 0.0, RATE_CEILING)


def group_rates(channel, users, lambda_raw, sigma2_raw, power):
    A = regularized_gram(channel, users, lambda_raw)
    exact = layer_rates(exact_inverse(A), lambda_raw, sigma2_raw, power)
    series = layer_rates(series_inverse(A), lambda_raw, sigma2_raw, power)
    return exact, series


def case_errors(case):
    pool = gre.build_pool(case.channel)
    rows = []
    for tag, users in case.requests:
        group = gre.evaluate_group(pool, users, tag, case.lambda_raw, case.sigma2_raw, case.power)
        model = np.array(group.rates) / 256
        exact, series = group_rates(case.channel, users, case.lambda_raw, case.sigma2_raw, case.power)
        rows.append((model, exact, series, group))
    return rows


def summary(rows):
    model = np.concatenate([row[0] for row in rows])
    exact = np.concatenate([row[1] for row in rows])
    series = np.concatenate([row[2] for row in rows])
    pairs = {
        "model - exact": np.abs(model - exact),
        "model - series": np.abs(model - series),
        "series - exact": np.abs(series - exact),
    }
    return {name: (error.mean(), error.max()) for name, error in pairs.items()}, exact.mean()


def main(folders):
    for folder in folders:
        rows = case_errors(gre.load_case(folder))
        errors, mean_rate = summary(rows)
        print(f"{folder}: {len(rows)} groups, {8 * len(rows)} layers, mean exact rate {mean_rate:.3f} b/s/Hz")
        for name, (mean, worst) in errors.items():
            print(f"  {name:15s} mean {mean:.4f} worst {worst:.4f}")
        for index, (model, exact, series, group) in enumerate(rows):
            series_error = np.abs(series - exact).max()
            model_error = np.abs(model - exact).max()
            flags = " ".join(name for name in gre.FLAG_NAMES if group.flags[name])
            print(f"  request {index:2d} fX {group.fX:2d} kW {group.kW} fZ {group.fZ:3d} "
                  f"worst model - exact {model_error:.3f} series - exact {series_error:.3f} {flags}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
