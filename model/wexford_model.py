import math
import random
from dataclasses import dataclass


# BLOCK GEOMETRY
PREAMBLE_BITS = 64
CODEWORD_BITS = 2048
BLOCK_SAMPLES = PREAMBLE_BITS + CODEWORD_BITS
SEGMENT_BITS = 64
SEGMENTS = CODEWORD_BITS // SEGMENT_BITS
WORDS = CODEWORD_BITS // 4
PASSES = 5
SYMBOL_UNIT = 32                        # soft-symbol value of d = +1

# DETECTOR ARITHMETIC
GAMMA_OFFSET = 1 << 14
METRIC_START = 1 << 14
METRIC_TOP = 1 << 17                    # bit cleared by normalization
METRIC_LIMIT = 1 << 18
METRIC_SPREAD = (1 << 16) + 8
APP_LIMIT = 1 << 20
CORRECTION = (3, 2, 2, 2, 1, 1, 1, 1, 1)  # f(delta) for delta 0 to 8, 0 beyond

DEFAULT_WINDOW_LENGTH = 20


class RangeError(AssertionError):
    pass


def require(low, value, high, name):
    # Raise explicitly rather than with assert, so that python -O keeps the checks.
    if not low <= value <= high:
        raise RangeError(f"{name} = {value} outside {low} to {high}")


def clamp(value, low, high):
    return max(low, min(high, value))


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def symbol(bit):
    return 1 - 2 * bit


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    pattern_lo: int = 0x3C5A96F0
    pattern_hi: int = 0xE1D2B487
    prior_weight: int = 0x100C0804
    llr_scale: int = 0x0000000C

    def pattern_bit(self, index):
        return (((self.pattern_hi << 32) | self.pattern_lo) >> index) & 1

    def weight(self, pass_number):
        if pass_number == 0:
            return 0
        return (self.prior_weight >> (8 * (pass_number - 1))) & 0x1F

    @property
    def scale(self):
        return self.llr_scale & 0x1F

    @property
    def initial_state(self):
        return 2 * self.pattern_bit(63) + self.pattern_bit(62)

    def words(self):
        return [self.pattern_lo, self.pattern_hi, self.prior_weight, self.llr_scale]


# WORD FORMATS

def pack_sample(rhcp_i, rhcp_q, lhcp_i, lhcp_q):
    word = 0
    for value in (rhcp_i, rhcp_q, lhcp_i, lhcp_q):
        require(-128, value, 127, "sample")
        word = (word << 8) | (value & 0xFF)
    return word


def unpack_sample(word):
    return tuple(signed8((word >> shift) & 0xFF) for shift in (24, 16, 8, 0))


