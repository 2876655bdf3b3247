#!/usr/bin/env python3
import math
import os
import random
import sys
from dataclasses import replace

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import kiewa_model as km  # noqa: E402

# File formats, one value per line, hex, most significant digit first. Line 1 is a
# comment naming this generator; $readmemh skips it.
#   <case>_prog.hex     {address[15:0], data[31:0]} register writes in order, CTRL last
#   <case>_weights.hex  weight words 0 to n-1, 768 bits, byte m in bits [8m+7:8m]
#   <case>_adc.hex      {adc_valid, adc_data[71:0]} for stream index 0, 1, ...; index i is
#                       the i-th rising edge from the first one with adc_valid high
#   <case>_trig.hex     {stream index of the taking edge [39:8], outcome [7:4], trig_pol [2:0]},
#                       outcome 0 taken, 1 busy, 2 stale, 3 not enabled
#   <case>_readout.hex  193 beats of ro_data, beat 0 first, or no data line without readout
#   <case>_summary.hex  32-bit fields, see SUMMARY_FIELDS
#   <case>_force.hex    stream indices of forced candidates, for the cases that have them; a
#                       forced candidate joins the coincidence stage with the pair of its index

SUMMARY_FIELDS = [
    "prog_lines", "weight_words", "stream_lines", "trig_lines", "readout_beats",
    "classified", "score", "accept", "desc_error",
    "count_cand", "count_busy", "count_stale", "count_taken", "count_accept", "count_reject",
    "last_score", "window_cycle", "array_cycles", "macs",
]

WORKLOAD_THRESH = 600_000
SMALL_LAYERS = [
    km.Layer(cin=3, cout=2, stride=2, pad=3, lin=512, lout=256, wbase=0, mult=132, shift=14, relu=True),
    km.Layer(cin=2, cout=1, stride=2, pad=3, lin=256, lout=3, wbase=3),
]
SMALL_SEED = 0x5A11


# STREAM PIECES

def noise(generator):
    return sum(generator.getrandbits(7) for _ in range(4)) - 254


def pulse(n, centre, amplitude, width=6.0, frequency=0.08):
    x = (n - centre) / width
    return amplitude * math.exp(-x * x) * math.cos(2 * math.pi * frequency * (n - centre))


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def build_stream(cycles, seed, signal, gaps=()):
    generator = random.Random(seed)
    stream = []
    sample = 0
    for cycle in range(cycles):
        if cycle in gaps:
            stream.append((0, generator.getrandbits(72)))
            continue
        pairs = []
        for p in range(km.POLARIZATIONS):
            pair = [clip12(signal(p, sample + i) + noise(generator)) for i in range(2)]
            pairs.append(pair)
        stream.append((1, km.pack_adc(pairs)))
        sample += 2
    return stream


def pulse_signal(centres, amplitudes=(1100, 800, 550), offsets=(0, 6, 12)):
    def signal(p, n):
        return sum(pulse(n, centre + offsets[p], amplitudes[p]) for centre in centres)
    return signal


def step_signal(sign, pedestal_from, plateau_from, plateau_to):
    def signal(p, n):
        if plateau_from <= n < plateau_to:
            return sign * 1800
        if pedestal_from <= n < plateau_to:
            return sign * 400
        return 0
    return signal


# CASES

def workload_case():
    weights, words = km.reference_weights()
    config = km.Config(enable=True, in_shift=3, pt_pairs=4, coinc_count=2, coinc_window=6, pt_pre=64,
                       pt_thresh=(WORKLOAD_THRESH,) * 3, num_layers=5, layers=km.reference_layers())
    stream = build_stream(1536, 0x3A01, pulse_signal([1600, 2600]))
    return dict(name="workload", config=config, weights=weights, words=words, stream=stream,
                threshold="score_minus_one")


def fullscale_case(name, sign):
    weights = km.random_weights(0xF511, 64)
    weights[:64, 0::km.COLUMNS] = -128
    layer = km.Layer(cin=64, cout=1, stride=1, pad=0, lin=24, lout=1, wbase=0)
    score_thresh = -(1 << 23) if sign > 0 else 8_323_071
    config = km.Config(enable=True, in_shift=0, pt_pairs=4, coinc_count=3, coinc_window=1, pt_pre=64,
                       pt_thresh=(4_000_000,) * 3, score_thresh=score_thresh, num_layers=1, layers=[layer])
    stream = build_stream(1024, 0xF5 + sign, step_signal(sign, 400, 1200, 1600))
    return dict(name=name, config=config, weights=weights, words=64, stream=stream)


