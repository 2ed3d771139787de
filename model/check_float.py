#!/usr/bin/env python3
# Float check of the reference model

import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import pme_model as model  # noqa: E402

TRIALS = [
    (101, model.DEFAULT_SCALE),
    (102, model.DEFAULT_SCALE),
    (103, model.DEFAULT_SCALE),
    (104, 0x00001554),
    (105, 0x00001554),
    (106, 0x00001B66),
]


def float_field(array, scale):
    """Exact ik multiply and inverse real 3D transform, scaled by 2^-(all shifts)."""
    shifts = model.decode_scale(scale)
    total = shifts["ik"] + sum(shifts["column"]) + sum(shifts["row"]) + sum(shifts["depth"])
    index = np.where(np.arange(16) < 8, np.arange(16), np.arange(16) - 16)

    # zero the three Nyquist planes
    spectrum = array.copy()
    spectrum[8, :, :] = 0
    spectrum[:, 8, :] = 0
    spectrum[:, :, 8] = 0
    multipliers = [index[:, None, None], index[None, :, None], index[None, None, :9]]

    fields = []
    for m in multipliers:
        transform = np.fft.irfftn(1j * m * spectrum, s=(16, 16, 16), axes=(0, 1, 2), norm="forward")
        fields.append(transform * 2.0**-total)
    return np.array(fields)


def tolerance(scale):
    """Worst error allowed against the float result, in output LSB.

    Rounding half up biases every rounded part upwards, and the row and depth
    passes add that bias up coherently in the x = 0, z = 0 outputs with a gain
    of 16 / 2^(S1 + S2) each. The allowance therefore grows with both gains.
    """
    shifts = model.decode_scale(scale)
    row_gain = 16 / 2 ** sum(shifts["row"])
    depth_gain = 16 / 2 ** sum(shifts["depth"])
    return 2.0 + row_gain * depth_gain


def check_twiddles():
    for e, (wr, wi) in enumerate(model.TWIDDLE):
        angle = 2 * math.pi * e / 16
        if (wr, wi) != (round(16384 * math.cos(angle)), round(16384 * math.sin(angle))):
            return False
    return True


def main():
    passed = failed = 0

    # twiddle table
    if check_twiddles():
        print("twiddles: table matches round(16384 cos, 16384 sin)", flush=True)
        passed += 1
    else:
        print("twiddles: FAIL table differs from round(16384 cos, 16384 sin)", flush=True)
        failed += 1

    # random spectra against the float transform
    for seed, scale in TRIALS:
        array = gen_cases.random_spectrum(seed, scale)
        field, flags = model.run_step(gen_cases.to_nested(array), scale)
        error = np.abs(np.array(field, dtype=float) - float_field(array, scale))
        worst = float(error.max())
        rms = float(np.sqrt((error**2).mean()))
        peak = int(np.abs(np.array(field)).max())
        ok = worst <= tolerance(scale) and flags == 0
        print(f"seed {seed}, SCALE 0x{scale:08x}: worst {worst:.3f} LSB of {tolerance(scale):.1f} allowed, "
              f"rms {rms:.3f} LSB, field peak {peak}, overflow 0x{flags:x}: {'pass' if ok else 'FAIL'}", flush=True)
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
