"""Unit check of dpd_datapath against the reference model and the framing rules of the datapath notes.

Builds datapath_tb.sv with Verilator, replays a random stream with gaps, off-phase tvalids, new phases,
set switches, clamping coefficient sets and a reset in mid-traffic, and compares every output word, the
latency of every sample, out_slot, frame_start and drop. Exits non-zero on any difference or failed step.
"""
import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import dpd  # noqa: E402

UNITS = ["dpd_datapath", "dpd_ingress", "dpd_features", "dpd_sequencer", "dpd_mac_array", "dpd_mac_slice",
         "dpd_csa_tree", "dpd_adder", "dpd_accumulators", "dpd_output"]


# COEFFICIENT SETS

def random_set(rng, full_range):
    coeff = dpd.CoeffSet()
    for h in range(dpd.HIDDEN):
        for i in range(dpd.FEATURES):
            coeff.w1[h][i] = rng.randint(-128, 127) if full_range else rng.randint(-20, 20)
        coeff.b1[h] = rng.randint(-32768, 32767)
    for o in range(dpd.OUTPUTS):
        for h in range(dpd.HIDDEN):
            coeff.w2[o][h] = rng.randint(-128, 127) if full_range else rng.randint(-30, 30)
        coeff.dc[o] = rng.randint(-32768, 32767) if full_range else rng.randint(-300, 300)
    for c in range(2):
        for r in range(2):
            for col in range(2):
                near = (8192 if r == col else 0) + rng.randint(-800, 800)
                coeff.s[c][r][col] = rng.randint(-32768, 32767) if full_range else near
    return coeff


def hidden_clamp_set():
    """Drives the hidden accumulators and activations into their clamps at full-scale input."""
    coeff = dpd.CoeffSet()
    for h in range(dpd.HIDDEN):
        for i in range(dpd.FEATURES):
            weight = 127 if h % 2 == 0 else -128
            if h >= 4 and i >= 16:
                weight = 127 if weight == -128 else -weight
            coeff.w1[h][i] = weight
        coeff.b1[h] = 32767 if h % 3 else -32768
    for o in range(dpd.OUTPUTS):
        for h in range(dpd.HIDDEN):
            coeff.w2[o][h] = -128 if (o + h) % 2 == 0 or o == 3 else 127
        coeff.dc[o] = -32768 if o % 2 else 32767
    return coeff


def output_clamp_set():
    """Drives the output-layer sum past 20 bits at negative full-scale input."""
    coeff = dpd.CoeffSet()
    coeff.w1 = [[127] * dpd.FEATURES for _ in range(dpd.HIDDEN)]
    coeff.w2 = [[-128] * dpd.HIDDEN for _ in range(dpd.OUTPUTS)]
    coeff.dc = [-32768, 32767, 0, 5]
    coeff.s = [[[-32768, -32768], [32767, -32768]], [[-32768, 32767], [1, -1]]]
    return coeff


# STIMULUS

class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []          # [rst, up, set_next, tvalid, tdata]
        self.set_next = 0

    def cycle(self, rst=0, up=1, tvalid=0, data=0):
        self.cycles.append([rst, up, self.set_next, tvalid, data])

    def word(self):
        full_scale = self.rng.random() < 0.15
        values = []
        for _ in range(4):
            if full_scale:
                values.append(self.rng.choice([-32768, 32767, -32767, 0, -1, 24000, -24000]))
            else:
                values.append(self.rng.randint(-32768, 32767))
        return dpd.join_sample(values)

    def frames(self, count, gap=0.0, extra=0.0, switch=0.0):
        for _ in range(count):
            if self.rng.random() < switch:
                self.set_next = self.rng.randrange(dpd.SETS)
            send = self.rng.random() >= gap
            self.cycle(tvalid=int(send), data=self.word())
            for _ in range(5):
                self.cycle(tvalid=int(self.rng.random() < extra), data=self.word())

    def constant_frames(self, count, word):
        for _ in range(count):
            self.cycle(tvalid=1, data=word)
            for _ in range(5):
                self.cycle(data=word)


def build_stimulus(rng):
    stim = Stimulus(rng)
    for _ in range(3):
        stim.cycle(rst=1, up=0)
    for i in range(20):
        stim.cycle(up=0, tvalid=int(i % 4 == 0), data=stim.word())
    for _ in range(rng.randrange(6)):
        stim.cycle()
    stim.frames(60, switch=0.1)
    stim.frames(60, gap=0.2, extra=0.05, switch=0.1)

    # stream stops, an off-phase tvalid within two frames, then a new phase
    for _ in range(8):
        stim.cycle()
    stim.cycle(tvalid=1, data=stim.word())
    for _ in range(7):
        stim.cycle()
    stim.frames(40, switch=0.2)

    # new phase as early as allowed
    for _ in range(13):
        stim.cycle()
    stim.frames(40, extra=0.03, switch=0.2)

    # clamps
    stim.set_next = 9
    for value in (32767, -32768, 32767, -32768):
        for k in range(12):
            stim.constant_frames(1, dpd.join_sample([value, value if k % 3 else -value, -value, value]))
    stim.set_next = 8
    for value in (-32768, 32767, -32768):
        stim.constant_frames(10, dpd.join_sample([value] * 4))
    stim.set_next = 2

    # reset in mid-traffic, inputs ignored until up
    for _ in range(9):
        stim.cycle()
    for _ in range(2):
        stim.cycle(rst=1, up=0)
    for _ in range(10):
        stim.cycle(up=0, tvalid=1, data=stim.word())
    stim.frames(50, gap=0.1, switch=0.2)
    for _ in range(40):
        stim.cycle()
    return stim.cycles


