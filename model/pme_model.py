# Catawba-PME reference model

N = 16
HALF = 9
NYQUIST = 8
DEFAULT_SCALE = 0x00002AA8

# Overflow flag bits, as in the OVERFLOW register
FLAG_IK = 1
FLAG_COLUMN = 2
FLAG_ROW = 4
FLAG_DEPTH = 8

# Quantized twiddles W(e) = (Wr, Wi) for e = 0 to 9
TWIDDLE = [
    (16384, 0),
    (15137, 6270),
    (11585, 11585),
    (6270, 15137),
    (0, 16384),
    (-6270, 15137),
    (-11585, 11585),
    (-15137, 6270),
    (-16384, 0),
    (-15137, -6270),
]


def signed_index(k):
    if k == NYQUIST:
        raise ValueError("index 8 has no signed value")
    return k if k < NYQUIST else k - N


def rnd(value, shift):
    # Python's >> floors, which is the arithmetic shift of the hardware
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return min(max(value, -32768), 32767)


def times_i_power(sample, power):
    re, im = sample
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return -im, re
    if power == 2:
        return -re, -im
    return im, -re


def twiddle(sample, exponent):
    re, im = sample
    wr, wi = TWIDDLE[exponent]
    return (re * wr - im * wi + 8192) >> 14, (re * wi + im * wr + 8192) >> 14


def fft16(x, shift1, shift2):
    """Inverse 16-point transform of 17-bit complex inputs.

    Returns the outputs in natural order and whether the output
    saturation changed any part.
    """
    # first butterfly and first scaling
    first = [[None] * 4 for _ in range(4)]
    for b in range(4):
        for k1 in range(4):
            re = im = 0
            for m in range(4):
                term = times_i_power(x[b + 4 * m], m * k1)
                re += term[0]
                im += term[1]
            first[b][k1] = twiddle((rnd(re, shift1), rnd(im, shift1)), b * k1)

    # second butterfly and output scaling
    out = [None] * N
    saturated = False
    for k1 in range(4):
        for k2 in range(4):
            re = im = 0
            for b in range(4):
                term = times_i_power(first[b][k1], b * k2)
                re += term[0]
                im += term[1]
            re = rnd(re, shift2)
            im = rnd(im, shift2)
            clamped = (sat16(re), sat16(im))
            saturated |= clamped != (re, im)
            out[k1 + 4 * k2] = clamped
    return out, saturated


def decode_scale(scale):
    def field(lsb):
        return (scale >> lsb) & 3

    return {
        "ik": field(0),
        "column": (field(2), field(4)),
        "row": (field(6), field(8)),
        "depth": (field(10), field(12)),
    }


def ik_stage(spectrum, shift):
    """spectrum[kx][ky][kz] holds (re, im) for kz = 0 to 8.

    Returns grids[c][kz][kx][ky] for kz = 0 to 7 and the overflow flag.
    """
    grids = [[[[(0, 0)] * N for _ in range(N)] for _ in range(NYQUIST)] for _ in range(3)]
    saturated = False
    for kz in range(NYQUIST):
        for kx in range(N):
            for ky in range(N):
                if kx == NYQUIST or ky == NYQUIST:
                    continue
                re, im = spectrum[kx][ky][kz]
                multipliers = (signed_index(kx), signed_index(ky), kz)
                for c, m in enumerate(multipliers):
                    out_re = rnd(-m * im, shift)
                    out_im = rnd(m * re, shift)
                    clamped = (sat16(out_re), sat16(out_im))
                    saturated |= clamped != (out_re, out_im)
                    grids[c][kz][kx][ky] = clamped
    return grids, saturated


def column_pass(grids, shifts):
    """Transform along ky. Returns planes[c][kz][kx][y]."""
    out = [[[None] * N for _ in range(NYQUIST)] for _ in range(3)]
    saturated = False
    for c in range(3):
        for kz in range(NYQUIST):
            for kx in range(N):
                line, flag = fft16(grids[c][kz][kx], *shifts)
                out[c][kz][kx] = line
                saturated |= flag
    return out, saturated


