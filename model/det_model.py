#!/usr/bin/env python3
# ============================================================================
# det_model.py : bit-accurate model of the Maradi-DET detector
# ============================================================================

import argparse
import math
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and constants
# ----------------------------------------------------------------------------

PANELS       = 8
ANTENNAS     = 16
LAYERS       = 8
SUBCARRIERS  = 12
RBS          = 16
H_WORDS      = 64
Y_WORDS      = 96
RB_WORDS     = H_WORDS + Y_WORDS
BATCH_WORDS  = RBS * RB_WORDS

QM           = (2, 4, 6, 8)
C_SCALE      = (11585, 5181, 2528, 1257)
C_ENERGY     = (32768, 6554, 1560, 386)
C_FLOAT      = (1 / math.sqrt(2), 1 / math.sqrt(10), 1 / math.sqrt(42), 1 / math.sqrt(170))
MOD_NAMES    = ("qpsk", "16qam", "64qam", "256qam")

E_MIN        = 1024
E_ONE        = 65536
X_ONE        = 16384
MEAN_SCALE   = 5461
RECIP_MAX    = (1 << 24) - 1

TANH_TABLE   = [round(4096 * math.tanh(k / 2)) for k in range(33)]
TANH_TABLE.append(TANH_TABLE[32])

LOWER        = [(i, j) for j in range(LAYERS) for i in range(j, LAYERS)]


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def usat(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def sat_array(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def multiply_conj(a, b):
    # a conj(b)
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def recip(value):
    if value < 0:
        raise ValueError("recip of a negative value")
    if value == 0:
        return RECIP_MAX, 0
    position = value.bit_length() - 1
    if position >= 23:
        mantissa = value >> (position - 23)
    else:
        mantissa = value << (23 - position)
    return min(RECIP_MAX, (1 << 47) // mantissa), position


# ----------------------------------------------------------------------------
# Ingress framing
# ----------------------------------------------------------------------------

def pack_pair(first, second):
    word = first[0] & 0xFFFF
    word |= (first[1] & 0xFFFF) << 16
    word |= (second[0] & 0xFFFF) << 32
    word |= (second[1] & 0xFFFF) << 48
    return word


def unpack_pair(word):
    return ((signed(word, 16), signed(word >> 16, 16)),
            (signed(word >> 32, 16), signed(word >> 48, 16)))


def frame_rb(h_real, h_imag, y_real, y_imag):
    """h is antennas x layers, y is subcarriers x antennas, both int16."""
    words = []
    for w in range(H_WORDS):
        antenna = w >> 2
        layer = 2 * (w % 4)
        words.append(pack_pair((int(h_real[antenna, layer]), int(h_imag[antenna, layer])),
                               (int(h_real[antenna, layer + 1]), int(h_imag[antenna, layer + 1]))))
    for w in range(Y_WORDS):
        subcarrier = w >> 3
        antenna = 2 * (w % 8)
        words.append(pack_pair((int(y_real[subcarrier, antenna]), int(y_imag[subcarrier, antenna])),
                               (int(y_real[subcarrier, antenna + 1]), int(y_imag[subcarrier, antenna + 1]))))
    return words


def unframe_rb(words):
    h_real = np.zeros((ANTENNAS, LAYERS), dtype=np.int64)
    h_imag = np.zeros((ANTENNAS, LAYERS), dtype=np.int64)
    y_real = np.zeros((SUBCARRIERS, ANTENNAS), dtype=np.int64)
    y_imag = np.zeros((SUBCARRIERS, ANTENNAS), dtype=np.int64)
    for w in range(H_WORDS):
        antenna = w >> 2
        layer = 2 * (w % 4)
        first, second = unpack_pair(words[w])
        h_real[antenna, layer], h_imag[antenna, layer] = first
        h_real[antenna, layer + 1], h_imag[antenna, layer + 1] = second
    for w in range(Y_WORDS):
        subcarrier = w >> 3
        antenna = 2 * (w % 8)
        first, second = unpack_pair(words[H_WORDS + w])
        y_real[subcarrier, antenna], y_imag[subcarrier, antenna] = first
        y_real[subcarrier, antenna + 1], y_imag[subcarrier, antenna + 1] = second
    return h_real, h_imag, y_real, y_imag


# ----------------------------------------------------------------------------
# Panel
# ----------------------------------------------------------------------------

class Panel:

    def __init__(self):
        self.gram32 = {}
        self.mf20 = {}

    def ingest(self, rb, words):
        h_real, h_imag, y_real, y_imag = unframe_rb(words)

        # Gram, g[i][j] = sum conj(h[a][i]) h[a][j]
        g_real = h_real.T @ h_real + h_imag.T @ h_imag
        g_imag = h_real.T @ h_imag - h_imag.T @ h_real
        self.gram32[rb] = (sat_array(g_real >> 3, 32), sat_array(g_imag >> 3, 32))

        # Matched filter, m[s][k] = sum conj(h[a][k]) y[s][a]
        m_real = y_real @ h_real + y_imag @ h_imag
        m_imag = y_imag @ h_real - y_real @ h_imag
        self.mf20[rb] = (sat_array(m_real >> 9, 20), sat_array(m_imag >> 9, 20))

    def gram_words(self, rb):
        g_real, g_imag = self.gram32[rb]
        words = []
        for i, j in LOWER:
            real = sat(int(g_real[i, j]) >> 6, 24)
            imag = 0 if i == j else sat(int(g_imag[i, j]) >> 6, 24)
            words.append((real, imag))
        return words

    def operand_gram(self, rb):
        g_real, g_imag = self.gram32[rb]
        lower_real = np.tril(sat_array(g_real >> 10, 18))
        lower_imag = np.tril(sat_array(g_imag >> 10, 18), -1)
        full_real = lower_real + np.tril(lower_real, -1).T
        full_imag = lower_imag - lower_imag.T
        return full_real, full_imag

    def resid_words(self, rb, xbar_real=None, xbar_imag=None):
        """Residual words of all subcarriers, subcarriers x streams."""
        y_real, y_imag = self.mf20[rb]
        if xbar_real is None:
            return y_real.copy(), y_imag.copy()
        op_real, op_imag = self.operand_gram(rb)

        # sum_j G[k][j] xbar[s][j]
        s_real = xbar_real @ op_real.T - xbar_imag @ op_imag.T
        s_imag = xbar_imag @ op_real.T + xbar_real @ op_imag.T
        return sat_array(y_real - (s_real >> 10), 24), sat_array(y_imag - (s_imag >> 10), 24)


# ----------------------------------------------------------------------------
# Batch admission and skip
# ----------------------------------------------------------------------------

BATCH_NUMBERS = 64


def admission(number, expected):
    """Decision of a panel on a first word of batch number against E."""
    ahead = (number - expected) % BATCH_NUMBERS
    if ahead == 0:
        return "accept"
    if ahead < BATCH_NUMBERS // 2:
        return "hold"
    return "drop"


def resume(expected, lanes):
    """Batch on which every panel resumes, and the skips taken on the way.

    lanes holds the number of the first batch that each lane offers after its
    restart. A lane sends consecutive batches, so a dropped batch is followed
    by the next one, and a panel that holds a newer batch makes the top skip
    E while the top is between batches.
    """
    offers = list(lanes)
    skips = 0
    while True:
        offers = [offer if admission(offer, expected) != "drop" else expected
                  for offer in offers]
        if all(admission(offer, expected) == "accept" for offer in offers):
            return expected, skips
        expected = (expected + 1) % BATCH_NUMBERS
        skips += 1


def skip_status(skips):
    """STATUS bits set by the skips: ingress loss and batch skipped."""
    return 0b1001 if skips else 0


# ----------------------------------------------------------------------------
# Sum chain
# ----------------------------------------------------------------------------

def chain_add(inner, own):
    return (sat(inner[0] + own[0], 24), sat(inner[1] + own[1], 24))


def chain_sum(words):
    """words[p] is panel p's word, the sum the top sees."""
    west = (0, 0)
    for panel in (0, 1, 2, 3):
        west = chain_add(west, words[panel])
    east = (0, 0)
    for panel in (7, 6, 5, 4):
        east = chain_add(east, words[panel])
    return chain_add(west, east)


# ----------------------------------------------------------------------------
# Prior conversion
# ----------------------------------------------------------------------------

def soft_bit(llr):
    magnitude = abs(llr)
    index = magnitude >> 2
    fraction = magnitude % 4
    low = TANH_TABLE[index]
    value = low + (((TANH_TABLE[index + 1] - low) * fraction) >> 2)
    return -value if llr < 0 else value


def dimension_prior(soft_bits):
    """soft_bits[0] is the sign bit, then magnitude bits 1 .. m-1."""
    mean = 4096
    power = 4096
    weight = 2
    for soft in reversed(soft_bits[1:]):
        mean, power = ((weight << 12) - ((soft * mean) >> 12),
                       ((weight * weight) << 12) - ((2 * weight * soft * mean) >> 12) + power)
        weight <<= 1
    mean = (soft_bits[0] * mean) >> 12
    variance = max(0, power - ((mean * mean) >> 12))
    return mean, variance


def convert_priors(llrs, mod):
    """llrs of one RB-symbol in order s, k, j, returns xbar[s][k] and E[k]."""
    qm = QM[mod]
    xbar = [[None] * LAYERS for _ in range(SUBCARRIERS)]
    energy = [[0] * LAYERS for _ in range(SUBCARRIERS)]
    for s in range(SUBCARRIERS):
        for k in range(LAYERS):
            base = (s * LAYERS + k) * qm
            soft = [soft_bit(llrs[base + j]) for j in range(qm)]
            mean_i, var_i = dimension_prior(soft[0::2])
            mean_q, var_q = dimension_prior(soft[1::2])
            xbar[s][k] = ((mean_i * C_SCALE[mod]) >> 12, (mean_q * C_SCALE[mod]) >> 12)
            energy[s][k] = ((var_i + var_q) * C_ENERGY[mod]) >> 12
    variance = [max(E_MIN, (sum(energy[s][k] for s in range(SUBCARRIERS)) * MEAN_SCALE) >> 16)
                for k in range(LAYERS)]
    return xbar, variance


def first_pass_priors():
    xbar = [[(0, 0)] * LAYERS for _ in range(SUBCARRIERS)]
    return xbar, [E_ONE] * LAYERS


# ----------------------------------------------------------------------------
# Factorization, solve and variances
# ----------------------------------------------------------------------------

def factor(gram_words, n0, variance):
    gram = dict(zip(LOWER, gram_words))
    lower = {}
    unscaled = {}
    diag = [0] * LAYERS
    diag_recip = [None] * LAYERS

    # A = G + N0 / E
    a_diag = []
    for k in range(LAYERS):
        q, p = recip(variance[k])
        a_diag.append(sat(gram[(k, k)][0] + ((n0 * q) >> (8 + p)), 24))

    # A = L D L^H by columns
    for j in range(LAYERS):
        total = sum(lower[(j, k)][0] * unscaled[(j, k)][0] + lower[(j, k)][1] * unscaled[(j, k)][1]
                    for k in range(j))
        diag[j] = max(1, sat(a_diag[j] - (total >> 14), 24))
        diag_recip[j] = recip(diag[j])
        q, p = diag_recip[j]
        for i in range(j + 1, LAYERS):
            total_real = 0
            total_imag = 0
            for k in range(j):
                product = multiply_conj(lower[(i, k)], unscaled[(j, k)])
                total_real += product[0]
                total_imag += product[1]
            v = (sat(gram[(i, j)][0] - (total_real >> 14), 24),
                 sat(gram[(i, j)][1] - (total_imag >> 14), 24))
            unscaled[(i, j)] = v
            lower[(i, j)] = (sat((v[0] * q) >> (10 + p), 18), sat((v[1] * q) >> (10 + p), 18))
    return lower, diag, diag_recip


def solve(lower, diag_recip, resid, xbar):
    """resid[k] and xbar[k] of one subcarrier, returns xhat[k]."""
    forward = [None] * LAYERS
    for i in range(LAYERS):
        total_real = 0
        total_imag = 0
        for k in range(i):
            product = multiply(lower[(i, k)], forward[k])
            total_real += product[0]
            total_imag += product[1]
        forward[i] = (sat(resid[i][0] - (total_real >> 14), 24),
                      sat(resid[i][1] - (total_imag >> 14), 24))

    scaled = []
    for i in range(LAYERS):
        q, p = diag_recip[i]
        scaled.append((sat((forward[i][0] * q) >> (10 + p), 18), sat((forward[i][1] * q) >> (10 + p), 18)))

    backward = [None] * LAYERS
    for i in reversed(range(LAYERS)):
        total_real = 0
        total_imag = 0
        for k in range(i + 1, LAYERS):
            # conj(L[k][i]) z[k]
            product = multiply_conj(backward[k], lower[(k, i)])
            total_real += product[0]
            total_imag += product[1]
        backward[i] = (sat(scaled[i][0] - (total_real >> 14), 18),
                       sat(scaled[i][1] - (total_imag >> 14), 18))

    return [(sat(xbar[i][0] + backward[i][0], 18), sat(xbar[i][1] + backward[i][1], 18))
            for i in range(LAYERS)]


def inverse_lower(lower):
    inverse = {}
    for j in range(LAYERS):
        inverse[(j, j)] = (X_ONE, 0)
        for i in range(j + 1, LAYERS):
            total_real = 0
            total_imag = 0
            for k in range(j, i):
                product = multiply(lower[(i, k)], inverse[(k, j)])
                total_real += product[0]
                total_imag += product[1]
            inverse[(i, j)] = (sat(-(total_real >> 14), 18), sat(-(total_imag >> 14), 18))
    return inverse


def posterior_variance(lower, diag_recip, n0):
    inverse = inverse_lower(lower)
    noise = []
    for i in range(LAYERS):
        q, p = diag_recip[i]
        noise.append(usat((n0 * q) >> (8 + p), 24))
    result = []
    for k in range(LAYERS):
        total = 0
        for i in range(k, LAYERS):
            x = inverse[(i, k)]
            total += ((x[0] * x[0] + x[1] * x[1]) >> 14) * noise[i]
        result.append(usat(total >> 14, 24))
    return result


# ----------------------------------------------------------------------------
# Extrinsic values and demapper
# ----------------------------------------------------------------------------

def inverse_value(value):
    q, p = recip(value)
    return usat(q >> p, 24)


def extrinsic_gains(posterior, variance, mod):
    gains = []
    for k in range(LAYERS):
        inv_posterior = inverse_value(posterior[k])
        inv_prior = inverse_value(variance[k])
        precision = max(1, inv_posterior - inv_prior)
        q_precision, p_precision = recip(precision)
        gain_post = usat((q_precision * inv_posterior) >> (12 + p_precision), 18)
        gain_prior = usat((q_precision * inv_prior) >> (12 + p_precision), 18)
        gain_llr = usat((precision * C_SCALE[mod]) >> 14, 24)
        gains.append((gain_post, gain_prior, gain_llr))
    return gains


def demap_dimension(value, gain_llr, mod):
    scale = C_SCALE[mod]
    bits = QM[mod] // 2
    functions = [value]
    for j in range(1, bits):
        functions.append((scale << (bits - j)) - abs(functions[-1]))
    return [sat((f * gain_llr) >> 18, 8) for f in functions]


def demap(xhat, xbar, gains, mod):
    """LLRs of one subcarrier in order k, j."""
    llrs = []
    for k in range(LAYERS):
        gain_post, gain_prior, gain_llr = gains[k]
        mean_real = sat((gain_post * xhat[k][0] - gain_prior * xbar[k][0]) >> 12, 18)
        mean_imag = sat((gain_post * xhat[k][1] - gain_prior * xbar[k][1]) >> 12, 18)
        real_bits = demap_dimension(mean_real, gain_llr, mod)
        imag_bits = demap_dimension(mean_imag, gain_llr, mod)
        for j in range(QM[mod] // 2):
            llrs.append(real_bits[j])
            llrs.append(imag_bits[j])
    return llrs


def detect_rb(gram_words, resid, xbar, variance, n0, mod):
    """resid[s][k] chain sums, returns LLRs in order s, k, j."""
    lower, diag, diag_recip = factor(gram_words, n0, variance)
    posterior = posterior_variance(lower, diag_recip, n0)
    gains = extrinsic_gains(posterior, variance, mod)
    llrs = []
    for s in range(SUBCARRIERS):
        xhat = solve(lower, diag_recip, resid[s], xbar[s])
        llrs.extend(demap(xhat, xbar[s], gains, mod))
    return llrs


# ----------------------------------------------------------------------------
# LLR words
# ----------------------------------------------------------------------------

def pack_llrs(llrs):
    words = []
    for base in range(0, len(llrs), 8):
        word = 0
        for byte, llr in enumerate(llrs[base:base + 8]):
            word |= (llr & 0xFF) << (8 * byte)
        words.append(word)
    return words


def unpack_llrs(words):
    return [signed(word >> (8 * byte), 8) for word in words for byte in range(8)]


def make_tag(symbol, pass_index, rb):
    return ((symbol & 0x3F) << 6) | ((pass_index & 0x3) << 4) | (rb & 0xF)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Detector:

    def __init__(self):
        self.symbol = 0
        self.panels = [Panel() for _ in range(PANELS)]

    def run_batch(self, ingress, mod, passes, n0, decoder):
        """ingress[p] is panel p's (first, word) list of the batch.

        decoder(pass_index, llrs) gets the LLRs of the previous pass and
        returns the prior LLRs of pass_index, both per RB-symbol.
        Returns the LLRs of every pass, per RB-symbol.
        """
        for p, words in enumerate(ingress):
            if len(words) != BATCH_WORDS or not words[0][0] or any(first for first, _ in words[1:]):
                raise ValueError(f"panel {p}: bad ingress framing")
            for rb in range(RBS):
                self.panels[p].ingest(rb, [data for _, data in words[rb * RB_WORDS:(rb + 1) * RB_WORDS]])

        results = []
        for pass_index in range(passes):
            if pass_index == 0:
                priors = [first_pass_priors() for _ in range(RBS)]
            else:
                prior_llrs = decoder(pass_index, results[-1])
                priors = [convert_priors(prior_llrs[rb], mod) for rb in range(RBS)]
            results.append([self.run_rb(rb, priors[rb], n0, mod, pass_index == 0) for rb in range(RBS)])
        self.symbol = (self.symbol + 1) % 64
        return results

    def run_rb(self, rb, prior, n0, mod, first_pass):
        xbar, variance = prior
        gram = [chain_sum(words) for words in zip(*(panel.gram_words(rb) for panel in self.panels))]

        if first_pass:
            panel_resid = [panel.resid_words(rb) for panel in self.panels]
        else:
            xbar_real = np.array([[x[0] for x in row] for row in xbar], dtype=np.int64)
            xbar_imag = np.array([[x[1] for x in row] for row in xbar], dtype=np.int64)
            panel_resid = [panel.resid_words(rb, xbar_real, xbar_imag) for panel in self.panels]
        resid = [[chain_sum([(int(pr[0][s, k]), int(pr[1][s, k])) for pr in panel_resid])
                  for k in range(LAYERS)] for s in range(SUBCARRIERS)]
        return detect_rb(gram, resid, xbar, variance, n0, mod)


# ----------------------------------------------------------------------------
# Floating-point MMSE-PIC reference
# ----------------------------------------------------------------------------

def float_priors(llrs, mod):
    qm = QM[mod]
    soft = np.tanh(np.asarray(llrs, dtype=float).reshape(SUBCARRIERS, LAYERS, qm) / 8)

    def dimension(bits):
        mean = np.ones(bits.shape[:2])
        power = np.ones(bits.shape[:2])
        weight = 2.0
        for index in reversed(range(1, bits.shape[2])):
            t = bits[:, :, index]
            mean, power = weight - t * mean, weight * weight - 2 * weight * t * mean + power
            weight *= 2
        mean = bits[:, :, 0] * mean
        return mean, np.maximum(0.0, power - mean * mean)

    mean_i, var_i = dimension(soft[:, :, 0::2])
    mean_q, var_q = dimension(soft[:, :, 1::2])
    scale = C_FLOAT[mod]
    xbar = (mean_i + 1j * mean_q) * scale
    energy = (var_i + var_q) * scale * scale
    return xbar, np.maximum(E_MIN / E_ONE, energy.mean(axis=0))


def float_detect_rb(h, y, n0, xbar, variance, mod):
    """h antennas x layers and y subcarriers x antennas in sample units."""
    gram = h.conj().T @ h / 512
    matched = y @ h.conj() / 512
    resid = matched - xbar @ gram.T
    system = gram + np.diag(n0 / variance)
    inverse = np.linalg.inv(system)
    z = resid @ inverse.T
    xhat = xbar + z
    posterior = n0 * np.real(np.diag(inverse))
    precision = np.maximum(1 / posterior - 1 / variance, 1 / 256)
    mean = (xhat / posterior - xbar / variance) / precision
    scale = C_FLOAT[mod]
    bits = QM[mod] // 2
    llrs = np.zeros((SUBCARRIERS, LAYERS, QM[mod]))
    for part, values in ((0, mean.real), (1, mean.imag)):
        function = values
        for j in range(bits):
            if j > 0:
                function = scale * (1 << (bits - j)) - np.abs(function)
            llrs[:, :, 2 * j + part] = 16 * precision * scale * function
    return llrs.reshape(-1)


# ----------------------------------------------------------------------------
# Test scenario
# ----------------------------------------------------------------------------

def map_bits(bits, mod):
    """bits[..., j] in symbol bit order, returns unit-energy symbols."""
    def dimension(dim_bits):
        magnitude = np.ones(dim_bits.shape[:-1])
        weight = 2.0
        for index in reversed(range(1, dim_bits.shape[-1])):
            magnitude = weight - (1 - 2.0 * dim_bits[..., index]) * magnitude
            weight *= 2
        return (1 - 2.0 * dim_bits[..., 0]) * magnitude
    return (dimension(bits[..., 0::2]) + 1j * dimension(bits[..., 1::2])) * C_FLOAT[mod]


def quantize(values):
    real = np.rint(values.real)
    imag = np.rint(values.imag)
    clipped = int(np.sum(np.abs(real) > 32767) + np.sum(np.abs(imag) > 32767))
    real = np.clip(real, -32768, 32767).astype(np.int64)
    imag = np.clip(imag, -32768, 32767).astype(np.int64)
    return real, imag, clipped


class Batch:
    """Transmitted bits, channel and samples of one batch."""

    def __init__(self, rng, mod, passes, snr_db, rms=2 ** 12.5, noiseless=False, panels=PANELS):
        self.mod = mod
        self.passes = passes
        qm = QM[mod]
        layers_total = PANELS * ANTENNAS

        # SNR per stream after combining, total receive power near rms^2
        snr = 10 ** (snr_db / 10) / (panels * ANTENNAS)
        channel_power = rms * rms / (LAYERS + 1 / snr)
        noise_power = channel_power / snr
        self.n0 = max(1, round(noise_power / 512))

        self.bits = rng.integers(0, 2, size=(RBS, SUBCARRIERS, LAYERS, qm))
        symbols = map_bits(self.bits, mod)
        channel = (rng.standard_normal((RBS, layers_total, LAYERS))
                   + 1j * rng.standard_normal((RBS, layers_total, LAYERS))) * math.sqrt(channel_power / 2)
        h_real, h_imag, clipped_h = quantize(channel)
        self.h = h_real + 1j * h_imag
        received = np.einsum("ral,rsl->rsa", self.h, symbols)
        if not noiseless:
            received = received + (rng.standard_normal(received.shape)
                                   + 1j * rng.standard_normal(received.shape)) * math.sqrt(noise_power / 2)

        # Panels beyond the active ones receive nothing
        self.h[:, panels * ANTENNAS:, :] = 0
        received[:, :, panels * ANTENNAS:] = 0
        y_real, y_imag, clipped_y = quantize(received)
        self.y = y_real + 1j * y_imag
        self.clipped = clipped_h + clipped_y
        self.frame()

    def frame(self):
        h_real = self.h.real.astype(np.int64)
        h_imag = self.h.imag.astype(np.int64)
        y_real = self.y.real.astype(np.int64)
        y_imag = self.y.imag.astype(np.int64)
        self.ingress = []
        for p in range(PANELS):
            antennas = slice(p * ANTENNAS, (p + 1) * ANTENNAS)
            words = []
            for rb in range(RBS):
                words.extend(frame_rb(h_real[rb, antennas], h_imag[rb, antennas],
                                      y_real[rb][:, antennas], y_imag[rb][:, antennas]))
            self.ingress.append([(index == 0, word) for index, word in enumerate(words)])

    def bits_of(self, rb):
        return self.bits[rb].reshape(-1)


def hinted(count):
    return np.arange(count) % 5 == 0


def decoder_priors(batch, llrs):
    """Decoder stand-in: sat_8(2 llr), and +-64 from the sent bit where hinted."""
    priors = []
    for rb in range(RBS):
        values = np.clip(2 * np.asarray(llrs[rb]), -128, 127)
        hint = hinted(len(values))
        values[hint] = np.where(batch.bits_of(rb)[hint] == 0, 64, -64)
        priors.append([int(v) for v in values])
    return priors


def bit_errors(batch, llrs):
    errors = 0
    total = 0
    for rb in range(RBS):
        decided = (np.asarray(llrs[rb]) < 0).astype(int)
        errors += int(np.sum(decided != batch.bits_of(rb)))
        total += decided.size
    return errors, total


def float_pass(batch, prior_llrs):
    result = []
    for rb in range(RBS):
        if prior_llrs is None:
            xbar = np.zeros((SUBCARRIERS, LAYERS), dtype=complex)
            variance = np.ones(LAYERS)
        else:
            xbar, variance = float_priors(prior_llrs[rb], batch.mod)
        result.append(float_detect_rb(batch.h[rb], batch.y[rb], batch.n0, xbar, variance, batch.mod))
    return result


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the detector model on random batches.")
    parser.add_argument("--mod", type=int, default=1, choices=range(4), help="0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM")
    parser.add_argument("--passes", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--snr", type=float, default=18.0, help="per-stream SNR after combining, dB")
    parser.add_argument("--batches", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--panels", type=int, default=1, choices=range(1, PANELS + 1),
                        help="panels that receive signal, the others get zeros")
    args = parser.parse_args(argv)

    rng = np.random.default_rng(args.seed)
    detector = Detector()
    print(f"{'batch':>5} {'mod':>7} {'n0':>7} {'pass':>4} {'errors':>7} {'bits':>6} {'ber':>9} "
          f"{'float ber':>9} {'sat llr':>7}")
    for index in range(args.batches):
        batch = Batch(rng, args.mod, args.passes, args.snr, panels=args.panels)
        results = detector.run_batch(batch.ingress, args.mod, args.passes, batch.n0,
                                     lambda pass_index, llrs: decoder_priors(batch, llrs))
        prior = None
        for pass_index, llrs in enumerate(results):
            errors, total = bit_errors(batch, llrs)
            reference = float_pass(batch, prior)
            float_errors, _ = bit_errors(batch, reference)
            saturated = sum(int(np.sum(np.abs(np.asarray(rb_llrs)) >= 127)) for rb_llrs in llrs)
            print(f"{index:>5} {MOD_NAMES[args.mod]:>7} {batch.n0:>7} {pass_index + 1:>4} {errors:>7} "
                  f"{total:>6} {errors / total:>9.2e} {float_errors / total:>9.2e} {saturated:>7}")
            prior = decoder_priors(batch, llrs)
        if batch.clipped:
            print(f"      {batch.clipped} samples clipped to 16 bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
