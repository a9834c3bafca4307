from dpd import (CoeffSet, FEATURES, HIDDEN, OUTPUTS, TAPS, feature_vector, rnd, sat, split_sample,
                 to_signed, pack_set)

WEIGHTS = 244
FIRST_SAMPLE = 3
LAST_SAMPLE = 130

# WORKING WEIGHT INDEX

def w1_index(h, i):
    return 24 * h + i


def b1_index(h):
    return 192 + h


def w2_index(o, h):
    return 200 + 8 * o + h


def dc_index(o):
    return 232 + o


def s_index(c, r, col):
    return 236 + 4 * c + 2 * r + col


def weights_from_set(coeff):
    """Working weights that export back to the same set (INT8 weights scaled to Q.13)."""
    weights = [0] * WEIGHTS
    for h in range(HIDDEN):
        for i in range(FEATURES):
            weights[w1_index(h, i)] = coeff.w1[h][i] << 8
        weights[b1_index(h)] = coeff.b1[h]
    for o in range(OUTPUTS):
        for h in range(HIDDEN):
            weights[w2_index(o, h)] = coeff.w2[o][h] << 8
        weights[dc_index(o)] = coeff.dc[o]
    for c in range(2):
        for r in range(2):
            for col in range(2):
                weights[s_index(c, r, col)] = coeff.s[c][r][col]
    return weights


def export_set(weights):
    coeff = CoeffSet()
    for h in range(HIDDEN):
        for i in range(FEATURES):
            coeff.w1[h][i] = sat(rnd(weights[w1_index(h, i)], 8), 8)
        coeff.b1[h] = weights[b1_index(h)]
    for o in range(OUTPUTS):
        for h in range(HIDDEN):
            coeff.w2[o][h] = sat(rnd(weights[w2_index(o, h)], 8), 8)
        coeff.dc[o] = weights[dc_index(o)]
    for c in range(2):
        for r in range(2):
            for col in range(2):
                coeff.s[c][r][col] = weights[s_index(c, r, col)]
    return coeff


def write_back_words(weights):
    """The 36 words written to rows 6 T to 6 T + 5, as words[r][macro]."""
    return pack_set(export_set(weights))


# ONE SAMPLE

def train_sample(weights, x, observation, target, shift):
    """One forward, backward and update step. observation[c] = (oI, oQ), target = [I0, Q0, I1, Q1].

    Returns the error vector e."""
    w = weights

    # forward
    acc = []
    a = []
    d = []
    for h in range(HIDDEN):
        total = (w[b1_index(h)] << 8) + sum(w[w1_index(h, i)] * x[i] for i in range(FEATURES))
        scaled = total >> 13
        acc.append(total)
        a.append(sat(scaled, 10))
        d.append(1 if -512 <= scaled <= 511 else 0)
    e = []
    for o in range(OUTPUTS):
        c = o // 2
        r = o % 2
        nn = sum(w[w2_index(o, h)] * a[h] for h in range(HIDDEN))
        o_i, o_q = observation[c]
        sc = w[s_index(c, r, 0)] * o_i + w[s_index(c, r, 1)] * o_q
        y = sat((sc + (nn << 6) + (w[dc_index(o)] << 13) + 4096) >> 13, 16)
        e.append(sat(target[o] - y, 16))

    # backpropagation
    dh = []
    for h in range(HIDDEN):
        g = sum(w[w2_index(o, h)] * e[o] for o in range(OUTPUTS))
        dh.append(sat(g >> 13, 16) if d[h] else 0)

    # update
    k = shift
    for h in range(HIDDEN):
        for i in range(FEATURES):
            j = w1_index(h, i)
            w[j] = sat(w[j] + rnd(dh[h] * x[i], 11 + k), 16)
        j = b1_index(h)
        w[j] = sat(w[j] + rnd(dh[h], 1 + k), 16)
    for o in range(OUTPUTS):
        c = o // 2
        r = o % 2
        o_i, o_q = observation[c]
        for h in range(HIDDEN):
            j = w2_index(o, h)
            w[j] = sat(w[j] + rnd(e[o] * a[h], 11 + k), 16)
        j = dc_index(o)
        w[j] = sat(w[j] + rnd(e[o], k), 16)
        j = s_index(c, r, 0)
        w[j] = sat(w[j] + rnd(e[o] * o_i, 17 + k), 16)
        j = s_index(c, r, 1)
        w[j] = sat(w[j] + rnd(e[o] * o_q, 17 + k), 16)
    return e


# TRAINING RUN

def observation_sample(obs_words, c, f):
    word = obs_words[c][f]
    return to_signed(word, 16), to_signed(word >> 16, 16)


def train(weights, pair_words, obs_words, passes, shift, errors=None):
    """Train in place over capture indices 3 to 130.

    pair_words[n] is pair word n, obs_words[c][f] is observation word f of chain c ({Q, I})."""
    for _ in range(passes):
        for n in range(FIRST_SAMPLE, LAST_SAMPLE + 1):
            history = [[observation_sample(obs_words, c, n - k) for k in range(TAPS)] for c in range(2)]
            x = feature_vector(history)
            observation = [history[0][0], history[1][0]]
            (i0, q0), (i1, q1) = split_sample(pair_words[n])
            e = train_sample(weights, x, observation, [i0, q0, i1, q1], shift)
            if errors is not None:
                errors.append(e)
    return weights
