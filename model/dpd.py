from dataclasses import dataclass, field

HIDDEN = 8
OUTPUTS = 4
FEATURES = 24
TAPS = 4
GROUPS = 3
SLICES = 5
FRAME = 6
SETS = 10
ROWS = 64
MACROS = 6
SET_ROWS = 6

HIDDEN_ACC_BITS = 20
OUTPUT_ACC_BITS = 20


# ARITHMETIC HELPERS

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def split_sample(word):
    """Sample word {Q1, I1, Q0, I0} to ((I0, Q0), (I1, Q1))."""
    fields = [to_signed(word >> (16 * f), 16) for f in range(4)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def join_sample(values):
    """Four 16-bit values [I0, Q0, I1, Q1] to a sample word."""
    word = 0
    for f, value in enumerate(values):
        word |= to_unsigned(value, 16) << (16 * f)
    return word


# FEATURES

def magnitude(fi, fq):
    ai = abs(fi)
    aq = abs(fq)
    mx = max(ai, aq)
    mn = min(ai, aq)
    m2 = mx - (mx >> 3) + (mn >> 1)
    return max(mx, m2) >> 1


def chain_features(i_value, q_value):
    fi = i_value >> 6
    fq = q_value >> 6
    return fi, fq, magnitude(fi, fq)


def feature_vector(history):
    """history[c][k] = (I, Q) of chain c at tap k (k = 0 is the current sample)."""
    x = [0] * FEATURES
    for c in range(2):
        for k in range(TAPS):
            i_value, q_value = history[c][k]
            fi, fq, fm = chain_features(i_value, q_value)
            x[12 * c + 3 * k + 0] = fi
            x[12 * c + 3 * k + 1] = fq
            x[12 * c + 3 * k + 2] = fm
    return x


# SCHEDULE

@dataclass(frozen=True)
class Job:
    cycle: int
    slice: int
    layer: str          # "hidden" or "output"
    unit: int           # neuron h or output o
    group: int          # feature group, -1 for the output layer


def build_schedule():
    jobs = []
    for r in range(SLICES):
        for k in range(SLICES):
            t = 5 * r + k
            if t < HIDDEN * GROUPS:
                jobs.append(Job(r, k, "hidden", t % HIDDEN, t // HIDDEN))
    for k in range(OUTPUTS):
        jobs.append(Job(5, k, "output", k, -1))
    return jobs


SCHEDULE = build_schedule()


# COEFFICIENT SETS

@dataclass
class CoeffSet:
    w1: list = field(default_factory=lambda: [[0] * FEATURES for _ in range(HIDDEN)])   # INT8, Q.5
    b1: list = field(default_factory=lambda: [0] * HIDDEN)                              # Q.14
    w2: list = field(default_factory=lambda: [[0] * HIDDEN for _ in range(OUTPUTS)])    # INT8, Q.5
    dc: list = field(default_factory=lambda: [0] * OUTPUTS)                             # Q.15
    s: list = field(default_factory=lambda: [[[0, 0], [0, 0]] for _ in range(2)])       # Q.13, s[c][r][col]

    @staticmethod
    def identity():
        coeff = CoeffSet()
        for c in range(2):
            coeff.s[c][0][0] = 8192
            coeff.s[c][1][1] = 8192
        return coeff

    def side_fields(self):
        rows = [
            self.b1[0:4],
            self.b1[4:8],
            list(self.dc),
            [self.s[0][0][0], self.s[0][0][1], self.s[0][1][0], self.s[0][1][1]],
            [self.s[1][0][0], self.s[1][0][1], self.s[1][1][0], self.s[1][1][1]],
        ]
        return rows


def pack_bytes(values):
    word = 0
    for b, value in enumerate(values):
        word |= to_unsigned(value, 8) << (8 * b)
    return word


def pack_fields(values):
    word = 0
    for f, value in enumerate(values):
        word |= to_unsigned(value, 16) << (16 * f)
    return word


def pack_set(coeff):
    """Six rows of six 64-bit words, rows[r][macro]."""
    rows = [[0] * MACROS for _ in range(SET_ROWS)]
    for job in SCHEDULE:
        if job.layer == "hidden":
            g = job.group
            rows[job.cycle][job.slice] = pack_bytes(coeff.w1[job.unit][8 * g:8 * g + 8])
        else:
            rows[job.cycle][job.slice] = pack_bytes(coeff.w2[job.unit])
    for r, fields in enumerate(coeff.side_fields()):
        rows[r][5] = pack_fields(fields)
    return rows


def unpack_set(rows):
    coeff = CoeffSet()
    for job in SCHEDULE:
        word = rows[job.cycle][job.slice]
        values = [to_signed(word >> (8 * b), 8) for b in range(8)]
        if job.layer == "hidden":
            coeff.w1[job.unit][8 * job.group:8 * job.group + 8] = values
        else:
            coeff.w2[job.unit] = values
    side = [[to_signed(rows[r][5] >> (16 * f), 16) for f in range(4)] for r in range(5)]
    coeff.b1 = side[0] + side[1]
    coeff.dc = side[2]
    for c in range(2):
        fields = side[3 + c]
        coeff.s[c] = [[fields[0], fields[1]], [fields[2], fields[3]]]
    return coeff


def pack_image(sets):
    """Coefficient memory image, image[row][macro], sets placed at rows 6 s to 6 s + 5."""
    image = [[0] * MACROS for _ in range(ROWS)]
    for s, coeff in enumerate(sets):
        for r, words in enumerate(pack_set(coeff)):
            image[SET_ROWS * s + r] = list(words)
    return image


def unpack_image(image):
    return [unpack_set(image[SET_ROWS * s:SET_ROWS * s + SET_ROWS]) for s in range(SETS)]


# DATAPATH

@dataclass
class SampleTrace:
    hidden_saturated: bool = False
    activation_clipped: bool = False
    output_acc_saturated: bool = False
    output_saturated: bool = False
    output_clamped: list = field(default_factory=lambda: [False] * OUTPUTS)
    chain_clipped: list = field(default_factory=lambda: [False, False])
    features: list = None
    hidden_acc: list = None
    activations: list = None
    output_acc: list = None


def hidden_layer(coeff, x, trace=None):
    activations = []
    accumulators = []
    saturated = False
    clipped = False
    for h in range(HIDDEN):
        acc = coeff.b1[h]
        for g in range(GROUPS):
            partial = sum(coeff.w1[h][8 * g + b] * x[8 * g + b] for b in range(8))
            total = acc + partial
            acc = sat(total, HIDDEN_ACC_BITS)
            saturated |= acc != total
        activation = sat(acc >> 5, 10)
        clipped |= activation != (acc >> 5)
        accumulators.append(acc)
        activations.append(activation)
    if trace is not None:
        trace.hidden_acc = accumulators
        trace.activations = activations
        trace.hidden_saturated |= saturated
        trace.activation_clipped |= clipped
    return activations


def output_stage(coeff, activations, current, trace=None):
    """current = ((I0, Q0), (I1, Q1)) of the sample. Returns [I0, Q0, I1, Q1]."""
    outputs = []
    accumulators = []
    for o in range(OUTPUTS):
        total = sum(coeff.w2[o][h] * activations[h] for h in range(HIDDEN))
        acco = sat(total, OUTPUT_ACC_BITS)
        c = o // 2
        r = o % 2
        i_value, q_value = current[c]
        sc = coeff.s[c][r][0] * i_value + coeff.s[c][r][1] * q_value
        unclipped = (sc + (acco << 14) + (coeff.dc[o] << 13) + 4096) >> 13
        y = sat(unclipped, 16)
        outputs.append(y)
        accumulators.append(acco)
        if trace is not None:
            trace.output_acc_saturated |= acco != total
            trace.output_saturated |= y != unclipped
            trace.output_clamped[o] = y != unclipped
            trace.chain_clipped[c] |= y != unclipped
    if trace is not None:
        trace.output_acc = accumulators
    return outputs


def compute(coeff, history, trace=None):
    x = feature_vector(history)
    if trace is not None:
        trace.features = x
    activations = hidden_layer(coeff, x, trace)
    current = (history[0][0], history[1][0])
    return output_stage(coeff, activations, current, trace)


class Datapath:
    """Sample-by-sample predistorter; the delay line shifts once per accepted sample."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.history = [[(0, 0)] * TAPS for _ in range(2)]

    def push(self, word):
        current = split_sample(word)
        for c in range(2):
            self.history[c] = [current[c]] + self.history[c][:TAPS - 1]

    def step(self, word, coeff, trace=None):
        self.push(word)
        return join_sample(compute(coeff, self.history, trace))


def clipped_chains(coeff, history):
    """Per chain, whether the output stage clamped its I or Q word for the sample in tap 0."""
    trace = SampleTrace()
    compute(coeff, history, trace)
    return tuple(trace.chain_clipped)


def run_stream(words, coeff_per_sample, traces=None):
    """Output words of a stream from reset; coeff_per_sample is one set or a list with one set per sample."""
    datapath = Datapath()
    outputs = []
    for n, word in enumerate(words):
        coeff = coeff_per_sample[n] if isinstance(coeff_per_sample, list) else coeff_per_sample
        trace = SampleTrace() if traces is not None else None
        outputs.append(datapath.step(word, coeff, trace))
        if traces is not None:
            traces.append(trace)
    return outputs


# OUTPUT CLIP FLAGS

class ClipFlags:
    """Sticky clip flags of the two chains, stepped once per clk_tx cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.flags = [False, False]

    def step(self, clipped=(False, False), clear=(False, False)):
        """clipped: the beat of this cycle clamped chain c; clear: a CLEAR naming chain c is taken in this cycle.

        A clamped beat in the clearing cycle wins, so the flag stays set. Returns the flags of the next cycle.
        """
        for c in range(2):
            self.flags[c] = clipped[c] or (self.flags[c] and not clear[c])
        return tuple(self.flags)


def stream_clips(words, coeff):
    """Per sample of a stream from reset, the chains whose output was clamped."""
    traces = []
    run_stream(words, coeff, traces)
    return [tuple(trace.chain_clipped) for trace in traces]
