# BPSK channel with 5-bit values

import numpy as np

VALUE_STEP = 4.0
CODE_RATE = 0.75


def sigma_from_ebn0(ebn0_db, rate=CODE_RATE):
    return float(np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))))


def ebn0_from_sigma(sigma, rate=CODE_RATE):
    return float(10.0 * np.log10(1.0 / (2.0 * rate * sigma * sigma)))


def transmit(bits, sigma, generator):
    """Channel values for coded bits: round(4 (1 - 2b + n)) clipped to -16 .. 15."""
    received = 1.0 - 2.0 * bits + sigma * generator.standard_normal(bits.shape)
    return np.clip(np.rint(VALUE_STEP * received), -16, 15).astype(np.int8)
