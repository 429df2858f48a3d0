"""Peak agreement of the fixed-point normalizer with exact normalized correlation."""

import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gtc_model as gtc  # noqa: E402

SEED = 1
HEIGHT = 24
BORDER = 2
SENSOR_NOISE = 2.0

# A Gaussian blur of 0.93 pixels gives neighbouring pixels a correlation of
# 0.75, the texture for which the 8-bit mean was found to pick wrong peaks.
BLUR = 0.93

CASES = [
    ("mid-grey", 128, 8),
    ("mid-grey", 128, 16),
    ("bright", 240, 10),
    ("light", 200, 10),
]


def blur_kernel():
    offsets = np.arange(-3, 4)
    kernel = np.exp(-offsets ** 2 / (2 * BLUR ** 2))
    return kernel / kernel.sum()


def texture(rng, mean, sigma, height, width):
    kernel = blur_kernel()
    reach = len(kernel) // 2
    field = rng.standard_normal((height + 2 * reach, width + 2 * reach))
    field = np.apply_along_axis(np.convolve, 1, field, kernel, mode="valid")
    field = np.apply_along_axis(np.convolve, 0, field, kernel, mode="valid")
    field /= field.std()
    return np.clip(np.rint(mean + sigma * field), 0, 255)


def peaks(score):
    return np.argmax(score, axis=-1)


def study_frame(rng, mean, sigma, dx, dy):
    """Peak indices of the judged tiles for one frame with true shift (dx, dy)."""
    source = texture(rng, mean, sigma, HEIGHT + 2 * BORDER, 512 + 2 * BORDER)
    template = source[BORDER:BORDER + HEIGHT, BORDER:BORDER + 512].astype(np.int64)
    moved = source[BORDER + dy:BORDER + dy + HEIGHT, BORDER + dx:BORDER + dx + 512]
    image = np.clip(np.rint(moved + SENSOR_NOISE * rng.standard_normal(moved.shape)), 0, 255)
    image = image.astype(np.int64)

    SI, SII, X, r = gtc.correlate(image, template)
    SR, squares = gtc.window_sums(template)
    mean_field, exponent, mantissa, flag = gtc.decode_stats(gtc.train(template), X.shape[-1])

    model = gtc.normalize(SI, X, r, mean_field, exponent, mantissa)
    byte_mean = gtc.scores(X, SI, 64 * ((SR + 32) >> 6), exponent, mantissa)
    rounded_mean = gtc.scores(X, SI, 4 * ((SR + 2) >> 2), exponent, mantissa)

    V = (64 * SII - SI * SI).astype(np.float64)
    Q = (64 * squares - SR * SR).astype(np.float64)
    N = (64 * X - SI[..., None] * SR).astype(np.float64)
    exact = N / np.sqrt(np.maximum(V[..., None] * Q, 1.0))

    # Tile row 1 and columns 1 to 62 see no clamping at any candidate shift.
    inner = (slice(1, 2), slice(1, 63))
    low = (V[inner] // 4096 < gtc.DEFAULTS["contrast"]) | flag[inner]
    return {
        "exact": peaks(exact)[inner],
        "model": peaks(model)[inner],
        "byte": peaks(byte_mean)[inner],
        "rounded": peaks(rounded_mean)[inner],
        "low": low,
        "saturated": ((exponent == 7) & (mantissa == 31))[inner],
    }


def main():
    rng = np.random.default_rng(SEED)
    order = gtc.shifts()
    print(f"Peak agreement with exact normalized correlation "
          f"(seed {SEED}, sensor noise sigma {SENSOR_NOISE}, all 25 true shifts)")
    print("Columns in percent of tiles, K at max in percent of trained windows (e = 7, m = 31).")
    print()
    header = (f"{'case':<22}{'tiles':>6}{'low':>5}{'K at max':>10}{'exact=true':>12}"
              f"{'model':>9}{'8-bit mean':>12}{'rounded':>10}")
    print(header)
    print("-" * len(header))
    for name, mean, sigma in CASES:
        totals = {"tiles": 0, "low": 0, "windows": 0, "saturated": 0, "true": 0,
                  "model": 0, "byte": 0, "rounded": 0}
        for s, (dx, dy) in enumerate(order):
            result = study_frame(rng, mean, sigma, dx, dy)
            exact = result["exact"]
            totals["tiles"] += exact.size
            totals["low"] += int(result["low"].sum())
            totals["windows"] += result["saturated"].size
            totals["saturated"] += int(result["saturated"].sum())
            totals["true"] += int((exact == s).sum())
            for key in ("model", "byte", "rounded"):
                totals[key] += int((result[key] == exact).sum())
        tiles = totals["tiles"]

        def percent(key):
            return f"{100.0 * totals[key] / tiles:.2f}"

        saturated = f"{100.0 * totals['saturated'] / totals['windows']:.1f}"
        label = f"{name} {mean}, sigma {sigma}"
        print(f"{label:<22}{tiles:>6}{totals['low']:>5}{saturated:>10}{percent('true'):>12}"
              f"{percent('model'):>9}{percent('byte'):>12}{percent('rounded'):>10}")


if __name__ == "__main__":
    main()