def small_case(name="small", layers=None, threshold="score_minus_one"):
    weights = km.random_weights(SMALL_SEED, 5)
    config = km.Config(enable=True, in_shift=3, pt_pairs=4, coinc_count=2, coinc_window=6, pt_pre=16,
                       pt_thresh=(WORKLOAD_THRESH,) * 3, num_layers=2,
                       layers=layers or [replace(layer) for layer in SMALL_LAYERS])
    stream = build_stream(448, 0x5A01, pulse_signal([40, 320]), gaps=(50, 51, 97, 230, 231, 232))
    return dict(name=name, config=config, weights=weights, words=5, stream=stream, threshold=threshold)


def refused_cases():
    cin1 = [replace(layer) for layer in SMALL_LAYERS]
    cin1[1].cin = 1
    cin65 = [replace(layer) for layer in SMALL_LAYERS]
    cin65[0] = km.Layer(cin=65, cout=2, stride=1, pad=0, lin=8, lout=1, wbase=0, mult=171, shift=10, relu=True)
    return [small_case("refuse_cin1", cin1, None), small_case("refuse_cin65", cin65, None)]


def all_cases():
    return [workload_case(), fullscale_case("fullscale", 1), fullscale_case("fullscale_pos", -1),
            small_case(), small_case("small_reject", threshold="score"), *refused_cases()]


# FORCED CANDIDATES
# The bench writes CTRL so that each forced candidate meets the coincidence stage at its index.
# Those writes land on rising edges of axi_aclk, so the indices of one case share their parity,
# and two writes are either back to back (4 cycles apart) or at least 8 cycles apart.
PULSE_CANDIDATE = 202


def forced_case(name, seed, forced, signal=None, gaps=(), cycles=512, threshold="score_minus_one"):
    weights = km.random_weights(SMALL_SEED, 5)
    config = km.Config(enable=True, in_shift=3, pt_pairs=4, coinc_count=2, coinc_window=6, pt_pre=16,
                       pt_thresh=(WORKLOAD_THRESH,) * 3, num_layers=2,
                       layers=[replace(layer) for layer in SMALL_LAYERS])
    stream = build_stream(cycles, seed, signal or (lambda p, n: 0), gaps=gaps)
    return dict(name=name, config=config, weights=weights, words=5, stream=stream, threshold=threshold,
                forced=list(forced))


def force_cases():
    pulse = pulse_signal([400])
    return [
        forced_case("force", 0xF0C0, [100]),
        forced_case("force_reject", 0xF0C1, [100], threshold="score"),
        forced_case("force_before", 0xF0C2, [PULSE_CANDIDATE - 1], pulse),
        forced_case("force_same", 0xF0C2, [PULSE_CANDIDATE], pulse),
        forced_case("force_after", 0xF0C2, [PULSE_CANDIDATE + 1], pulse),
        forced_case("force_twice", 0xF0C3, [100, 104]),
        forced_case("force_gap", 0xF0C4, [220], gaps=range(200, 260), cycles=600),
    ]


def check_forced(case):
    forced = case.get("forced", [])
    for first, second in zip(forced, forced[1:]):
        gap = second - first
        if gap % 2 or not (gap == 4 or gap >= 8):
            raise km.ModelError("%s: forced indices %d and %d cannot both be written" % (case["name"], first,
                                                                                       second))


# EXPECTED RESULTS

def evaluate(case):
    config = case["config"]
    forced = case.get("forced", ())
    record = km.run_stream(case["stream"], config, case["weights"], forced=forced)
    if len(record.windows) != 1:
        raise km.ModelError("%s: %d windows taken, expected one" % (case["name"], len(record.windows)))
    window = record.windows[0]
    if window.result is None:
        raise km.ModelError("%s: window not frozen within the stream" % case["name"])
    rule = case.get("threshold")
    if rule and window.result.score is not None:
        offset = 1 if rule == "score_minus_one" else 0
        config.score_thresh = (window.result.score - offset) & 0xFFFFFF
        record = km.run_stream(case["stream"], config, case["weights"], forced=forced)
    return record


