import filecmp
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
import gen_cases  # noqa: E402
import kiewa_model as km  # noqa: E402


def quiet_stream(cycles, gaps=(), spikes=()):
    stream = []
    for cycle in range(cycles):
        level = 2000 if cycle in spikes else 0
        stream.append((0 if cycle in gaps else 1, km.pack_adc([(level, level)] * 3)))
    return stream


def config(**change):
    settings = dict(enable=True, in_shift=0, pt_pairs=4, coinc_count=1, coinc_window=1, pt_pre=16,
                    pt_thresh=(1_000_000,) * 3, num_layers=1,
                    layers=[km.Layer(cin=2, cout=1, stride=1, pad=0, lin=8, lout=1, wbase=0)])
    settings.update(change)
    return km.Config(**settings)


# ALONE

def test_forced_alone_is_taken_with_pol_zero():
    record = km.run_stream(quiet_stream(400), config(accept_all=True), km.random_weights(3, 2), forced=[100])
    candidate = record.candidates[0]
    assert (candidate.cycle, candidate.pol, candidate.word, candidate.outcome) == (100, 0, 50, km.TAKEN)
    assert candidate.forced
    window = record.windows[0]
    assert window.first_word == 50 - 16
    assert window.beats[0] >> 16 & 7 == 0
    assert window.beats[0] & 0xFFFF == 100


def test_forced_on_the_second_pair_of_a_word():
    record = km.run_stream(quiet_stream(400), config(), forced=[101])
    assert record.candidates[0].word == 50


def test_forced_needs_a_force():
    record = km.run_stream(quiet_stream(400), config())
    assert record.candidates == []


# NEXT TO A COINCIDENCE CANDIDATE

def test_forced_in_the_coincidence_cycle_is_that_candidate():
    record = km.run_stream(quiet_stream(400, spikes={150}), config(), forced=[150])
    assert [(c.cycle, c.pol, c.forced) for c in record.candidates] == [(150, 7, False)]
    assert record.counter["cand"] == 1


def test_forced_a_cycle_before_or_after_is_a_second_candidate():
    before = km.run_stream(quiet_stream(400, spikes={150}), config(), forced=[149])
    assert [(c.cycle, c.pol, c.outcome) for c in before.candidates] == [(149, 0, km.TAKEN), (150, 7, km.BUSY)]
    after = km.run_stream(quiet_stream(400, spikes={150}), config(), forced=[151])
    assert [(c.cycle, c.pol, c.outcome) for c in after.candidates] == [(150, 7, km.TAKEN), (151, 0, km.BUSY)]


# TAKING RULES

def test_forced_too_early_is_stale():
    record = km.run_stream(quiet_stream(100), config(), forced=[20])
    assert record.candidates[0].count == 10
    assert record.candidates[0].outcome == km.STALE
    assert record.counter["stale"] == 1


def test_forced_while_disabled_counts_only_as_candidate():
    record = km.run_stream(quiet_stream(100), config(enable=False), forced=[60])
    assert record.candidates[0].outcome == km.DISABLED
    assert record.counter == dict(cand=1, busy=0, stale=0, taken=0, accept=0, reject=0)


# SAMPLES STOPPED

def test_forced_without_samples_names_the_next_word():
    gaps = range(200, 260)
    record = km.run_stream(quiet_stream(600, gaps), config(), km.random_weights(3, 2), forced=[220])
    candidate = record.candidates[0]
    assert candidate.word == 100
    assert record.positions[99] == 99 and len(record.positions) > 100
    window = record.windows[0]
    assert window.first_word == 84
    assert window.freeze_cycle == 260 + 2 * (211 - 100) + 1


def test_forced_without_samples_after_an_odd_pair_names_the_open_word():
    gaps = range(201, 260)
    record = km.run_stream(quiet_stream(600, gaps), config(), forced=[220])
    assert record.candidates[0].word == 100


def test_window_of_forced_candidate_waits_for_samples():
    gaps = range(200, 600)
    record = km.run_stream(quiet_stream(600, gaps), config(), forced=[220])
    assert record.windows[0].freeze_cycle is None
    assert record.held is record.windows[0]


# CASE FILES

def test_force_cases_are_current(tmp_path):
    directory = os.path.join(ROOT, "tests", "cases")
    cases = gen_cases.force_cases()
    for case in cases:
        gen_cases.write_case(case, gen_cases.evaluate(case), str(tmp_path))
    names = sorted(os.listdir(tmp_path))
    assert len(names) == 7 * len(cases)
    for name in names:
        assert filecmp.cmp(os.path.join(tmp_path, name), os.path.join(directory, name), shallow=False), name


def test_force_cases_outcomes():
    outcomes = {}
    for case in gen_cases.force_cases():
        record = gen_cases.evaluate(case)
        outcomes[case["name"]] = [(c.cycle, c.pol, c.outcome) for c in record.candidates]
    c = gen_cases.PULSE_CANDIDATE
    assert outcomes["force"] == [(100, 0, km.TAKEN)]
    assert outcomes["force_before"] == [(c - 1, 0, km.TAKEN), (c, 3, km.BUSY)]
    assert outcomes["force_same"] == [(c, 3, km.TAKEN)]
    assert outcomes["force_after"] == [(c, 3, km.TAKEN), (c + 1, 0, km.BUSY)]
    assert outcomes["force_twice"] == [(100, 0, km.TAKEN), (104, 0, km.BUSY)]
    assert outcomes["force_gap"] == [(220, 0, km.TAKEN)]


def test_forced_indices_that_cannot_be_written_are_refused():
    case = gen_cases.forced_case("bad", 1, [100, 106])
    try:
        gen_cases.check_forced(case)
    except km.ModelError:
        return
    raise AssertionError("forced indices 6 apart were accepted")
