import os
import random
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import capture  # noqa: E402
import dpd  # noqa: E402
import gen_cases  # noqa: E402
import pa  # noqa: E402
import stimulus  # noqa: E402
import training  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def read_hex(name, digits):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().split("\n")
    assert lines[-1] == ""
    lines = lines[:-1]
    for line in lines:
        assert len(line) == digits, (name, line)
    return [int(line, 16) for line in lines]


def random_set(seed):
    rng = random.Random(seed)
    coeff = dpd.CoeffSet()
    coeff.w1 = [[rng.randint(-128, 127) for _ in range(24)] for _ in range(8)]
    coeff.b1 = [rng.randint(-32768, 32767) for _ in range(8)]
    coeff.w2 = [[rng.randint(-128, 127) for _ in range(8)] for _ in range(4)]
    coeff.dc = [rng.randint(-32768, 32767) for _ in range(4)]
    coeff.s = [[[rng.randint(-32768, 32767) for _ in range(2)] for _ in range(2)] for _ in range(2)]
    return coeff


def history_of(samples):
    """samples[k] = ((I0, Q0), (I1, Q1)) at tap k."""
    return [[samples[k][c] for k in range(4)] for c in range(2)]


# HELPERS

def test_sat_and_rnd():
    assert dpd.sat(524288, 20) == 524287
    assert dpd.sat(-524289, 20) == -524288
    assert dpd.sat(-524288, 20) == -524288
    assert dpd.sat(600, 10) == 511
    assert dpd.rnd(5, 0) == 5
    assert dpd.rnd(3, 1) == 2
    assert dpd.rnd(-3, 1) == -1
    assert dpd.rnd(383, 8) == 1
    assert dpd.rnd(384, 8) == 2
    assert dpd.rnd(-384, 8) == -1
    assert dpd.rnd(-385, 8) == -2


def test_sample_words():
    word = dpd.join_sample([1, -1, -32768, 32767])
    assert word == 0x7FFF_8000_FFFF_0001
    assert dpd.split_sample(word) == ((1, -1), (-32768, 32767))


# FEATURES

@pytest.mark.parametrize("fi, fq, expected", [
    (300, 400, 250),
    (400, -300, 250),
    (0, 0, 0),
    (511, 0, 255),
    (-512, 0, 256),
    (-512, -512, 352),
    (511, 511, 351),
    (100, 1, 50),
    (7, 7, 5),
])
def test_magnitude_hand_values(fi, fq, expected):
    assert dpd.magnitude(fi, fq) == expected


def test_features_of_full_scale_inputs():
    assert dpd.chain_features(-32768, -32768) == (-512, -512, 352)
    assert dpd.chain_features(32767, 32767) == (511, 511, 351)
    assert dpd.chain_features(32767, -32768) == (511, -512, 351)
    assert dpd.chain_features(-1, 63) == (-1, 0, 0)
    assert dpd.chain_features(-64, 64) == (-1, 1, 0)


def test_magnitude_range_and_error():
    worst = 0.0
    for fi in range(-512, 512, 3):
        for fq in range(-512, 512, 5):
            value = dpd.magnitude(fi, fq)
            assert 0 <= value <= 352
            exact = abs(complex(fi, fq)) / 2
            if exact > 128:
                worst = max(worst, abs(value - exact) / exact)
    for fi in (-512, 511):
        for fq in range(-512, 512):
            assert 0 <= dpd.magnitude(fi, fq) <= 352
            assert 0 <= dpd.magnitude(fq, fi) <= 352
    assert worst < 0.035


def test_feature_vector_order():
    samples = [((64 * (10 * k + 1), 64 * (10 * k + 2)), (64 * (10 * k + 5), 64 * (10 * k + 6))) for k in range(4)]
    x = dpd.feature_vector(history_of(samples))
    assert x[0:3] == [1, 2, dpd.magnitude(1, 2)]
    assert x[3:5] == [11, 12]
    assert x[9:11] == [31, 32]
    assert x[12:14] == [5, 6]
    assert x[21:23] == [35, 36]


def test_delay_line_shifts_per_sample():
    datapath = dpd.Datapath()
    words = [dpd.join_sample([64 * n, -64 * n, 128 * n, 0]) for n in range(1, 6)]
    for word in words:
        datapath.push(word)
    assert [tap[0] for tap in datapath.history[0]] == [320, 256, 192, 128]
    assert [tap[0] for tap in datapath.history[1]] == [640, 512, 384, 256]


