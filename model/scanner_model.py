from dataclasses import dataclass

import numpy as np

from twiddle_words import table_words

POINTS = 2048
STAGES = 11
CHAINS = 4
CHANNELS = 64
BINS = 64
COS_45 = 0x5A82
CODE_MAX = 65535
DC_HIGH_SCALE = 1024
DC_LOW_SCALE = 425


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def cos_field(word):
    return signed16(word >> 16)


def sin_field(word):
    return signed16(word & 0xFFFF)


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# twiddle derivation

def twiddle(k, words):
    """cos and sin codes of W^k; None for the bypassed factors k = 0 and 512."""
    if k in (0, 512):
        return None
    if k < 256:
        return cos_field(words[k]), sin_field(words[k])
    if k == 256:
        return COS_45, COS_45
    if k < 512:
        return sin_field(words[512 - k]), cos_field(words[512 - k])
    if k < 768:
        return -sin_field(words[k - 512]), cos_field(words[k - 512])
    if k == 768:
        return -COS_45, COS_45
    return -cos_field(words[1024 - k]), sin_field(words[1024 - k])


def window_cosine(n, words):
    folded = n if n <= 1024 else POINTS - n
    if folded == 1024:
        return -32768
    if folded == 0:
        return 32767
    if folded == 512:
        return 0
    return twiddle(folded, words)[0]


def window_code(n, words):
    return min(65535, 32768 - window_cosine(n, words))


def window(samples, words):
    codes = np.array([window_code(n, words) for n in range(POINTS)], dtype=np.int64)
    return (samples.astype(np.int64) * codes + 2048) >> 12


# transform

def saturate(values):
    return np.clip(values, -32768, 32767)


def twiddle_arrays(words):
    cosines = np.zeros(1024, dtype=np.int64)
    sines = np.zeros(1024, dtype=np.int64)
    for k in range(1024):
        factor = twiddle(k, words)
        if factor is not None:
            cosines[k], sines[k] = factor
    return cosines, sines


def butterfly(a_re, a_im, b_re, b_im, k, cosines, sines):
    """Top and bottom outputs of radix-2 butterflies with twiddle index k (arrays)."""
    d_re = a_re - b_re
    d_im = a_im - b_im
    top_re = saturate((a_re + b_re + 1) >> 1)
    top_im = saturate((a_im + b_im + 1) >> 1)

    c = cosines[k]
    s = sines[k]
    bottom_re = (d_re * c + d_im * s + 32768) >> 16
    bottom_im = (d_im * c - d_re * s + 32768) >> 16

    # factors 1 and -j bypass the multiplier
    bottom_re = np.where(k == 0, (d_re + 1) >> 1, bottom_re)
    bottom_im = np.where(k == 0, (d_im + 1) >> 1, bottom_im)
    bottom_re = np.where(k == 512, (d_im + 1) >> 1, bottom_re)
    bottom_im = np.where(k == 512, (-d_re + 1) >> 1, bottom_im)

    return top_re, top_im, saturate(bottom_re), saturate(bottom_im)


