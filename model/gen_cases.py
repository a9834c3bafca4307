import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import capture  # noqa: E402
import dpd  # noqa: E402
import pa  # noqa: E402
import stimulus  # noqa: E402
import training  # noqa: E402

SEED = 20261220
TRAIN_SET = 1
LOOP_DELAY = 5
FIRST_OFFSETS = range(40, 104)
TRAIN_SHIFT = 2
TRAIN_TARGET = 9
TRAIN_LENGTH = 640
CHECK_LENGTH = 128


# FILE OUTPUT

def write_hex(folder, name, words, digits):
    mask = (1 << (4 * digits)) - 1
    with open(os.path.join(folder, name), "w") as handle:
        for word in words:
            handle.write(f"{word & mask:0{digits}x}\n")


# COEFFICIENT SETS

def random_set(rng, w1_range, b1_range, w2_range, dc_range, diagonal_range, cross_range):
    coeff = dpd.CoeffSet()
    coeff.w1 = [[int(v) for v in rng.integers(-w1_range, w1_range + 1, dpd.FEATURES)] for _ in range(dpd.HIDDEN)]
    coeff.b1 = [int(v) for v in rng.integers(-b1_range, b1_range + 1, dpd.HIDDEN)]
    coeff.w2 = [[int(v) for v in rng.integers(-w2_range, w2_range + 1, dpd.HIDDEN)] for _ in range(dpd.OUTPUTS)]
    coeff.dc = [int(v) for v in rng.integers(-dc_range, dc_range + 1, dpd.OUTPUTS)]
    for c in range(2):
        for r in range(2):
            for col in range(2):
                if r == col:
                    coeff.s[c][r][col] = 8192 + int(rng.integers(-diagonal_range, diagonal_range + 1))
                else:
                    coeff.s[c][r][col] = int(rng.integers(-cross_range, cross_range + 1))
    return coeff


def clamp_set(coeff):
    coeff.w1 = [[dpd.sat(v, 8) for v in row] for row in coeff.w1]
    coeff.w2 = [[dpd.sat(v, 8) for v in row] for row in coeff.w2]
    coeff.b1 = [dpd.sat(v, 16) for v in coeff.b1]
    coeff.dc = [dpd.sat(v, 16) for v in coeff.dc]
    coeff.s = [[[dpd.sat(v, 16) for v in row] for row in chain] for chain in coeff.s]
    return coeff


def coefficient_sets(rng):
    sets = [dpd.CoeffSet.identity()]

    # trained-looking set
    sets.append(random_set(rng, 12, 2000, 2, 200, 300, 200))

    # ordinary sets
    for _ in range(4):
        sets.append(random_set(rng, 16, 4000, 3, 1500, 2000, 1500))

    # large hidden weights with small output weights
    for _ in range(3):
        sets.append(clamp_set(random_set(rng, 128, 32768, 6, 4000, 4000, 4000)))

    # Neuron 0 has a large bias and group 0 weights of one sign, so its accumulator saturates after group 0
    # and is brought back by group 1. Neuron 1 saturates on any strong input of chain 0.
    large = sets[6]
    large.b1[0] = 32767
    large.w1[0] = [127] * 8 + [-128] * 8 + [0] * 8
    large.w1[1] = [127, 127, 127] * 4 + [0] * 12
    large.b1[1] = 0
    sets[7].w1[2] = [-128, -128, 127] * 8
    sets[8].w1[3] = [127] * 24

    # output accumulator saturation
    extreme = random_set(rng, 4, 0, 3, 4000, 4000, 4000)
    extreme.b1 = [-32768] * dpd.HIDDEN
    extreme.w2[0] = [-128] * dpd.HIDDEN
    sets.append(extreme)
    return sets


# STIMULUS

def main_stimulus(rng):
    words = []
    words += stimulus.to_words(stimulus.multitone(rng, 1536, 40, 0.3, 0.5))
    corners = stimulus.corner_runs(32)
    words += corners
    words += stimulus.random_corners(rng, 128)
    words += stimulus.random_full_range(rng, 512 - len(corners) - 128)
    words += stimulus.to_words(stimulus.multitone(rng, 1024, 40, 0.3, 1.0))
    low = stimulus.to_words(stimulus.multitone(rng, 448, 20, 0.2, 0.02))
    words += low[:192] + [0] * 32 + low[192:416] + [0] * 64
    words += stimulus.random_full_range(rng, 256)
    words += stimulus.ramps(256)
    assert len(words) == 4096
    return words