# REFERENCE

def reference(cycles, sets, latency):
    """Accepted samples, drops and frame starts by the framing rules, and the expected beats."""
    frame_cycle = 0
    idle_frames = 2
    events = []               # (cycle, word) for accepted samples, (cycle, None) for a reset
    drops = []
    frame_starts = []
    for t, (rst, up, _, tvalid, data) in enumerate(cycles):
        if rst:
            frame_cycle = 0
            idle_frames = 2
            events.append((t, None))
            continue
        if frame_cycle == 0:
            frame_starts.append(t)
        in_phase = frame_cycle == 5
        accept = bool(tvalid and up and (in_phase or idle_frames == 2))
        if tvalid and up and not accept:
            drops.append(t + 1)
        if accept:
            events.append((t, data))
            idle_frames = 0
        elif in_phase and idle_frames < 2:
            idle_frames += 1
        frame_cycle = 0 if (accept or in_phase) else frame_cycle + 1

    resets = [t for t, data in events if data is None]
    datapath = dpd.Datapath()
    beats = []
    clamps = {"hidden_saturated": 0, "activation_clipped": 0, "output_acc_saturated": 0, "output_saturated": 0}
    for t, data in events:
        if data is None:
            datapath.reset()
            continue
        trace = dpd.SampleTrace()
        word = datapath.step(data, sets[cycles[t + 1][2]], trace)
        for name in clamps:
            clamps[name] += int(getattr(trace, name))
        beat = t + latency
        if beat < len(cycles) and not any(t < r <= beat for r in resets):
            beats.append((beat, word))
    return beats, drops, frame_starts, clamps


# RUN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--latency", type=int, default=20)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--work", default=str(ROOT / "build" / "dp" / "check"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    sets = [dpd.CoeffSet.identity()] + [random_set(rng, s % 2 == 0) for s in range(1, 8)]
    sets += [output_clamp_set(), hidden_clamp_set()]
    image = dpd.pack_image(sets)
    for row in range(dpd.SETS * dpd.SET_ROWS, dpd.ROWS):
        image[row] = [rng.getrandbits(64) for _ in range(dpd.MACROS)]
    cycles = build_stimulus(rng)

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "stimulus.hex", "w") as f:
        for rst, up, set_next, tvalid, data in cycles:
            f.write("%x%x%x%x%016x\n" % (rst, up, set_next, tvalid, data))
    with open(work / "image.hex", "w") as f:
        for words in image:
            f.write("%096x\n" % sum(word << (64 * m) for m, word in enumerate(words)))

    sources = [str(pathlib.Path(__file__).with_name("datapath_tb.sv"))]
    sources += [str(pathlib.Path(args.rtl).resolve() / (unit + ".sv")) for unit in UNITS]
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-GCYCLES=%d" % len(cycles), "--top-module", "datapath_tb", "-Mdir", "obj", "-o", "datapath_tb"]
                   + sources, cwd=work, check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["./obj/datapath_tb"], cwd=work, check=True, stdout=subprocess.DEVNULL)

    beats, drops, frame_starts = [], [], []
    out_slots = set()
    lines = open(work / "trace.txt").read().split("\n")
    for line in lines:
        if not line:
            continue
        t, tvalid, data, out_slot, frame_start, drop = line.split()
        t = int(t)
        if tvalid == "1":
            beats.append((t, int(data, 16)))
        if out_slot == "1":
            out_slots.add(t)
        if frame_start == "1" and not cycles[t][0]:
            frame_starts.append(t)
        if drop == "1":
            drops.append(t)
    if len(lines) < len(cycles):
        sys.exit("trace is short: %d of %d cycles" % (len(lines), len(cycles)))

    expected_beats, expected_drops, expected_starts, clamps = reference(cycles, sets, args.latency)
    errors = []
    if len(beats) != len(expected_beats):
        errors.append("%d beats, expected %d" % (len(beats), len(expected_beats)))
    for (t, word), (expected_t, expected_word) in zip(beats, expected_beats):
        if t != expected_t:
            errors.append("beat in cycle %d, expected in cycle %d" % (t, expected_t))
            break
        if word != expected_word:
            errors.append("cycle %d: %016x, expected %016x" % (t, word, expected_word))
    errors += ["beat in cycle %d without out_slot" % t for t, _ in beats if t not in out_slots]
    if drops != expected_drops:
        errors.append("drops in cycles %s, expected %s" % (drops[:8], expected_drops[:8]))
    if frame_starts != expected_starts:
        errors.append("frame starts differ")

    for error in errors[:15]:
        print("ERROR", error)
    print("seed %d: %d cycles, %d samples, %d drops, clamps %s, %d errors"
          % (args.seed, len(cycles), len(expected_beats), len(expected_drops), clamps, len(errors)))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