def pack_llrs(values):
    words = []
    for w in range(len(values) // 4):
        word = 0
        for lane in range(4):
            value = values[4 * w + lane]
            require(-128, value, 127, "LLR")
            word |= (value & 0xFF) << (8 * lane)
        words.append(word)
    return words


def unpack_llrs(words):
    return [signed8((word >> (8 * lane)) & 0xFF) for word in words for lane in range(4)]


def split_rails(samples):
    """Active and inactive rail of each channel for every sample, preamble first."""
    rails = ([], [])
    for index, word in enumerate(samples):
        rhcp_i, rhcp_q, lhcp_i, lhcp_q = unpack_sample(word)
        if index % 2 == 0:
            rails[0].append((rhcp_i, rhcp_q))
            rails[1].append((lhcp_i, lhcp_q))
        else:
            rails[0].append((rhcp_q, rhcp_i))
            rails[1].append((lhcp_q, lhcp_i))
    return rails


# CHANNEL ESTIMATE

@dataclass(frozen=True)
class Weights:
    g: int
    res: int
    W: int
    e: int


def correlation_sums(rails, references):
    C = P = R = 0
    for (active, inactive), (aref, bref) in zip(rails, references):
        C += active * aref + inactive * bref
        P += aref * aref + bref * bref
        R += active * active + inactive * inactive
    require(-(1 << 21), C, (1 << 21) - 1, "C")
    require(0, P, (1 << 20) - 1, "P")
    require(0, R, (1 << 22) - 1, "R")
    return C, P, R


def preamble_references(config):
    d = [symbol(config.pattern_bit(p)) for p in range(PREAMBLE_BITS)] + [0, 0]
    # Indices -1 and -2 land on the two trailing zeros, which stand for d_(-1) and d_(-2).
    return [(SYMBOL_UNIT * (2 * d[p] + d[p - 2]), SYMBOL_UNIT * d[p - 1])
            for p in range(PREAMBLE_BITS)]


def soft_references(priors, config):
    t = [clamp(2 * llr, -SYMBOL_UNIT, SYMBOL_UNIT) for llr in priors]
    t_before = [SYMBOL_UNIT * symbol(config.pattern_bit(62)),
                SYMBOL_UNIT * symbol(config.pattern_bit(63))]
    t = t_before + t
    return [(2 * t[k + 2] + t[k], t[k + 1]) for k in range(len(priors))]


def weights(C, P, R):
    if C <= 0 or P == 0:
        g = 0
    else:
        g = min(C * 2**11 // P, 4095)

    # g = 0 gives W = 0 even when R is 0 too, where the division has no value.
    if g == 0:
        return Weights(g=0, res=R, W=0, e=0)

    res = max(R - g * C // 2**11, 128)
    W = min(g * 2**11 // res, 4095)
    e = g * W // 2**12
    return Weights(g=g, res=res, W=W, e=e)


def segment_weights(pass_number, rails, config, priors):
    """Weights of both channels for each of the 32 segments."""
    if pass_number == 0:
        references = preamble_references(config)
        preamble = tuple(weights(*correlation_sums(rails[c][:PREAMBLE_BITS], references))
                         for c in (0, 1))
        return [preamble] * SEGMENTS

    references = soft_references(priors, config)
    result = []
    for j in range(SEGMENTS):
        first = j * SEGMENT_BITS
        last = first + SEGMENT_BITS
        result.append(tuple(
            weights(*correlation_sums(rails[c][PREAMBLE_BITS + first:PREAMBLE_BITS + last],
                                      references[first:last]))
            for c in (0, 1)))
    return result


# COMBINER AND BRANCH METRICS

def combine(weight_rhcp, weight_lhcp, rail_rhcp, rail_lhcp):
    zA = (weight_rhcp * rail_rhcp[0] + weight_lhcp * rail_lhcp[0]) >> 8
    zB = (weight_rhcp * rail_rhcp[1] + weight_lhcp * rail_lhcp[1]) >> 8
    require(-4096, zA, 4095, "zA")
    require(-4096, zB, 4095, "zB")
    return zA, zB


def weighted_prior(llr, weight):
    u = (llr * weight) >> 5
    require(-128, u, 127, "u")
    return u


def _branch_table():
    table = []
    for state in range(4):
        for bit in range(2):
            previous = state >> 1
            earlier = state & 1
            active = 2 * symbol(bit) + symbol(earlier)
            inactive = symbol(previous)
            table.append((active, inactive, symbol(bit)))
    return tuple(table)


# Branch 2 s + b leaves state s with bit b and enters state 2 b + (s >> 1).
BRANCHES = _branch_table()


def branch_metrics(zA, zB, E, u):
    gammas = []
    for active, inactive, d in BRANCHES:
        m = active * zA + inactive * zB + d * u
        if abs(active) == 3:
            m -= E
        require(-2**15, m, 16383, "m")
        gammas.append(max(m, -16384) + GAMMA_OFFSET)
    return gammas


# DETECTOR

def max_star(x, y, correction=CORRECTION):
    delta = abs(x - y)
    return max(x, y) + (correction[delta] if delta < len(correction) else 0)


def normalize(metrics):
    for metric in metrics:
        require(0, metric, METRIC_LIMIT - 1, "state metric")
    require(0, max(metrics) - min(metrics), METRIC_SPREAD - 1, "state metric spread")
    if all(metric & METRIC_TOP for metric in metrics):
        return [metric & ~METRIC_TOP for metric in metrics]
    return metrics


def forward_step(alpha, gamma, correction=CORRECTION):
    result = []
    for state in range(4):
        bit = state >> 1
        first = 2 * (state & 1)
        second = first + 1
        result.append(max_star(alpha[first] + gamma[2 * first + bit],
                               alpha[second] + gamma[2 * second + bit], correction))
    return normalize(result)


def backward_step(beta, gamma, correction=CORRECTION):
    result = []
    for state in range(4):
        result.append(max_star(beta[state >> 1] + gamma[2 * state],
                               beta[2 + (state >> 1)] + gamma[2 * state + 1], correction))
    return normalize(result)


def app_llr(alpha, gamma, beta, correction=CORRECTION):
    totals = []
    for bit in range(2):
        sums = [alpha[state] + gamma[2 * state + bit] + beta[2 * bit + (state >> 1)]
                for state in range(4)]
        for value in sums:
            require(0, value, APP_LIMIT - 1, "APP sum")
        total = max_star(max_star(sums[0], sums[1], correction),
                         max_star(sums[2], sums[3], correction), correction)
        require(0, total, APP_LIMIT - 1, "APP sum")
        totals.append(total)
    llr = totals[0] - totals[1]
    require(-(1 << 19), llr, (1 << 19) - 1, "APP LLR")
    return llr


def detect(gammas, initial_state, window_length=DEFAULT_WINDOW_LENGTH, correction=CORRECTION):
    """APP LLR of every bit of a trellis of any length, in windows of window_length bits."""
    length = len(gammas)

    alpha = [0, 0, 0, 0]
    alpha[initial_state] = METRIC_START
    alphas = []
    for gamma in gammas:
        alphas.append(alpha)
        alpha = forward_step(alpha, gamma, correction)

    llrs = [0] * length
    for start in range(0, length, window_length):
        end = min(start + window_length, length)

        beta = [0, 0, 0, 0]
        if end < length:
            for k in range(min(end + window_length, length) - 1, end - 1, -1):
                beta = backward_step(beta, gammas[k], correction)

        for k in range(end - 1, start - 1, -1):
            llrs[k] = app_llr(alphas[k], gammas[k], beta, correction)
            beta = backward_step(beta, gammas[k], correction)
    return llrs


# LLR SCALING

def scale_llr(app, u, scale):
    x = app - 2 * u
    return clamp((x * scale + 8) >> 4, -127, 127)


# PASS AND BLOCK

@dataclass
class PassResult:
    weights: list       # per segment, (RHCP, LHCP) Weights
    app: list           # A_k
    extrinsic: list     # X_k
    words: list


def pass_detail(pass_number, samples, config, priors=None,
                window_length=DEFAULT_WINDOW_LENGTH, correction=CORRECTION):
    if len(samples) != BLOCK_SAMPLES:
        raise ValueError(f"a block has {BLOCK_SAMPLES} samples, not {len(samples)}")
    if (pass_number == 0) != (priors is None):
        raise ValueError("pass 0 takes no priors and passes 1 to 4 need them")

    rails = split_rails(samples)
    llrs = [0] * CODEWORD_BITS if priors is None else unpack_llrs(priors)
    segments = segment_weights(pass_number, rails, config, llrs)
    prior_weight = config.weight(pass_number)

    # COMBINER
    gammas = []
    weighted = []
    for k in range(CODEWORD_BITS):
        rhcp, lhcp = segments[k // SEGMENT_BITS]
        zA, zB = combine(rhcp.W, lhcp.W,
                         rails[0][PREAMBLE_BITS + k], rails[1][PREAMBLE_BITS + k])
        u = weighted_prior(llrs[k], prior_weight)
        weighted.append(u)
        gammas.append(branch_metrics(zA, zB, rhcp.e + lhcp.e, u))

    # DETECTOR AND SCALING
    app = detect(gammas, config.initial_state, window_length, correction)
    extrinsic = [scale_llr(a, u, config.scale) for a, u in zip(app, weighted)]
    return PassResult(segments, app, extrinsic, pack_llrs(extrinsic))


def run_pass(pass_number, samples, config, priors=None, window_length=DEFAULT_WINDOW_LENGTH):
    """The 512 extrinsic words of one pass, bit 4w in bits 7:0 of word w."""
    return pass_detail(pass_number, samples, config, priors, window_length).words


class DecoderStandIn:
    """Deterministic stand-in for the LDPC decoder, which knows the true bits.

    Each prior is half the bit's last extrinsic value plus the true symbol times
    a confidence that rises from 4 to 88 over passes 1 to 4, saturated to 8 bits,
    with the symbol inverted on a fixed sparse set of about eight bits a pass.
    """

    CONFIDENCE = (0, 4, 16, 40, 88)

    def __init__(self, bits, silent_pass=None):
        self.bits = bits
        self.silent_pass = silent_pass   # this pass gets all-zero priors

    def wrong(self, k, pass_number):
        return (37 * k + 11 * pass_number) % 251 == 0

    def __call__(self, pass_number, extrinsic_words):
        if pass_number == self.silent_pass:
            return [0] * WORDS
        confidence = self.CONFIDENCE[pass_number]
        priors = []
        for k, value in enumerate(unpack_llrs(extrinsic_words)):
            d = symbol(self.bits[k])
            if self.wrong(k, pass_number):
                d = -d
            priors.append(clamp((value >> 1) + confidence * d, -128, 127))
        return pack_llrs(priors)


@dataclass
class BlockResult:
    priors: list        # passes 1 to 4, 512 words each
    passes: list        # passes 0 to 4, PassResult each

    @property
    def extrinsic(self):
        return [result.words for result in self.passes]


def run_block(samples, config, decoder, window_length=DEFAULT_WINDOW_LENGTH):
    passes = [pass_detail(0, samples, config, None, window_length)]
    priors = []
    for pass_number in range(1, PASSES):
        priors.append(decoder(pass_number, passes[-1].words))
        passes.append(pass_detail(pass_number, samples, config, priors[-1], window_length))
    return BlockResult(priors, passes)


# CHANNEL

@dataclass(frozen=True)
class Channel:
    gain: float                 # unit amplitude at block start, in multiples of 32 LSB
    snr_db: float = None        # 32 |gain| over noise deviation per rail; None is noiseless
    drift: float = 0.1          # peak relative gain change over the block

    @property
    def noise(self):
        if self.snr_db is None:
            return 0.0
        return SYMBOL_UNIT * abs(self.gain) / 10 ** (self.snr_db / 20)


def generate_block(seed, config, rhcp, lhcp):
    """Random codeword bits and the block's 2,112 smp_data words, preamble first."""
    generator = random.Random(seed)
    bits = [generator.getrandbits(1) for _ in range(CODEWORD_BITS)]

    # The two bits ahead of the preamble stand for the end of the previous block.
    lead = [generator.getrandbits(1) for _ in range(2)]
    stream = lead + [config.pattern_bit(p) for p in range(PREAMBLE_BITS)] + bits
    d = [symbol(bit) for bit in stream]

    phases = [generator.uniform(0.0, 2.0 * math.pi) for _ in (rhcp, lhcp)]
    samples = []
    for index in range(BLOCK_SAMPLES):
        n = index + 2
        active = 2 * d[n] + d[n - 2]
        inactive = d[n - 1]
        values = []
        for channel, phase in zip((rhcp, lhcp), phases):
            gain = channel.gain * (1.0 + channel.drift * math.sin(phase + math.pi * index / BLOCK_SAMPLES))
            amplitude = SYMBOL_UNIT * gain
            rails = []
            for level in (active, inactive):
                value = amplitude * level + generator.gauss(0.0, channel.noise)
                rails.append(clamp(math.floor(value + 0.5), -128, 127))
            if index % 2 == 0:
                values.extend(rails)
            else:
                values.extend(reversed(rails))
        samples.append(pack_sample(*values))
    return bits, samples


def bit_errors(bits, llrs):
    """Hard-decision errors, a zero LLR counting as bit 0."""
    return sum(int(llr < 0) != bit for llr, bit in zip(llrs, bits))