def summary(case, record):
    config = case["config"]
    window = record.windows[0]
    result = window.result
    classified = result.error is None
    macs, cycles = 0, 0
    if classified:
        macs = km.network_macs(config)
        cycles = km.network_cycles(config)[0]
    values = dict(
        prog_lines=len(km.register_writes(config)),
        weight_words=case["words"],
        stream_lines=len(case["stream"]),
        trig_lines=len(record.candidates),
        readout_beats=len(window.beats or []),
        classified=int(classified),
        score=result.score if classified else 0,
        accept=int(classified and result.accept),
        desc_error=int(record.desc_error),
        count_cand=record.counter["cand"],
        count_busy=record.counter["busy"],
        count_stale=record.counter["stale"],
        count_taken=record.counter["taken"],
        count_accept=record.counter["accept"],
        count_reject=record.counter["reject"],
        last_score=record.last_score,
        window_cycle=window.candidate.cycle,
        array_cycles=cycles,
        macs=macs,
    )
    return [values[name] for name in SUMMARY_FIELDS], values


# WRITERS

def write_hex(path, bits, values, what):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        handle.write("// made by gen_cases.py: %s\n" % what)
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << bits) - 1)))


def weight_word(weights, t):
    return int.from_bytes(bytes(weights[t].astype(np.uint8)), "little")


def write_case(case, record, directory):
    name = case["name"]
    config = case["config"]
    window = record.windows[0]
    prefix = os.path.join(directory, name)
    fields, values = summary(case, record)

    writes = [address << 32 | data for address, data in km.register_writes(config)]
    write_hex(prefix + "_prog.hex", 48, writes, "%s register writes {address, data}" % name)
    write_hex(prefix + "_weights.hex", 768, [weight_word(case["weights"], t) for t in range(case["words"])],
              "%s weight words 0 to %d" % (name, case["words"] - 1))
    write_hex(prefix + "_adc.hex", 73, [valid << 72 | data for valid, data in case["stream"]],
              "%s stream {adc_valid, adc_data}" % name)
    trig = [c.cycle << 8 | c.outcome << 4 | c.pol for c in record.candidates]
    write_hex(prefix + "_trig.hex", 40, trig, "%s candidates {taking edge, outcome, trig_pol}" % name)
    write_hex(prefix + "_readout.hex", 128, window.beats or [], "%s readout beats" % name)
    write_hex(prefix + "_summary.hex", 32, fields, "%s summary: %s" % (name, " ".join(SUMMARY_FIELDS)))
    if case.get("forced"):
        check_forced(case)
        write_hex(prefix + "_force.hex", 32, case["forced"], "%s forced candidates {stream index}" % name)
    return values


# QUANTIZATION CHOICE

def choose_quant(acc, target=120, percentile=99):
    level = max(1.0, float(np.percentile(np.maximum(acc, 0), percentile)))
    shift = 0
    while (target / level) * (1 << (shift + 1)) < 256 and shift < 31:
        shift += 1
    return int(round(target / level * (1 << shift))), shift


def calibrate(case):
    config = case["config"]
    record = km.run_stream(case["stream"], config, None)
    window = km.window_int8(record.windows[0].words, config.in_shift)
    memory = km.ActivationMemory()
    memory.write_channels(0, window, km.WINDOW_SAMPLES)
    for l in range(config.num_layers - 1):
        layer = config.layers[l]
        acc = km.convolve(memory.read_channels(l % 2, layer.cin, layer.lin),
                          km.layer_weights(case["weights"], layer), layer)
        layer.mult, layer.shift = choose_quant(acc)
        out = km.requantize(acc, layer)
        print("%s layer %d mult %d shift %d zero %.2f saturated %.3f mean %.1f" % (
            case["name"], l, layer.mult, layer.shift, (out == 0).mean(), (out == 127).mean(), out.mean()))
        memory.write_channels(1 - l % 2, out, layer.lout)


def main():
    if "--calibrate" in sys.argv:
        calibrate(workload_case())
        calibrate(small_case())
        return
    for case in all_cases() + force_cases():
        record = evaluate(case)
        values = write_case(case, record, HERE)
        print("%-14s score %9d accept %d desc_error %d candidates %d taken %d busy %d stale %d beats %d" % (
            case["name"], values["score"], values["accept"], values["desc_error"], values["count_cand"],
            values["count_taken"], values["count_busy"], values["count_stale"], values["readout_beats"]))


if __name__ == "__main__":
    main()
