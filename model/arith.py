import numpy as np

SIGMOID = (1, 2, 4, 9, 16, 23, 28, 30, 31)
TANH = (-32, -32, -31, -24, 0, 24, 31, 32, 32)
ELU = (-31, -30, -28, -20, 0, 32, 64, 96, 128)

FUNC_NONE = 0
FUNC_ELU = 1
FUNC_SIGMOID = 2
FUNC_TANH = 3

TABLES = {FUNC_ELU: ELU, FUNC_SIGMOID: SIGMOID, FUNC_TANH: TANH}


def wrap32(x):
    x = np.asarray(x, dtype=np.int64)
    return ((x + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def saturate(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(x, dtype=np.int64), low, high)


def rounding(shift):
    return (1 << (shift - 1)) if shift > 0 else 0


def requantize(acc, mult, shift, bits):
    # acc * mult is at most 47 bits plus sign, so int64 holds it exactly
    product = np.asarray(acc, dtype=np.int64) * int(mult)
    return saturate((product + rounding(shift)) >> shift, bits)


def pwl(q, func):
    q = np.asarray(q, dtype=np.int64)
    if func == FUNC_NONE:
        return q
    table = np.array(TABLES[func], dtype=np.int64)
    segment = (q >> 5) + 4
    x0 = 32 * (segment - 4)
    y0 = table[segment]
    slope = table[segment + 1] - y0
    y = y0 + (((q - x0) * slope + 16) >> 5)
    return saturate(y, 8)


def gru_combine(q0, q1, q2, q3, h_old):
    z = pwl(q0, FUNC_SIGMOID)
    r = pwl(q1, FUNC_SIGMOID)
    c = saturate(np.asarray(q2, dtype=np.int64) + ((r * np.asarray(q3, dtype=np.int64) + 16) >> 5), 8)
    n = pwl(c, FUNC_TANH)
    h_old = np.asarray(h_old, dtype=np.int64)
    return saturate(((32 - z) * n + z * h_old + 16) >> 5, 8)


def gather(codebooks, indices, scales, shift):
    total = np.zeros(codebooks.shape[2], dtype=np.int64)
    for stage, index in enumerate(indices):
        total += codebooks[stage, index].astype(np.int64) * int(scales[stage])
    total = wrap32(total)
    return saturate((total + rounding(shift)) >> shift, 8)


def pack_pcm(samples):
    samples = np.asarray(samples, dtype=np.int64) & 0xFFFF
    words = []
    for i in range(0, len(samples), 4):
        word = 0
        for k in range(4):
            word |= int(samples[i + k]) << (16 * k)
        words.append(word)
    return words


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lane_output(lane, lanes):
    chain_length = lanes // 4
    return 4 * (lane % chain_length) + lane // chain_length


def output_lane(output, lanes):
    chain_length = lanes // 4
    return (output % 4) * chain_length + output // 4