def transform(real, imag, words):
    """In-place DIF transform of one chain; returns the arrays in position order."""
    real = real.astype(np.int64).copy()
    imag = imag.astype(np.int64).copy()
    cosines, sines = twiddle_arrays(words)
    index = np.arange(1024)

    for stage in range(STAGES):
        span = 1024 >> stage
        top = 2 * span * (index // span) + index % span
        bottom = top + span
        k = (index % span) << stage
        real[top], imag[top], real[bottom], imag[bottom] = butterfly(
            real[top], imag[top], real[bottom], imag[bottom], k, cosines, sines)

    return real, imag


BIT_REVERSED = np.array([bit_reverse(k, STAGES) for k in range(POINTS)])


def bin_power(real, imag, words):
    """Power of FFT bins 0 to 2047 of one chain, from its raw 12-bit samples."""
    position_re, position_im = transform(window(real, words), window(imag, words), words)
    spectrum_re = position_re[BIT_REVERSED]
    spectrum_im = position_im[BIT_REVERSED]
    return spectrum_re * spectrum_re + spectrum_im * spectrum_im


# log code and fold

def log_code(total):
    total = int(total)
    if total == 0:
        return 0
    exponent = total.bit_length() - 1
    return exponent * 1024 + (((total - (1 << exponent)) << 10) >> exponent)


def map_sums(powers):
    """Power sums of the 256 map bins of each half, upper half first, with the dc bins left out."""
    total = np.sum(powers, axis=0)

    # receiver dc offset sits in fft bins 2047, 0 and 1
    total = total.copy()
    total[[2047, 0, 1]] = 0

    upper = total[:1024].reshape(256, 4).sum(axis=1)
    lower = total[1024:].reshape(256, 4).sum(axis=1)
    return upper, lower


def fold(powers, segment):
    """Codes of the segment's eight channels as {channel: 64 codes}."""
    upper, lower = map_sums(powers)
    upper_codes = [log_code(value) for value in upper]
    lower_codes = [log_code(value) for value in lower]
    upper_codes[0] = min(CODE_MAX, upper_codes[0] + DC_HIGH_SCALE)
    lower_codes[255] = min(CODE_MAX, lower_codes[255] + DC_LOW_SCALE)

    codes = {}
    for quarter in range(4):
        codes[8 * segment + quarter] = lower_codes[64 * quarter:64 * quarter + 64]
        codes[8 * segment + 4 + quarter] = upper_codes[64 * quarter:64 * quarter + 64]
    return codes


def average(previous, code, weight):
    half = (1 << (weight - 1)) if weight >= 1 else 0
    return previous + ((code - previous + half) >> weight)


# spur detection and tracking

def spur_candidate(codes, threshold):
    """(bin, code) of the channel's candidate, or None."""
    best = None
    for quarter in range(4):
        group = codes[16 * quarter:16 * quarter + 16]
        floor = sum(group) // 16
        for offset, code in enumerate(group):
            if code - floor >= threshold and (best is None or code > best[1]):
                best = (16 * quarter + offset, code)
    return best


def spur_entry(channel, bin_index, level, hits, age):
    return (1 << 27) | (channel << 21) | (bin_index << 15) | (level << 7) | (hits << 3) | age


def spur_fields(entry):
    return {
        "valid": entry >> 27 & 1,
        "channel": entry >> 21 & 0x3F,
        "bin": entry >> 15 & 0x3F,
        "level": entry >> 7 & 0xFF,
        "hits": entry >> 3 & 0xF,
        "age": entry & 0x7,
    }


def spur_update(entry, channel, candidate, age_limit):
    limit = max(1, age_limit)
    fields = spur_fields(entry)

    if not fields["valid"]:
        if candidate is None:
            return entry
        return spur_entry(channel, candidate[0], candidate[1] >> 8, 1, 0)

    if candidate is not None:
        bin_index, code = candidate
        level = code >> 8
        if bin_index == fields["bin"]:
            return spur_entry(channel, bin_index, level, min(15, fields["hits"] + 1), 0)
        if level > fields["level"]:
            return spur_entry(channel, bin_index, level, 1, 0)

    age = fields["age"] + 1
    if age >= limit:
        return 0
    return spur_entry(channel, fields["bin"], fields["level"], fields["hits"], age)


# planner and command

def plan(codes, notch_threshold, backoff_reference):
    mean = sum(codes) // BINS
    ranked = sorted(range(BINS), key=lambda b: (-codes[b], b))[:4]
    notches = [(b, codes[b] - mean >= notch_threshold) for b in ranked]
    peak = codes[ranked[0]]
    backoff = min(255, max(0, peak - backoff_reference) // 64)
    return mean, backoff, notches


def encode_command(band, channel, no_data=False, mean=0, backoff=0, notches=()):
    command = (band << 6) | channel
    if no_data:
        return command | (1 << 8)
    for index, (bin_index, valid) in enumerate(notches):
        if valid:
            command |= 1 << (12 + index)
            command |= bin_index << (40 + 6 * index)
    return command | (backoff << 16) | (mean << 24)


# scan state

@dataclass
class Config:
    average_weight: int = 3
    notch_threshold: int = 0x0D49
    spur_threshold: int = 0x0D49
    backoff_reference: int = 0x6000
    spur_age_limit: int = 4


class ScanState:
    def __init__(self, config=None, words=None):
        self.words = words if words is not None else table_words()
        self.config = config if config is not None else Config()
        self.config_valid = True
        self.clear_running = False
        self.band = None
        self.powers = None
        self.clear()

    def clear(self):
        self.maps = np.zeros((CHANNELS, BINS), dtype=np.int64)
        self.measured = [False] * CHANNELS
        self.spurs = [0] * CHANNELS

    def reset(self):
        self.clear()
        self.band = None
        self.config_valid = False

    def configure(self, config):
        self.config = config
        self.config_valid = True

    def start(self, band):
        if band != self.band:
            self.clear()
            self.band = band

    def scan(self, band, segment, real, imag):
        """One complete scan; real and imag hold each chain's 2048 samples as rows."""
        self.start(band)
        self.powers = np.array([bin_power(real[c], imag[c], self.words) for c in range(CHAINS)])
        codes = fold(self.powers, segment)

        for channel, channel_codes in codes.items():
            for bin_index, code in enumerate(channel_codes):
                if self.measured[channel]:
                    self.maps[channel, bin_index] = average(
                        int(self.maps[channel, bin_index]), code, self.config.average_weight)
                else:
                    self.maps[channel, bin_index] = code
        for channel in codes:
            self.measured[channel] = True

        for channel in codes:
            codes_now = [int(c) for c in self.maps[channel]]
            candidate = spur_candidate(codes_now, self.config.spur_threshold)
            self.spurs[channel] = spur_update(self.spurs[channel], channel, candidate,
                                              self.config.spur_age_limit)
        return codes

    def select(self, band, channel):
        no_data = (not self.config_valid or self.clear_running or self.band is None
                   or band != self.band or not self.measured[channel])
        if no_data:
            return encode_command(band, channel, no_data=True)
        mean, backoff, notches = plan([int(c) for c in self.maps[channel]],
                                      self.config.notch_threshold, self.config.backoff_reference)
        return encode_command(band, channel, mean=mean, backoff=backoff, notches=notches)

    def map_memory(self):
        """The 1024 words of the four map macros, macro by macro."""
        memory = [0] * 1024
        for macro in range(4):
            for channel in range(CHANNELS):
                for high in range(4):
                    word = 0
                    for i in range(4):
                        word |= int(self.maps[channel, 16 * high + 4 * macro + i]) << (16 * i)
                    memory[256 * macro + 4 * channel + high] = word
        return memory


# front-end data

def pack_samples(real, imag):
    """fe_data words for n = 0 to 2047 from each chain's 12-bit I and Q."""
    words = []
    for n in range(POINTS):
        word = 0
        for c in range(CHAINS):
            word |= (int(real[c][n]) & 0xFFF) << (24 * c)
            word |= (int(imag[c][n]) & 0xFFF) << (24 * c + 12)
        words.append(word)
    return words


def tone(level_dbfs, frequency_bin, phase=0.0):
    """Complex tone at an FFT bin (fractional allowed), level against 2047."""
    amplitude = 2047 * 10 ** (level_dbfs / 20)
    n = np.arange(POINTS)
    return amplitude * np.exp(1j * (2 * np.pi * frequency_bin * n / POINTS + phase))


def noise(level_dbfs, rng):
    rms = 2047 * 10 ** (level_dbfs / 20)
    return rms / np.sqrt(2) * (rng.standard_normal(POINTS) + 1j * rng.standard_normal(POINTS))


def quantize(signal):
    """Rounded and clipped 12-bit I and Q of a complex signal."""
    real = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    imag = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return real, imag