def row_pass(planes, shifts):
    """Transform along kx. Returns lines[c][x][y][kz]."""
    out = [[[[None] * NYQUIST for _ in range(N)] for _ in range(N)] for _ in range(3)]
    saturated = False
    for c in range(3):
        for kz in range(NYQUIST):
            for y in range(N):
                column = [planes[c][kz][kx][y] for kx in range(N)]
                line, flag = fft16(column, *shifts)
                saturated |= flag
                for x in range(N):
                    out[c][x][y][kz] = line[x]
    return out, saturated


def pack_pair(a, b):
    """Two-for-one input of the depth transform from lines A and B, kz = 0 to 7."""
    z = [None] * N

    # Drop the imaginary parts at kz = 0 because the exact values are real.
    z[0] = (a[0][0], b[0][0])
    for k in range(1, NYQUIST):
        z[k] = (a[k][0] - b[k][1], a[k][1] + b[k][0])
        z[N - k] = (a[k][0] + b[k][1], b[k][0] - a[k][1])
    z[NYQUIST] = (0, 0)
    return z


def depth_pass(lines, shifts):
    """Real transform along kz. Returns field[c][x][y][z]."""
    field = [[[None] * N for _ in range(N)] for _ in range(3)]
    saturated = False
    for c in range(3):
        for y in range(N):
            # pair line x with x + 4, as lines m = 0, 1 and m = 2, 3 of a lane
            for x in range(N):
                if (x // 4) % 2:
                    continue
                pair, flag = fft16(pack_pair(lines[c][x][y], lines[c][x + 4][y]), *shifts)
                saturated |= flag
                field[c][x][y] = [value[0] for value in pair]
                field[c][x + 4][y] = [value[1] for value in pair]
    return field, saturated


def run_step(spectrum, scale=DEFAULT_SCALE):
    """One step: returns field[c][x][y][z] and the overflow flags."""
    shifts = decode_scale(scale)
    flags = 0

    grids, saturated = ik_stage(spectrum, shifts["ik"])
    flags |= FLAG_IK if saturated else 0

    planes, saturated = column_pass(grids, shifts["column"])
    flags |= FLAG_COLUMN if saturated else 0

    lines, saturated = row_pass(planes, shifts["row"])
    flags |= FLAG_ROW if saturated else 0

    field, saturated = depth_pass(lines, shifts["depth"])
    flags |= FLAG_DEPTH if saturated else 0
    return field, flags


# Stream formats

def spectrum_beats(spectrum):
    """576 words of 128 bits in column order, n = 64 kz + 4 kx + b."""
    beats = []
    for kz in range(HALF):
        for kx in range(N):
            for b in range(4):
                word = 0
                for j in range(4):
                    re, im = spectrum[kx][b + 4 * j][kz]
                    word |= (((im & 0xFFFF) << 16) | (re & 0xFFFF)) << (32 * j)
                beats.append(word)
    return beats


def spectrum_from_beats(beats):
    spectrum = [[[None] * HALF for _ in range(N)] for _ in range(N)]
    for n, word in enumerate(beats):
        kz, rest = divmod(n, 64)
        kx, b = divmod(rest, 4)
        for j in range(4):
            slot = word >> (32 * j)
            spectrum[kx][b + 4 * j][kz] = (to_signed16(slot), to_signed16(slot >> 16))
    return spectrum


def field_beats(field):
    """768 words of 256 bits, n = 256 c + 16 y + x, value z in bits 16 z + 15 : 16 z."""
    beats = []
    for c in range(3):
        for y in range(N):
            for x in range(N):
                word = 0
                for z, value in enumerate(field[c][x][y]):
                    word |= (value & 0xFFFF) << (16 * z)
                beats.append(word)
    return beats


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value
