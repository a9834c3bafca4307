PAIR_SAMPLES = 512
OBS_SAMPLES = 256
CAPTURE_ROWS = 128
CAPTURE_MACROS = 6


def capture_frames(delay):
    return max(PAIR_SAMPLES - 1, delay + OBS_SAMPLES - 1) + 1


def capture(pair_frames, obs_frames, delay, memories=None):
    """Contents of the six capture macros after one capture.

    pair_frames[p] is the m_axis word of capture frame p or None, obs_frames[q] the list of (chain, {Q, I})
    observation samples of capture frame q in arrival order. memories holds the contents before the capture
    (zeros if not given) and is returned as memories[macro][row]."""
    if memories is None:
        memories = [[0] * CAPTURE_ROWS for _ in range(CAPTURE_MACROS)]
    else:
        memories = [list(rows) for rows in memories]

    for frame in range(capture_frames(delay)):

        # pair
        if frame < PAIR_SAMPLES and frame < len(pair_frames) and pair_frames[frame] is not None:
            memories[frame // CAPTURE_ROWS][frame % CAPTURE_ROWS] = pair_frames[frame]

        # observation
        f = frame - delay
        if 0 <= f < OBS_SAMPLES and frame < len(obs_frames):
            for chain, word in obs_frames[frame]:
                macro = 4 + chain
                row = f // 2
                shift = 32 * (f % 2)
                old = memories[macro][row]
                memories[macro][row] = (old & ~(0xFFFFFFFF << shift)) | ((word & 0xFFFFFFFF) << shift)
    return memories


def capture_from_stream(outputs, observations, first, delay):
    """Capture of a gapless stream whose output sample n = first is pair index 0.

    outputs[n] is output word n, observations[n] = (obs word of chain 0, obs word of chain 1) of the same
    instant, delivered delay frames after output sample n."""
    frames = capture_frames(delay)
    pair_frames = []
    obs_frames = []
    for frame in range(frames):
        n = first + frame
        pair_frames.append(outputs[n] if n < len(outputs) else None)
        m = first + frame - delay
        if 0 <= m < len(observations):
            obs_frames.append([(0, observations[m][0]), (1, observations[m][1])])
        else:
            obs_frames.append([])
    return capture(pair_frames, obs_frames, delay)


def pair_words(memories):
    return [memories[p // CAPTURE_ROWS][p % CAPTURE_ROWS] for p in range(PAIR_SAMPLES)]


def obs_words(memories):
    """obs[c][f] = 32-bit {Q, I} of observation index f of chain c."""
    result = []
    for chain in range(2):
        words = []
        for f in range(OBS_SAMPLES):
            word = memories[4 + chain][f // 2]
            words.append((word >> (32 * (f % 2))) & 0xFFFFFFFF)
        result.append(words)
    return result