# HIDDEN LAYER

def test_hidden_layer_hand_value():
    coeff = dpd.CoeffSet()
    coeff.w1[0][0] = 32            # 1.0 on I0
    coeff.w1[0][12] = -16          # -0.5 on I1
    coeff.b1[0] = 4096             # 0.25
    x = [0] * 24
    x[0] = 256                     # 0.5
    x[12] = 128                    # 0.25
    # 4096 + 32 * 256 - 16 * 128 = 10240, activation 10240 >> 5 = 320
    assert dpd.hidden_layer(coeff, x)[0] == 320


def test_hidden_accumulator_saturates_in_group_order():
    coeff = dpd.CoeffSet()
    coeff.b1[0] = 32767
    coeff.w1[0] = [127] * 8 + [-128] * 8 + [0] * 8
    x = [511] * 24
    trace = dpd.SampleTrace()
    activations = dpd.hidden_layer(coeff, x, trace)
    # group 0: 32767 + 8 * 127 * 511 = 551943, saturates to 524287
    # group 1: 524287 - 8 * 128 * 511 = 1023
    assert trace.hidden_acc[0] == 1023
    assert activations[0] == 31
    assert trace.hidden_saturated
    # without saturation the sum would be 32767 + 519176 - 523264 = 28679
    coeff.w1[0] = [-128] * 8 + [127] * 8 + [0] * 8
    trace = dpd.SampleTrace()
    dpd.hidden_layer(coeff, x, trace)
    assert trace.hidden_acc[0] == 32767 - 523264 + 519176


def test_hidden_accumulator_negative_limit():
    coeff = dpd.CoeffSet()
    coeff.b1 = [-32768] * 8
    coeff.w1 = [[127] * 24 for _ in range(8)]
    x = [-512] * 24
    trace = dpd.SampleTrace()
    activations = dpd.hidden_layer(coeff, x, trace)
    assert trace.hidden_acc == [-524288] * 8
    assert activations == [-512] * 8
    assert trace.hidden_saturated and trace.activation_clipped


def test_activation_clip():
    coeff = dpd.CoeffSet()
    coeff.b1 = [16383, 16384, -16384, -16385, 16352, -32, -31, 31]
    activations = dpd.hidden_layer(coeff, [0] * 24)
    assert activations == [511, 511, -512, -512, 511, -1, -1, 0]


# OUTPUT STAGE

def test_pass_through():
    coeff = dpd.CoeffSet.identity()
    for values in ([0, 0, 0, 0], [1, -1, 32767, -32768], [-32768, 32767, 12345, -2]):
        word = dpd.join_sample(values)
        assert dpd.Datapath().step(word, coeff) == word


def test_output_rounding_and_dc():
    coeff = dpd.CoeffSet()
    coeff.s[0][0][0] = 4096        # 0.5
    coeff.s[0][1][1] = -4096
    coeff.dc[2] = 1000
    coeff.dc[3] = -3
    current = ((3, 3), (0, 0))
    outputs = dpd.output_stage(coeff, [0] * 8, current)
    # 1.5 rounds up to 2 and -1.5 rounds up to -1
    assert outputs == [2, -1, 1000, -3]
    current = ((5, 0), (0, 0))
    coeff.s[0][0][1] = 12345
    assert dpd.output_stage(coeff, [0] * 8, current)[0] == 3


def test_output_layer_hand_value():
    coeff = dpd.CoeffSet()
    coeff.w2[1] = [32, 0, 0, 0, 0, 0, 0, -16]
    activations = [100, 0, 0, 0, 0, 0, 0, 40]
    # acco = 3200 - 640 = 2560 (Q.14), output 2 * 2560 = 5120 (Q.15)
    assert dpd.output_stage(coeff, activations, ((0, 0), (0, 0)))[1] == 5120


