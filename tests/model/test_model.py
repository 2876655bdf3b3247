import filecmp
import os
import random
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
import gen_cases  # noqa: E402
import kiewa_model as km  # noqa: E402


# DIRECT LOOP REFERENCE

def direct_classify(samples, config, weights):
    side = [dict(), dict()]
    for p in range(3):
        for j in range(64):
            side[0][64 * p + j] = [min(127, max(-127, samples[p][8 * j + i] >> config.in_shift)) for i in range(8)]

    for l in range(config.num_layers):
        layer = config.layers[l]
        source = side[l % 2]
        per_in = (layer.lin + 7) // 8
        per_out = (layer.lout + 7) // 8

        def a(ci, position):
            if position < 0 or position >= layer.lin:
                return 0
            return source[ci * per_in + position // 8][position % 8]

        def w(co, ci, k):
            return int(weights[layer.wbase + (co // 12) * layer.cin + ci][k * 12 + co % 12])

        acc = [[sum(w(co, ci, k) * a(ci, x * layer.stride + k - layer.pad)
                    for ci in range(layer.cin) for k in range(8))
                for x in range(layer.lout)] for co in range(layer.cout)]
        if l == config.num_layers - 1:
            return acc[0][0], acc

        target = side[1 - l % 2]
        for co in range(layer.cout):
            for j in range(per_out):
                word = []
                for i in range(8):
                    x = 8 * j + i
                    if x >= layer.lout:
                        word.append(0)
                        continue
                    r = acc[co][x] * layer.mult + (2 ** (layer.shift - 1) if layer.shift else 0)
                    r = r // 2 ** layer.shift
                    word.append(min(127, max(0 if layer.relu else -127, r)))
                target[co * per_out + j] = word


def words_from_samples(samples):
    words = []
    for p in range(3):
        row = []
        for j in range(128):
            word = (8 * j) << 48
            for i in range(4):
                word |= (samples[p][4 * j + i] & 0xFFF) << 12 * i
            row.append(word)
        words.append(row)
    return words


def random_samples(generator):
    return [[generator.randint(-2048, 2047) for _ in range(512)] for _ in range(3)]


# CONVOLUTION ARITHMETIC

@pytest.mark.parametrize("seed", [1, 2, 3])
def test_conv_matches_direct_loops(seed):
    generator = random.Random(seed)
    layers = [
        km.Layer(cin=3, cout=14, stride=generator.randint(3, 4), pad=generator.randint(0, 7),
                 lin=512, lout=37, wbase=0, mult=generator.randint(1, 255), shift=generator.randint(10, 14),
                 relu=bool(seed % 2)),
        km.Layer(cin=14, cout=13, stride=generator.randint(1, 2), pad=7, lin=37, lout=21, wbase=6,
                 mult=generator.randint(1, 255), shift=generator.choice([0, 9, 12]), relu=False),
        km.Layer(cin=13, cout=3, stride=3, pad=2, lin=21, lout=5, wbase=40),
    ]
    config = km.Config(in_shift=generator.randint(0, 7), num_layers=3, layers=layers)
    weights = km.random_weights(seed, 60)
    samples = random_samples(generator)

    result = km.classify(words_from_samples(samples), config, weights)
    score, acc = direct_classify(samples, config, weights)
    assert result.error is None
    assert np.array_equal(result.accumulators[-1], np.array(acc))
    assert result.score == score


def test_reference_network_matches_direct_loops():
    config = km.Config(in_shift=3, num_layers=5, layers=km.reference_layers())
    weights, _ = km.reference_weights()
    samples = random_samples(random.Random(7))
    result = km.classify(words_from_samples(samples), config, weights)
    score, _ = direct_classify(samples, config, weights)
    assert result.score == score


def test_reference_network_shape():
    layers = km.reference_layers()
    assert [layer.lout for layer in layers] == [128, 128, 64, 32, 1]
    assert layers[3].output_words() == layers[4].cin
    assert sum(layer.weight_words() for layer in layers) == 246
    assert layers[-1].wbase + layers[-1].weight_words() == 246
    for before, after in zip(layers, layers[1:]):
        assert after.wbase == before.wbase + before.weight_words()
    config = km.Config(num_layers=5, layers=layers)
    assert km.network_macs(config) == 1_401_216
    assert km.network_cycles(config)[0] == 14_976


def test_window_conversion_and_requant():
    words = [[0] * 128 for _ in range(3)]
    words[0][0] = 0x800 | 0x7FF << 12 | 0xFFB << 24 | 0x005 << 36
    channels = km.window_int8(words, 1)
    assert list(channels[0, :4]) == [-127, 127, -3, 2]
    layer = km.Layer(2, 1, 1, 0, 8, 1, 0, mult=1, shift=1, relu=False)
    assert list(km.requantize(np.array([-3, 3, -1000, 1000]), layer)) == [-1, 2, -127, 127]
    layer.shift = 0
    assert list(km.requantize(np.array([-3, 3]), layer)) == [-3, 3]


# FULL SCALE

def test_fullscale_score():
    for name, sign, expected in [("fullscale", 1, -8_323_072), ("fullscale_pos", -1, 8_323_072)]:
        case = gen_cases.fullscale_case(name, sign)
        record = gen_cases.evaluate(case)
        window = record.windows[0]
        assert np.all(np.abs(window.result.window) == 127)
        assert window.result.score == expected
        assert -(1 << 23) <= expected < (1 << 23)
        assert window.result.accept
    assert 512 * 128 * 128 == 1 << 23


# READOUT

def test_readout_format():
    case = gen_cases.small_case()
    record = gen_cases.evaluate(case)
    window = record.windows[0]
    beats = window.beats
    assert len(beats) == 193

    header = beats[0]
    assert header & 0xFFFF == 2 * window.candidate.word & 0xFFFF
    assert header >> 16 & 7 == window.candidate.pol
    assert header >> 19 & 0x1F == 0
    assert km.signed(header >> 24, 24) == window.result.score
    assert header >> 48 & 0xFFFF == 1
    assert header >> 64 & 0xFFFF == 0
    assert header >> 80 & 0xFFFF == 1
    assert header >> 96 == case["config"].pt_pre

    samples = [[], [], []]
    for valid, data in case["stream"]:
        if valid:
            for p, pair in enumerate(km.unpack_adc(data)):
                samples[p].extend(pair)
    first = window.first_word
    for b in range(1, 193):
        for half in range(2):
            index = 2 * (b - 1) + half
            p, i = divmod(index, 128)
            word = beats[b] >> 64 * half & (1 << 64) - 1
            assert word >> 48 == 2 * (first + i) & 0xFFFF
            expected = samples[p][4 * (first + i):4 * (first + i) + 4]
            assert [km.signed(word >> 12 * s, 12) for s in range(4)] == expected


# CONTIGUOUS COUNT

def spike_stream(cycles, spikes):
    stream = []
    for cycle in range(cycles):
        level = 2000 if cycle in spikes else 0
        stream.append((1, km.pack_adc([(level, level)] * 3)))
    return stream


def spike_config():
    return km.Config(enable=True, in_shift=0, pt_pairs=4, coinc_count=1, coinc_window=1, pt_pre=64,
                     pt_thresh=(1_000_000,) * 3, num_layers=1,
                     layers=[km.Layer(cin=2, cout=1, stride=1, pad=0, lin=8, lout=1, wbase=0)])


# Window A is taken at word 400 (positions 336 to 463) and frozen at pair 927. The writer
# meets position 336 again at word 1104, jumps to 464 and restarts the count there.
JUMP_WORD = 1104
RELEASE = 2 * (JUMP_WORD + 16)


def run_after_release(spike_word):
    stream = spike_stream(2 * spike_word + 300, {800, 2 * spike_word})
    return km.run_stream(stream, spike_config(), km.random_weights(3, 2), releases=[RELEASE])


def test_count_after_reset():
    record = km.run_stream(spike_stream(300, {20}), spike_config())
    candidate = record.candidates[0]
    assert candidate.count == 10
    assert candidate.outcome == km.STALE
    assert record.windows == []


def test_jump_over_frozen_window():
    record = run_after_release(JUMP_WORD + 16)
    window = record.windows[0]
    assert (window.first_position, window.freeze_cycle) == (336, 927)
    assert record.positions[JUMP_WORD - 1] == 335
    assert record.positions[JUMP_WORD] == 464
    assert record.counts[JUMP_WORD] == 0


def test_release_sixteen_words_after_skip_is_refused():
    record = run_after_release(JUMP_WORD + 16)
    candidate = record.candidates[1]
    assert candidate.count == 16
    assert candidate.outcome == km.STALE
    assert len(record.windows) == 1
    first = (record.positions[candidate.word] - 64) % km.RING_WORDS
    assert 336 <= first < 464


def test_count_is_read_at_the_candidate_word():
    record = run_after_release(JUMP_WORD + 60)
    candidate = record.candidates[1]
    assert candidate.count == 60
    assert record.counts[candidate.word + 4] == 64
    assert candidate.outcome == km.STALE


def test_window_taken_once_count_reaches_pt_pre():
    record = run_after_release(JUMP_WORD + 64)
    candidate = record.candidates[1]
    assert candidate.count == 64
    assert candidate.outcome == km.TAKEN
    window = record.windows[1]
    assert window.first_word == JUMP_WORD
    assert window.first_position == 464
    tags = [word >> 48 for word in window.words[0]]
    assert tags == [2 * (JUMP_WORD + i) & 0xFFFF for i in range(128)]


# RELEASE RACE
# Word JUMP_WORD - 1 lies just before window A's first position and is written at cycle RACE_WRITE,
# where the writer places the word after it.
RACE_WRITE = 2 * JUMP_WORD - 1


def run_release_race(release, spike):
    stream = spike_stream(RACE_WRITE + 600, {800, spike})
    return km.run_stream(stream, spike_config(), km.random_weights(3, 2), releases=[release])


def test_release_after_the_write_still_jumps():
    record = run_release_race(RACE_WRITE + 1, RACE_WRITE)
    assert record.positions[JUMP_WORD - 1] == 335
    assert record.positions[JUMP_WORD] == 464
    assert record.counts[JUMP_WORD] == 0
    assert record.candidates[1].outcome == km.BUSY
    assert record.counter["busy"] == 1


def test_candidate_in_the_release_cycle_is_taken_in_ring_order():
    record = run_release_race(RACE_WRITE, RACE_WRITE)
    candidate = record.candidates[1]
    assert (candidate.word, candidate.outcome) == (JUMP_WORD - 1, km.TAKEN)
    assert record.positions[JUMP_WORD] == 336
    window = record.windows[1]
    assert window.first_position == 271
    tags = [word >> 48 for word in window.words[0]]
    assert tags == [2 * (JUMP_WORD - 65 + i) & 0xFFFF for i in range(128)]


def test_candidate_a_cycle_before_the_release_is_busy():
    record = run_release_race(RACE_WRITE, RACE_WRITE - 1)
    assert record.candidates[1].outcome == km.BUSY
    assert record.positions[JUMP_WORD] == 336
    assert record.counter["busy"] == 1


def test_candidate_while_frozen_is_busy():
    record = km.run_stream(spike_stream(1400, {800, 1200}), spike_config(), km.random_weights(3, 2))
    assert [c.outcome for c in record.candidates] == [km.TAKEN, km.BUSY]
    assert record.counter["busy"] == 1


# PRE-TRIGGER

def test_energy_against_direct_sum():
    generator = random.Random(11)
    config = km.Config(pt_pairs=3, pt_thresh=(300_000, 250_000, 400_000), coinc_count=2, coinc_window=3)
    stream, samples = [], [[], [], []]
    for cycle in range(600):
        valid = generator.random() > 0.1
        pairs = [(generator.randint(-300, 300), generator.randint(-300, 300)) for _ in range(3)]
        stream.append((int(valid), km.pack_adc(pairs)))
    trigger = km.PreTrigger(config)
    held_until = [-1, -1, -1]
    held_before = 0
    for cycle, (valid, data) in enumerate(stream):
        pairs = km.unpack_adc(data) if valid else None
        if valid:
            for p in range(3):
                samples[p].extend(pairs[p])
                if sum(s * s for s in samples[p][-6:]) > config.pt_thresh[p]:
                    held_until[p] = cycle + 2
        held = [held_until[p] >= cycle for p in range(3)]
        expected = sum(1 << p for p in range(3) if held[p]) if sum(held) >= 2 > held_before else None
        held_before = sum(held)
        assert trigger.step(cycle, pairs) == expected


# DESCRIPTORS

def test_refused_descriptors():
    base = gen_cases.SMALL_LAYERS
    assert km.descriptor_error(km.Config(num_layers=2, layers=base)) is None
    bad = {
        "cin 1": dict(cin=1), "cin 65": dict(cin=65), "cout 0": dict(cout=0), "stride 0": dict(stride=0),
        "stride 5": dict(stride=5), "lin 513": dict(lin=513), "lout 0": dict(lout=0),
        "weights": dict(wbase=254), "output words": dict(cout=17, lout=256),
    }
    for name, change in bad.items():
        layers = [km.Layer(**{**vars(base[0]), **change}), base[1]]
        assert km.descriptor_error(km.Config(num_layers=2, layers=layers)), name
    assert km.descriptor_error(km.Config(num_layers=0, layers=base))
    assert km.descriptor_error(km.Config(num_layers=3, layers=base))
    for case in gen_cases.refused_cases():
        record = gen_cases.evaluate(case)
        assert record.desc_error and record.windows[0].beats is None and record.counter["accept"] == 0


# COMMITTED CASE FILES

def test_case_files_are_current(tmp_path):
    directory = os.path.join(ROOT, "tests", "cases")
    for case in gen_cases.all_cases():
        gen_cases.write_case(case, gen_cases.evaluate(case), str(tmp_path))
    names = sorted(os.listdir(tmp_path))
    assert len(names) == 6 * len(gen_cases.all_cases())
    for name in names:
        assert filecmp.cmp(os.path.join(tmp_path, name), os.path.join(directory, name), shallow=False), name