def initial_weights(rng):
    weights = training.weights_from_set(dpd.CoeffSet.identity())
    for h in range(dpd.HIDDEN):
        for i in range(dpd.FEATURES):
            weights[training.w1_index(h, i)] = int(rng.integers(-1500, 1501))
        weights[training.b1_index(h)] = int(rng.integers(-500, 501))
        for o in range(dpd.OUTPUTS):
            weights[training.w2_index(o, h)] = int(rng.integers(-1024, 1025))
    return weights


# CASES

def distinct_samples(expected):
    distinct = []
    for n in range(len(expected[0])):
        words = [column[n] for column in expected]
        distinct.append(len(set(words)) == len(words))
    return distinct


def generate(folder, log):
    os.makedirs(folder, exist_ok=True)
    rng = np.random.default_rng(SEED)

    # sets and main stimulus
    sets = coefficient_sets(rng)
    image = dpd.pack_image(sets)
    write_hex(folder, "coeff_image.hex", [word for row in image for word in row], 16)
    words = main_stimulus(rng)
    write_hex(folder, "stimulus.hex", words, 16)
    expected = []
    for s, coeff in enumerate(sets):
        traces = []
        outputs = dpd.run_stream(words, coeff, traces)
        expected.append(outputs)
        write_hex(folder, f"expect_set{s}.hex", outputs, 16)
        counts = [sum(getattr(t, name) for t in traces)
                  for name in ("hidden_saturated", "activation_clipped", "output_acc_saturated",
                               "output_saturated")]
        log(f"set {s}: hidden saturated {counts[0]}, clipped {counts[1]}, "
            f"output accumulator saturated {counts[2]}, output saturated {counts[3]}")
        chains = [[n for n, t in enumerate(traces) if t.chain_clipped[c]] for c in range(2)]
        log(f"set {s}: output clamped on chain 0 in {len(chains[0])} samples, on chain 1 in {len(chains[1])}, "
            f"first at " + ", ".join(str(n[0]) if n else "none" for n in chains))
    distinct = distinct_samples(expected)
    log(f"samples with ten distinct outputs: {sum(distinct)} of {len(distinct)}")
    runs = []
    for n, flag in enumerate(distinct):
        if not flag:
            if runs and runs[-1][1] == n - 1:
                runs[-1][1] = n
            else:
                runs.append([n, n])
    log("samples with equal outputs of two sets: "
        + ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in runs))

    # training capture run
    train_words = stimulus.to_words(stimulus.multitone(rng, TRAIN_LENGTH, 40, 0.3, 0.5))
    train_outputs = dpd.run_stream(train_words, sets[TRAIN_SET])
    observations = pa.observe(train_outputs)
    write_hex(folder, "train_stimulus.hex", train_words, 16)
    write_hex(folder, "train_expect.hex", train_outputs, 16)
    write_hex(folder, "train_obs.hex", [word for pair in observations for word in pair], 8)
    start_weights = initial_weights(rng)
    write_hex(folder, "train_init_weights.hex", start_weights, 4)
    check_words = stimulus.to_words(stimulus.multitone(rng, CHECK_LENGTH - 16, 40, 0.3, 0.9))
    check_words += stimulus.random_corners(rng, 16)
    write_hex(folder, "train_check_stimulus.hex", check_words, 16)

    # expected results per first index
    capture_lines = []
    results = {1: ([], [], []), 2: ([], [], [])}
    moved = {1: [], 2: []}
    for first in FIRST_OFFSETS:
        memories = capture.capture_from_stream(train_outputs, observations, first, LOOP_DELAY)
        capture_lines += [word for macro in memories for word in macro]
        pairs = capture.pair_words(memories)
        obs = capture.obs_words(memories)
        for passes in (1, 2):
            weights = list(start_weights)
            training.train(weights, pairs, obs, passes, TRAIN_SHIFT)
            rows = training.write_back_words(weights)
            trained = training.export_set(weights)
            weight_lines, coeff_lines, check_lines = results[passes]
            weight_lines += weights
            coeff_lines += [word for row in rows for word in row]
            check_lines += dpd.run_stream(check_words, trained)
            moved[passes].append(sum(a != b for a, b in zip(weights, start_weights)))
    write_hex(folder, "capture_image.hex", capture_lines, 16)
    for passes, (weight_lines, coeff_lines, check_lines) in results.items():
        write_hex(folder, f"train_p{passes}_weights.hex", weight_lines, 4)
        write_hex(folder, f"train_p{passes}_coeff.hex", coeff_lines, 16)
        write_hex(folder, f"train_p{passes}_check.hex", check_lines, 16)
        log(f"passes {passes}: weights changed {min(moved[passes])} to {max(moved[passes])} of 244")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    args = parser.parse_args()
    generate(args.out, print)


if __name__ == "__main__":
    main()