def test_output_accumulator_and_output_saturate():
    coeff = dpd.CoeffSet()
    coeff.w2[0] = [-128] * 8
    coeff.w2[3] = [127] * 8
    trace = dpd.SampleTrace()
    outputs = dpd.output_stage(coeff, [-512] * 8, ((0, 0), (0, 0)), trace)
    assert trace.output_acc[0] == 524287
    assert trace.output_acc[3] == -520192
    assert trace.output_acc_saturated and trace.output_saturated
    assert outputs == [32767, 0, 0, -32768]

    coeff = dpd.CoeffSet()
    coeff.s[1][0] = [16384, 16384]
    trace = dpd.SampleTrace()
    outputs = dpd.output_stage(coeff, [0] * 8, ((0, 0), (32767, 32767)), trace)
    assert outputs[2] == 32767
    assert trace.output_saturated and not trace.output_acc_saturated


# SCHEDULE (DR-7)

def test_schedule_properties():
    hidden = [job for job in dpd.SCHEDULE if job.layer == "hidden"]
    output = [job for job in dpd.SCHEDULE if job.layer == "output"]
    assert len(hidden) == 24 and len(output) == 4
    assert len(dpd.SCHEDULE) == 28
    slots = {(job.cycle, job.slice) for job in dpd.SCHEDULE}
    assert len(slots) == 28
    assert all(0 <= cycle <= 5 and 0 <= column < 5 for cycle, column in slots)
    assert {(4, 4), (5, 4)} == {(r, k) for r in range(6) for k in range(5)} - slots

    for h in range(8):
        jobs = [job for job in hidden if job.unit == h]
        assert sorted(job.group for job in jobs) == [0, 1, 2]
        assert len({job.cycle for job in jobs}) == 3
        # group order is the order of the cycles
        assert [job.group for job in sorted(jobs, key=lambda job: job.cycle)] == [0, 1, 2]
    for cycle in range(6):
        units = [job.unit for job in hidden if job.cycle == cycle]
        assert len(units) == len(set(units))
    for job in hidden:
        t = 5 * job.cycle + job.slice
        assert job.unit == t % 8 and job.group == t // 8
    for job in output:
        assert job.cycle == 5 and job.slice == job.unit

    # The last products of a sample pass multiply, adder tree, accumulate and activation stages, so its
    # activations are ready in cycle 2 of the next frame. Its output slot reads them in cycle 5 of that frame,
    # which leaves room for two added MAC stages.
    mac_stages = 4
    last_hidden = max(job.cycle for job in hidden)
    ready = last_hidden + mac_stages
    assert ready == dpd.FRAME + 2
    for job in output:
        read = job.cycle + dpd.FRAME
        assert read - ready >= 2


# COEFFICIENT MEMORY

def test_pack_positions():
    coeff = dpd.CoeffSet()
    coeff.w1[3][10] = -2           # t = 11: cycle 2, slice 1, byte 2
    coeff.w1[7][23] = 5            # t = 23: cycle 4, slice 3, byte 7
    coeff.w2[2][5] = 0x41          # row 5, macro 2, byte 5
    coeff.b1[6] = -1               # row 1, field 2
    coeff.dc[3] = 0x1234           # row 2, field 3
    coeff.s[1][1][0] = 0x0ABC      # row 4, field 2
    rows = dpd.pack_set(coeff)
    assert rows[2][1] == 0xFE << 16
    assert rows[4][3] == 5 << 56
    assert rows[5][2] == 0x41 << 40
    assert rows[1][5] == 0xFFFF << 32
    assert rows[2][5] == 0x1234 << 48
    assert rows[4][5] == 0x0ABC << 32
    nonzero = {(r, m) for r in range(6) for m in range(6) if rows[r][m]}
    assert nonzero == {(2, 1), (4, 3), (5, 2), (1, 5), (2, 5), (4, 5)}


def test_pack_unused_fields_are_zero():
    rows = dpd.pack_set(random_set(1))
    assert rows[4][4] == 0
    assert rows[5][4] == 0
    assert rows[5][5] == 0


def test_pack_unpack_round_trip():
    sets = [random_set(seed) for seed in range(10)]
    image = dpd.pack_image(sets)
    assert len(image) == 64 and all(len(row) == 6 for row in image)
    assert all(word == 0 for row in image[60:] for word in row)
    assert dpd.unpack_image(image) == sets
    assert dpd.unpack_set(image[18:24]) == sets[3]


# SET SWITCH (DR-4)

