import random
from collections import deque
from dataclasses import dataclass, field, replace

import numpy as np

# CONSTANTS

POLARIZATIONS = 3
RING_WORDS = 768
WINDOW_WORDS = 128
WINDOW_SAMPLES = 4 * WINDOW_WORDS
COUNT_CAP = 128
TAPS = 8
COLUMNS = 12
WEIGHT_WORDS = 256
WEIGHT_BYTES = TAPS * COLUMNS
SIDE_WORDS = 512
MAX_LAYERS = 5
READOUT_BEATS = 1 + POLARIZATIONS * WINDOW_WORDS // 2
TRIGGER_LATENCY = 8

TAKEN = 0
BUSY = 1
STALE = 2
DISABLED = 3


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ceil_div(a, b):
    return -(-a // b)


# CONFIGURATION

@dataclass
class Layer:
    cin: int
    cout: int
    stride: int
    pad: int
    lin: int
    lout: int
    wbase: int
    mult: int = 0
    shift: int = 0
    relu: bool = False

    def input_words(self):
        return self.cin * ceil_div(self.lin, 8)

    def output_words(self):
        return self.cout * ceil_div(self.lout, 8)

    def weight_words(self):
        return ceil_div(self.cout, COLUMNS) * self.cin

    def macs(self):
        return self.cin * TAPS * self.cout * self.lout

    def array_cycles(self):
        return self.weight_words() * ceil_div(self.lout, 8) * 8


@dataclass
class Config:
    enable: bool = True
    accept_all: bool = False
    in_shift: int = 0
    pt_pairs: int = 4
    coinc_count: int = 1
    coinc_window: int = 1
    pt_pre: int = 64
    pt_thresh: tuple = (0xFFFFFFFF,) * POLARIZATIONS
    score_thresh: int = 0
    num_layers: int = 5
    layers: list = field(default_factory=list)

    def effective_pairs(self):
        return min(16, max(2, self.pt_pairs))

    def effective_count(self):
        return self.coinc_count & 3 or 1

    def effective_window(self):
        return self.coinc_window & 15 or 1


# REGISTER MAP

ADDR_CTRL = 0x0004
ADDR_STATUS = 0x0008
ADDR_IN_SHIFT = 0x000C
ADDR_PT_PAIRS = 0x0010
ADDR_PT_COINC = 0x0014
ADDR_PT_PRE = 0x0018
ADDR_PT_THRESH = 0x0020
ADDR_SCORE_THRESH = 0x0030
ADDR_NUM_LAYERS = 0x0034
ADDR_DESC = 0x0100
ADDR_WEIGHT = 0x8000


def descriptor_fields(layer):
    shape = (layer.cin & 0x7F) | (layer.cout & 0x7F) << 8 | (layer.stride & 7) << 16 | (layer.pad & 7) << 20
    length = (layer.lin & 0x3FF) | (layer.lout & 0x3FF) << 16
    weight = layer.wbase & 0xFF
    quant = (layer.mult & 0xFF) | (layer.shift & 0x1F) << 8 | int(layer.relu) << 16
    return shape, length, weight, quant


def register_writes(config):
    writes = [
        (ADDR_IN_SHIFT, config.in_shift & 7),
        (ADDR_PT_PAIRS, config.pt_pairs & 0x1F),
        (ADDR_PT_COINC, (config.coinc_count & 3) | (config.coinc_window & 15) << 8),
        (ADDR_PT_PRE, config.pt_pre & 0x7F),
    ]
    for p in range(POLARIZATIONS):
        writes.append((ADDR_PT_THRESH + 4 * p, config.pt_thresh[p] & 0xFFFFFFFF))
    writes.append((ADDR_SCORE_THRESH, config.score_thresh & 0xFFFFFF))
    writes.append((ADDR_NUM_LAYERS, config.num_layers & 7))
    for l, layer in enumerate(config.layers):
        for offset, value in enumerate(descriptor_fields(layer)):
            writes.append((ADDR_DESC + 16 * l + 4 * offset, value))
    writes.append((ADDR_CTRL, int(config.enable) | int(config.accept_all) << 1))
    return writes


def weight_writes(weights, words):
    writes = []
    for t in range(words):
        for j in range(WEIGHT_BYTES // 4):
            data = int.from_bytes(bytes(weights[t, 4 * j:4 * j + 4].astype(np.uint8)), "little")
            writes.append((ADDR_WEIGHT + 128 * t + 4 * j, data))
    return writes


# ADC PAIRS

def pack_adc(pairs):
    data = 0
    for p, (early, late) in enumerate(pairs):
        data |= (early & 0xFFF) << 24 * p | (late & 0xFFF) << 24 * p + 12
    return data


def unpack_adc(data):
    return [(signed(data >> 24 * p, 12), signed(data >> 24 * p + 12, 12)) for p in range(POLARIZATIONS)]


# PRE-TRIGGER

class PreTrigger:

    def __init__(self, config):
        self.length = 2 * config.effective_pairs()
        self.thresh = [t & 0xFFFFFFFF for t in config.pt_thresh]
        self.count = config.effective_count()
        self.window = config.effective_window()
        self.squares = [deque([0] * self.length, maxlen=self.length) for _ in range(POLARIZATIONS)]
        self.energy = [0] * POLARIZATIONS
        self.held_until = [-1] * POLARIZATIONS
        self.held_before = 0

    def step(self, cycle, pairs):
        if pairs is not None:
            for p in range(POLARIZATIONS):
                for sample in pairs[p]:
                    self.energy[p] += sample * sample - self.squares[p][0]
                    self.squares[p].append(sample * sample)
                if self.energy[p] > self.thresh[p]:
                    self.held_until[p] = cycle + self.window - 1
        held = [self.held_until[p] >= cycle for p in range(POLARIZATIONS)]
        number = sum(held)
        candidate = number >= self.count and self.held_before < self.count
        self.held_before = number
        if not candidate:
            return None
        return sum(1 << p for p in range(POLARIZATIONS) if held[p])


# TRACE RING AND WINDOW EVENTS

@dataclass
class Candidate:
    cycle: int
    pair: int
    word: int
    pol: int
    count: int
    outcome: int = TAKEN
    forced: bool = False


@dataclass
class Window:
    candidate: Candidate
    first_word: int
    first_position: int
    counters: tuple
    pt_pre: int
    freeze_cycle: int = None
    release_cycle: int = None
    words: list = None
    result: object = None
    beats: list = None


class Recorder:

    def __init__(self, config, weights=None, releases=()):
        self.config = config
        self.weights = weights
        self.releases = list(releases)
        self.pretrigger = PreTrigger(config)
        self.ring = [[None] * RING_WORDS for _ in range(POLARIZATIONS)]
        self.positions = []
        self.counts = []
        self.planned = (0, 0)
        self.pairs = 0
        self.pending = None
        self.candidates = []
        self.windows = []
        self.held = None
        self.counter = dict(cand=0, busy=0, stale=0, taken=0, accept=0, reject=0)
        self.last_score = 0
        self.desc_error = False

    def frozen(self):
        return self.held is not None and self.held.freeze_cycle is not None

    # The writer places the next word, and decides whether it jumps over the frozen window, when it
    # writes the word before.
    def next_place(self):
        return self.planned

    def plan_next(self):
        position = (self.positions[-1] + 1) % RING_WORDS
        if self.frozen() and position == self.held.first_position:
            self.planned = ((position + WINDOW_WORDS) % RING_WORDS, 0)
        else:
            self.planned = (position, min(COUNT_CAP, self.counts[-1] + 1))

    # releases[i] is the cycle whose edge releases window i. A candidate from that cycle on is taken,
    # so its coincidence stage comes at least six cycles after the release.
    def release_due(self, cycle):
        index = len(self.windows) - 1
        if self.held is None or index >= len(self.releases) or self.releases[index] is None:
            return
        if cycle >= self.releases[index]:
            if not self.frozen():
                raise ModelError("window %d released before it was frozen" % index)
            self.held.release_cycle = cycle
            self.held = None

    def write_word(self, cycle, samples):
        k = len(self.positions)
        position, count = self.next_place()
        if self.frozen() and (position - self.held.first_position) % RING_WORDS < WINDOW_WORDS:
            raise ModelError("word %d would overwrite the frozen window" % k)
        tag = (2 * k) & 0xFFFF
        for p in range(POLARIZATIONS):
            word = tag << 48
            for i, sample in enumerate(samples[p]):
                word |= (sample & 0xFFF) << 12 * i
            self.ring[p][position] = word
        self.positions.append(position)
        self.counts.append(count)
        window = self.held
        if window is not None and window.freeze_cycle is None and k == window.first_word + WINDOW_WORDS - 1:
            window.freeze_cycle = cycle
            self.freeze(window)
        self.plan_next()

    def freeze(self, window):
        start = window.first_position
        window.words = [[self.ring[p][(start + i) % RING_WORDS] for i in range(WINDOW_WORDS)]
                        for p in range(POLARIZATIONS)]
        if self.weights is None:
            return
        window.result = classify(window.words, self.config, self.weights)
        result = window.result
        if result.error:
            self.desc_error = True
            return
        self.last_score = result.score
        if result.accept:
            self.counter["accept"] += 1
            window.beats = readout_beats(window, result.score)
        else:
            self.counter["reject"] += 1

    # before is the number of pairs taken ahead of the candidate's cycle, so the candidate
    # word is the word of that cycle's pair, or without one the word that the next pair enters.
    def take_or_drop(self, cycle, pol, before, forced=False):
        k = before // 2
        if k < len(self.positions):
            position, count = self.positions[k], self.counts[k]
        else:
            position, count = self.next_place()
        candidate = Candidate(cycle, before, k, pol, count, forced=forced)
        self.candidates.append(candidate)
        self.counter["cand"] += 1
        if not self.config.enable:
            candidate.outcome = DISABLED
        elif self.held is not None:
            candidate.outcome = BUSY
            self.counter["busy"] += 1
        elif count < self.config.pt_pre:
            candidate.outcome = STALE
            self.counter["stale"] += 1
        else:
            self.counter["taken"] += 1
            counters = (self.counter["taken"], self.counter["busy"], self.counter["stale"])
            first = (position - self.config.pt_pre) % RING_WORDS
            window = Window(candidate, k - self.config.pt_pre, first, counters, self.config.pt_pre)
            self.windows.append(window)
            self.held = window
            if window.first_word + WINDOW_WORDS <= len(self.positions):
                window.freeze_cycle = cycle
                self.freeze(window)

    # A forced candidate joins the coincidence stage with the pair of its cycle. It is the
    # coincidence candidate of that cycle if there is one, and else a candidate of its own with
    # trig_pol 0.
    def step(self, cycle, valid, data, forced=False):
        self.release_due(cycle)
        before = self.pairs
        pairs = unpack_adc(data) if valid else None
        if valid:
            if self.pairs % 2 == 0:
                self.pending = pairs
            else:
                samples = [self.pending[p] + pairs[p] for p in range(POLARIZATIONS)]
                self.write_word(cycle, samples)
            self.pairs += 1
        pol = self.pretrigger.step(cycle, pairs)
        if pol is not None:
            self.take_or_drop(cycle, pol, before)
        elif forced:
            self.take_or_drop(cycle, 0, before, forced=True)

    def run(self, stream, forced=()):
        forced = set(forced)
        for cycle, (valid, data) in enumerate(stream):
            self.step(cycle, valid, data, cycle in forced)
        return self


def run_stream(stream, config, weights=None, releases=(), forced=()):
    return Recorder(config, weights, releases).run(stream, forced)


# WINDOW TO INT8

def window_int8(words, in_shift):
    channels = np.zeros((POLARIZATIONS, WINDOW_SAMPLES), dtype=np.int64)
    for p in range(POLARIZATIONS):
        for j, word in enumerate(words[p]):
            for i in range(4):
                sample = signed(word >> 12 * i, 12) >> in_shift
                channels[p, 4 * j + i] = min(127, max(-127, sample))
    return channels


# ACTIVATION MEMORY

class ActivationMemory:

    def __init__(self):
        self.data = np.zeros((2, SIDE_WORDS, 8), dtype=np.int64)
        self.written = np.zeros((2, SIDE_WORDS), dtype=bool)

    def write_channels(self, side, values, length):
        words = ceil_div(length, 8)
        for c in range(values.shape[0]):
            row = np.zeros(words * 8, dtype=np.int64)
            row[:length] = values[c, :length]
            base = c * words
            self.data[side, base:base + words] = row.reshape(words, 8)
            self.written[side, base:base + words] = True

    def read_channels(self, side, channels, length):
        words = ceil_div(length, 8)
        if not self.written[side, :channels * words].all():
            raise ModelError("layer reads activation words that no earlier step wrote")
        return self.data[side, :channels * words].reshape(channels, words * 8)[:, :length]


# CLASSIFIER

def descriptor_error(config):
    if not 1 <= config.num_layers <= MAX_LAYERS:
        return "NUM_LAYERS %d" % config.num_layers
    for l in range(config.num_layers):
        layer = config.layers[l] if l < len(config.layers) else Layer(0, 0, 0, 0, 0, 0, 0)
        checks = [
            (layer.cin < 2 or layer.cin > 64, "Cin %d" % layer.cin),
            (layer.cout == 0, "Cout 0"),
            (layer.stride == 0 or layer.stride > 4, "stride %d" % layer.stride),
            (layer.pad > 7, "pad %d" % layer.pad),
            (layer.lin == 0 or layer.lin > 512, "Lin %d" % layer.lin),
            (layer.lout == 0 or layer.lout > 512, "Lout %d" % layer.lout),
            (layer.input_words() > SIDE_WORDS, "input words %d" % layer.input_words()),
            (layer.output_words() > SIDE_WORDS, "output words %d" % layer.output_words()),
            (layer.wbase + layer.weight_words() > WEIGHT_WORDS, "weights end beyond word 255"),
        ]
        for failed, reason in checks:
            if failed:
                return "layer %d: %s" % (l, reason)
    return None


def layer_weights(weights, layer):
    w = np.zeros((layer.cout, layer.cin, TAPS), dtype=np.int64)
    for co in range(layer.cout):
        for ci in range(layer.cin):
            word = layer.wbase + (co // COLUMNS) * layer.cin + ci
            for k in range(TAPS):
                w[co, ci, k] = weights[word, k * COLUMNS + co % COLUMNS]
    return w


def convolve(a, w, layer):
    padded = np.zeros((layer.cin, layer.pad + (layer.lout - 1) * layer.stride + TAPS), dtype=np.int64)
    valid = min(layer.lin, padded.shape[1] - layer.pad)
    padded[:, layer.pad:layer.pad + valid] = a[:, :valid]
    positions = np.arange(layer.lout)[:, None] * layer.stride + np.arange(TAPS)[None, :]
    taps = padded[:, positions]
    return np.einsum("oik,ixk->ox", w, taps)


def requantize(acc, layer):
    rounding = 1 << (layer.shift - 1) if layer.shift else 0
    r = (acc * layer.mult + rounding) >> layer.shift
    return np.clip(r, 0 if layer.relu else -127, 127)


@dataclass
class Result:
    error: str = None
    score: int = None
    accept: bool = False
    window: object = None
    accumulators: list = field(default_factory=list)
    outputs: list = field(default_factory=list)


def classify(words, config, weights):
    result = Result()
    result.window = window_int8(words, config.in_shift)
    result.error = descriptor_error(config)
    if result.error:
        return result

    memory = ActivationMemory()
    memory.write_channels(0, result.window, WINDOW_SAMPLES)
    for l in range(config.num_layers):
        layer = config.layers[l]
        side = l % 2
        a = memory.read_channels(side, layer.cin, layer.lin)
        acc = convolve(a, layer_weights(weights, layer), layer)
        if np.abs(acc).max(initial=0) >= 1 << 23:
            raise ModelError("layer %d accumulator beyond 24 bits" % l)
        result.accumulators.append(acc)
        if l == config.num_layers - 1:
            break
        out = requantize(acc, layer)
        result.outputs.append(out)
        memory.write_channels(1 - side, out, layer.lout)

    result.score = int(result.accumulators[-1][0, 0])
    threshold = signed(config.score_thresh, 24)
    result.accept = bool(config.accept_all) or result.score > threshold
    return result


def network_macs(config):
    return sum(config.layers[l].macs() for l in range(config.num_layers))


def network_cycles(config, copy=200, change=40):
    array = sum(config.layers[l].array_cycles() for l in range(config.num_layers))
    return array, array + copy + change * config.num_layers


# READOUT

def trigger_word(window, score):
    taken, busy, stale = window.counters
    word = window.candidate.word * 2 & 0xFFFF
    word |= (window.candidate.pol & 7) << 16
    word |= (score & 0xFFFFFF) << 24
    word |= (taken & 0xFFFF) << 48
    word |= (busy & 0xFFFF) << 64
    word |= (stale & 0xFFFF) << 80
    word |= (window.pt_pre & 0x7F) << 96
    return word


def readout_beats(window, score):
    flat = [word for p in range(POLARIZATIONS) for word in window.words[p]]
    beats = [trigger_word(window, score)]
    for b in range(1, READOUT_BEATS):
        beats.append(flat[2 * (b - 1)] | flat[2 * (b - 1) + 1] << 64)
    return beats


# REFERENCE NETWORK

REFERENCE_SEED = 0x6B74
REFERENCE_LAYERS = [
    Layer(cin=3, cout=24, stride=4, pad=2, lin=512, lout=128, wbase=0, mult=170, shift=14, relu=True),
    Layer(cin=24, cout=24, stride=1, pad=3, lin=128, lout=128, wbase=6, mult=225, shift=17, relu=True),
    Layer(cin=24, cout=48, stride=2, pad=3, lin=128, lout=64, wbase=54, mult=192, shift=17, relu=True),
    Layer(cin=48, cout=12, stride=2, pad=3, lin=64, lout=32, wbase=150, mult=251, shift=18, relu=True),
    Layer(cin=48, cout=1, stride=1, pad=0, lin=8, lout=1, wbase=198),
]


def random_weights(seed, words):
    generator = random.Random(seed)
    weights = np.zeros((WEIGHT_WORDS, WEIGHT_BYTES), dtype=np.int64)
    for t in range(words):
        weights[t] = [signed(generator.getrandbits(8), 8) for _ in range(WEIGHT_BYTES)]
    return weights


def reference_weights():
    words = REFERENCE_LAYERS[-1].wbase + REFERENCE_LAYERS[-1].weight_words()
    return random_weights(REFERENCE_SEED, words), words


def reference_layers():
    return [replace(layer) for layer in REFERENCE_LAYERS]
