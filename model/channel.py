import numpy as np

from inverse_model import MANTISSA_MAX, SIZE, TONES

FFT_SIZE = 4096
DIAGONAL_MIN = 1 << 12


# CHANNEL

def channel(seed, antennas=16, taps=8, max_delay=12.0, rho_range=(0.3, 0.98), layer_db=1.0, tones=TONES):
    """Tapped-delay channel H[tone] (antennas x layers), one layer correlation per tap."""
    generator = np.random.default_rng(seed)
    delays = np.sort(generator.uniform(0.0, max_delay, taps))
    delays[0] = 0.0
    power = np.exp(-delays / (max_delay / 2.0))
    power /= power.sum()
    gain = 10.0 ** (generator.uniform(-layer_db, 0.0, SIZE) / 20.0)
    layer = np.arange(SIZE)
    offset = layer[:, None] - layer[None, :]
    tone = np.arange(tones)

    h = np.zeros((tones, antennas, SIZE), dtype=complex)
    for tap in range(taps):
        rho = generator.uniform(*rho_range)
        angle = generator.uniform(-np.pi, np.pi)
        correlation = rho ** np.abs(offset) * np.exp(1j * angle * offset)
        values, vectors = np.linalg.eigh(correlation)
        root = vectors @ np.diag(np.sqrt(np.maximum(values, 0.0))) @ vectors.conj().T
        white = generator.standard_normal((antennas, SIZE)) + 1j * generator.standard_normal((antennas, SIZE))
        spatial = (white / np.sqrt(2.0)) @ root * gain
        rotation = np.exp(-2j * np.pi * tone * delays[tap] / FFT_SIZE)
        h += np.sqrt(power[tap]) * rotation[:, None, None] * spatial[None]
    return h


def gram(h):
    return np.einsum("tai,taj->tij", h.conj(), h)


def condition(a):
    values = np.linalg.eigvalsh(a)
    return values[..., -1] / values[..., 0]


# REGULARIZATION

def regularize(a, mode, value):
    """Add sigma^2 I: 'fixed' sigma^2, 'max' sets the largest condition number, 'exact' sets every tone's."""
    values = np.linalg.eigvalsh(a)
    largest, smallest = values[:, -1], values[:, 0]
    if mode == "fixed":
        sigma2 = np.full(len(a), float(value))
    elif mode == "max":
        low, high = 0.0, float(largest.max()) / (value - 1.0)
        for _ in range(80):
            middle = 0.5 * (low + high)
            if ((largest + middle) / (smallest + middle)).max() > value:
                low = middle
            else:
                high = middle
        sigma2 = np.full(len(a), high)
    elif mode == "exact":
        # Can be negative where the channel alone is better conditioned than the target.
        sigma2 = (largest - value * smallest) / (value - 1.0)
    else:
        raise ValueError("unknown regularization mode %r" % mode)
    return a + sigma2[:, None, None] * np.eye(SIZE), sigma2


# QUANTIZATION TO THE GRAM FORMAT

def quantize(a, exponent=None):
    """Mantissas (tones, 8, 8, 2) and exponents; a fixed exponent keeps one scale for all tones given."""
    diagonal = np.einsum("tii->ti", a).real
    if exponent is None:
        exponents = np.ceil(np.log2(diagonal.max(axis=1) * 32768.0 / MANTISSA_MAX)).astype(int)
        scale = 2.0 ** (15 - exponents)
    else:
        exponents = np.full(len(a), int(exponent))
        scale = np.full(len(a), MANTISSA_MAX / diagonal.max())
    scaled = a * scale[:, None, None]

    upper = np.triu(np.ones((SIZE, SIZE), dtype=bool), 1)
    mantissas = np.zeros(a.shape + (2,), dtype=np.int64)
    mantissas[..., 0] = np.rint(scaled.real)
    mantissas[..., 1] = np.rint(scaled.imag)
    for i in range(SIZE):
        mantissas[:, i, i, 1] = 0
    lower = upper.T
    mantissas[:, lower, 0] = mantissas.transpose(0, 2, 1, 3)[:, lower, 0]
    mantissas[:, lower, 1] = -mantissas.transpose(0, 2, 1, 3)[:, lower, 1]

    diagonal_mantissas = np.einsum("tii->ti", mantissas[..., 0])
    if diagonal_mantissas.min() < DIAGONAL_MIN or diagonal_mantissas.max() > MANTISSA_MAX:
        raise ValueError("diagonal mantissas %d to %d leave the supported range"
                         % (diagonal_mantissas.min(), diagonal_mantissas.max()))
    if exponents.min() < -128 or exponents.max() > 127:
        raise ValueError("Gram exponent outside 8 bits")
    return mantissas, exponents


def to_float(mantissas, exponents):
    values = mantissas[..., 0] + 1j * mantissas[..., 1]
    return values * (2.0 ** (np.asarray(exponents) - 15))[..., None, None]