def test_set_switch_at_sample_boundary():
    rng = np.random.default_rng(3)
    words = stimulus.to_words(stimulus.multitone(rng, 64, 10, 0.3, 0.6))
    first = random_set(11)
    second = random_set(12)
    first.w2 = [[v // 16 for v in row] for row in first.w2]
    second.w2 = [[v // 16 for v in row] for row in second.w2]
    alone_first = dpd.run_stream(words, first)
    alone_second = dpd.run_stream(words, second)
    switched = dpd.run_stream(words, [first] * 20 + [second] * 44)
    assert switched == alone_first[:20] + alone_second[20:]
    assert all(a != b for a, b in zip(alone_first, alone_second))


# TRAINING

def test_weight_index_map():
    assert training.w1_index(7, 23) == 191
    assert training.b1_index(0) == 192
    assert training.w2_index(0, 0) == 200
    assert training.w2_index(3, 7) == 231
    assert training.dc_index(3) == 235
    assert training.s_index(0, 0, 0) == 236
    assert training.s_index(1, 1, 1) == 243


def test_export_rounding():
    weights = [0] * 244
    values = {0: 128, 1: 127, 2: -128, 3: -129, 4: 32767, 5: -32768, 6: 384, 7: -384}
    for index, value in values.items():
        weights[index] = value
    coeff = training.export_set(weights)
    assert coeff.w1[0][:8] == [1, 0, 0, -1, 127, -128, 2, -1]


def test_set_to_weights_round_trip():
    coeff = random_set(5)
    assert training.export_set(training.weights_from_set(coeff)) == coeff
    rows = training.write_back_words(training.weights_from_set(coeff))
    assert rows == dpd.pack_set(coeff)


def test_train_sample_hand_values():
    weights = training.weights_from_set(dpd.CoeffSet.identity())
    x = [0] * 24
    observation = [(16384, 0), (0, 0)]
    target = [16000, 100, 0, 0]
    e = training.train_sample(weights, x, observation, target, 0)
    # y = observation, so e = [16000 - 16384, 100, 0, 0]
    assert e == [-384, 100, 0, 0]
    assert weights[training.dc_index(0)] == -384
    assert weights[training.dc_index(1)] == 100
    # S[0][0][0] += rnd(-384 * 16384, 17) = -48, S[0][1][0] += rnd(100 * 16384, 17) = 13 (12.5 rounds up)
    assert weights[training.s_index(0, 0, 0)] == 8192 - 48
    assert weights[training.s_index(0, 1, 0)] == 13
    assert weights[training.s_index(0, 0, 1)] == 0
    assert weights[training.s_index(1, 0, 0)] == 8192


def test_train_sample_backpropagation():
    weights = [0] * 244
    weights[training.w1_index(0, 0)] = 8192          # 1.0
    weights[training.w2_index(0, 0)] = 2048          # 0.25
    weights[training.b1_index(1)] = 32767            # 2.0, clipped, so d = 0
    weights[training.w2_index(0, 1)] = 2048
    x = [0] * 24
    x[0] = 256
    e = training.train_sample(weights, x, [(0, 0), (0, 0)], [0, 0, 0, 0], 1)
    # a = [256, 511], y = 2048 * 767 / 128 = 12272
    assert e == [-12272, 0, 0, 0]
    # dh0 = 2048 * -12272 / 8192 = -3068, W1[0][0] += rnd(-3068 * 256, 12) = -192 (-191.75)
    assert weights[training.w1_index(0, 0)] == 8192 - 192
    assert weights[training.b1_index(0)] == -767
    assert weights[training.b1_index(1)] == 32767
    assert weights[training.w2_index(0, 0)] == 2048 - 767
    assert weights[training.w2_index(0, 1)] == 2048 - 1531
    assert weights[training.dc_index(0)] == -6136
    assert weights[training.w1_index(1, 0)] == 0


def test_train_updates_saturate():
    weights = [0] * 244
    weights[training.dc_index(0)] = 32000
    training.train_sample(weights, [0] * 24, [(0, 0), (0, 0)], [32767, 0, 0, 0], 0)
    # y = 32000 + 0.5 rounding, e = 32767 - 32000 = 767, DC saturates
    assert weights[training.dc_index(0)] == 32767


# CAPTURE

def test_capture_positions():
    pair_frames = [1000 + p for p in range(512)]
    obs_frames = [[] for _ in range(600)]
    delay = 7
    for f in range(256):
        obs_frames[delay + f] = [(0, 0x10000 + f), (1, 0x20000 + f)]
    obs_frames[delay + 4].append((0, 0xDEAD))
    obs_frames[3] = [(0, 0xBAD)]
    memories = capture.capture(pair_frames, obs_frames, delay)
    assert memories[0][0] == 1000
    assert memories[1][5] == 1000 + 133
    assert memories[3][127] == 1000 + 511
    assert memories[4][0] == (0x10001 << 32) | 0x10000
    assert memories[5][127] == (0x200FF << 32) | 0x200FE
    assert memories[4][2] == (0x10005 << 32) | 0xDEAD
    assert 0xBAD not in [word & 0xFFFFFFFF for word in memories[4]]


def test_capture_missing_samples_keep_old_contents():
    old = [[0x5555] * 128 for _ in range(6)]
    pair_frames = [None] * 512
    pair_frames[130] = 77
    memories = capture.capture(pair_frames, [[] for _ in range(600)], 0, old)
    assert memories[1][2] == 77
    assert memories[1][3] == 0x5555
    assert memories[4][0] == 0x5555


def test_capture_length():
    assert capture.capture_frames(0) == 512
    assert capture.capture_frames(200) == 512
    assert capture.capture_frames(255) == 512
    obs_frames = [[] for _ in range(512)]
    obs_frames[510] = [(1, 0xABCD)]
    memories = capture.capture([None] * 512, obs_frames, 255)
    assert memories[5][127] == 0xABCD << 32


def test_capture_from_stream_aligns_instants():
    outputs = list(range(1000, 1700))
    observations = [(n, n + 100000) for n in range(700)]
    memories = capture.capture_from_stream(outputs, observations, 50, 5)
    pairs = capture.pair_words(memories)
    obs = capture.obs_words(memories)
    assert pairs[0] == 1050 and pairs[511] == 1561
    assert obs[0][0] == 50 and obs[1][255] == 305 + 100000


# EDGE CASES (DR-6)

def test_saturating_inputs_with_large_sets():
    corners = [-32768, 32767]
    words = [dpd.join_sample([corners[(n >> b) & 1] for b in range(4)]) for n in range(16)]
    words += [dpd.join_sample([-32768] * 4)] * 4 + [dpd.join_sample([32767] * 4)] * 4
    sets = gen_cases.coefficient_sets(np.random.default_rng(gen_cases.SEED))
    reached = {"hidden_saturated": False, "output_acc_saturated": False, "output_saturated": False}
    for coeff in sets:
        traces = []
        dpd.run_stream(words, coeff, traces)
        for trace in traces:
            assert all(-512 <= v <= 511 for v in trace.features)
            assert all(0 <= trace.features[12 * c + 3 * k + 2] <= 352 for c in range(2) for k in range(4))
            assert all(-524288 <= v <= 524287 for v in trace.hidden_acc + trace.output_acc)
            for name in reached:
                reached[name] |= getattr(trace, name)
    assert all(reached.values())


# COMMITTED CASES

def test_case_files_shapes():
    shapes = {
        "coeff_image.hex": (384, 16), "stimulus.hex": (4096, 16), "train_stimulus.hex": (640, 16),
        "train_expect.hex": (640, 16), "train_obs.hex": (1280, 8), "train_init_weights.hex": (244, 4),
        "capture_image.hex": (64 * 768, 16), "train_check_stimulus.hex": (128, 16),
    }
    for s in range(10):
        shapes[f"expect_set{s}.hex"] = (4096, 16)
    for passes in (1, 2):
        shapes[f"train_p{passes}_weights.hex"] = (64 * 244, 4)
        shapes[f"train_p{passes}_coeff.hex"] = (64 * 36, 16)
        shapes[f"train_p{passes}_check.hex"] = (64 * 128, 16)
    for name, (lines, digits) in shapes.items():
        assert len(read_hex(name, digits)) == lines, name
    listed = {name for name in os.listdir(CASES) if name.endswith(".hex")}
    assert listed == set(shapes)


def test_case_outputs_match_model():
    image_words = read_hex("coeff_image.hex", 16)
    image = [image_words[6 * row:6 * row + 6] for row in range(64)]
    sets = dpd.unpack_image(image)
    assert dpd.pack_image(sets) == image
    words = read_hex("stimulus.hex", 16)
    expected = [read_hex(f"expect_set{s}.hex", 16) for s in range(10)]
    for s, coeff in enumerate(sets):
        assert dpd.run_stream(words[1500:1700], coeff)[3:] == expected[s][1503:1700]

    # every sample of the ordinary stretches tells the sets apart
    for n in list(range(0, 1536)) + list(range(1920, 4096)):
        assert len({expected[s][n] for s in range(10)}) == 10

    # the full-scale stretches reach every saturation
    traces = {}
    for s in (7, 9):
        traces[s] = []
        dpd.run_stream(words, sets[s], traces[s])
    assert any(t.hidden_saturated for t in traces[7][1536:2048])
    assert any(t.output_acc_saturated for t in traces[9])
    assert any(t.output_saturated for t in traces[7])


def test_case_training_matches_model():
    train_outputs = read_hex("train_expect.hex", 16)
    obs_lines = read_hex("train_obs.hex", 8)
    observations = [(obs_lines[2 * n], obs_lines[2 * n + 1]) for n in range(640)]
    start = read_hex("train_init_weights.hex", 4)
    start = [dpd.to_signed(v, 16) for v in start]
    weights_p1 = read_hex("train_p1_weights.hex", 4)
    coeff_p1 = read_hex("train_p1_coeff.hex", 16)
    check_p1 = read_hex("train_p1_check.hex", 16)
    check_words = read_hex("train_check_stimulus.hex", 16)
    image = read_hex("capture_image.hex", 16)
    for first in (40, 77, 103):
        block = first - 40
        memories = capture.capture_from_stream(train_outputs, observations, first, 5)
        assert [w for macro in memories for w in macro] == image[768 * block:768 * block + 768]
        weights = list(start)
        training.train(weights, capture.pair_words(memories), capture.obs_words(memories), 1, gen_cases.TRAIN_SHIFT)
        assert [v & 0xFFFF for v in weights] == weights_p1[244 * block:244 * block + 244]
        rows = training.write_back_words(weights)
        assert [w for row in rows for w in row] == coeff_p1[36 * block:36 * block + 36]
        trained = dpd.unpack_set(rows)
        assert dpd.run_stream(check_words, trained) == check_p1[128 * block:128 * block + 128]
    assert weights_p1[:244] != weights_p1[244:488]


# CONVERGENCE

def output_error_db(words, reference, coeff):
    outputs = dpd.run_stream(words, coeff)
    y = pa.transmitter(pa.words_to_complex(outputs), 0.7)
    error = y[:, 8:] - reference[:, 8:]
    return 10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(reference[:, 8:]) ** 2))


def test_indirect_learning_converges():
    rng = np.random.default_rng(1)
    words = stimulus.to_words(stimulus.multitone(rng, 2048, 40, 0.3, 0.5))
    reference = pa.words_to_complex(words)
    current = dpd.CoeffSet.identity()
    pass_through = output_error_db(words, reference, current)

    weights = training.weights_from_set(current)
    start = np.random.default_rng(5)
    for h in range(8):
        for i in range(24):
            weights[training.w1_index(h, i)] = int(start.integers(-1500, 1501))
        for o in range(4):
            weights[training.w2_index(o, h)] = int(start.integers(-100, 101))

    figures = []
    pass_errors = []
    for iteration in range(5):
        outputs = dpd.run_stream(words, current)
        observations = pa.observe(outputs)
        memories = capture.capture_from_stream(outputs, observations, 100 + 150 * iteration, 5)
        errors = []
        training.train(weights, capture.pair_words(memories), capture.obs_words(memories), 4, 3, errors)
        power = [np.mean(np.square(np.array(errors[128 * p:128 * p + 128], dtype=float))) for p in range(4)]
        pass_errors.append([10 * np.log10(value / 32768 ** 2) for value in power])
        current = training.export_set(weights)
        figures.append(output_error_db(words, reference, current))

    report = [f"pass-through {pass_through:.2f} dB"]
    report += [f"iteration {n + 1}: {value:.2f} dB, training error per pass "
               + " ".join(f"{e:.1f}" for e in pass_errors[n]) for n, value in enumerate(figures)]
    print("\n".join(report))
    assert all(errors[-1] < errors[0] for errors in pass_errors)
    assert pass_errors[-1][-1] < pass_errors[0][0] - 3
    assert figures[-1] < pass_through - 5
    assert figures[-1] < figures[0]
