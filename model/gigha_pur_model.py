import numpy as np

CELL_SAMPLES = 32
CELL_CYCLES = 64
LATENCY = 352
DECISION = 332
SWAP_SAMPLE_CYCLE = 121
RUN_DELAY = 512

BANK_WORDS = 64
TEMPLATE_WORDS = 128
PHASES = 32
TAPS = 16

RESET_REGS = {
    "BL_THRESH": 16,
    "GAIN": 0x10,
    "CONF_THRESH": 0,
    "SEP_MIN": 32,
    "FIT_SHIFT": 14,
    "REBUILD_SHIFT": 14,
    "RES_THRESH": 0xFFFF,
}


# INTEGER HELPERS

def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


def requantize(acc, shift):
    if shift > 0:
        acc += 1 << (shift - 1)
    return acc >> shift


# NETWORK IMAGE

# layer: (first word, word count, groups, filters, inputs)
MAC_LAYERS = {
    2: ((0,), 16, 4, 8, 64),
    3: ((16,), 12, 2, 16, 24),
    4: ((28,), 24, 2, 16, 48),
    5: ((55,), 4, 4, 8, 16),
    6: ((59, 60, 63), 3, 8, 4, 24),
}
BIAS_FIRST = {1: 0, 2: 8, 3: 16, 4: 32, 5: 48, 6: 56}
FILTERS = {1: 8, 2: 8, 3: 16, 4: 16, 5: 8, 6: 4}
BIAS_WORDS = (53, 54, 61, 62)


def mac_word_address(layer, index):
    starts = MAC_LAYERS[layer][0]
    if len(starts) == 1:
        return starts[0] + index
    return starts[index]


class Network:
    """Signed weights w[L] as (filters, inputs), biases b[L], shifts s[L]."""

    def __init__(self, weights, biases, shifts):
        self.w = {layer: np.array(weights[layer], dtype=np.int64) for layer in weights}
        self.b = {layer: np.array(biases[layer], dtype=np.int64) for layer in biases}
        self.s = dict(shifts)

    @classmethod
    def from_bank(cls, words):
        byte = lambda word, b: signed(words[word] >> (8 * b), 8)
        weights = {1: [[byte(52, 4 * f + t) for t in range(4)] for f in range(8)]}
        for layer, (_, count, groups, filters, inputs) in MAC_LAYERS.items():
            matrix = [[0] * inputs for _ in range(filters)]
            for i in range(count):
                address = mac_word_address(layer, i)
                for b in range(32):
                    g, f = divmod(b, filters)
                    matrix[f][groups * i + g] = byte(address, b)
            weights[layer] = matrix

        bias_all = []
        for word in BIAS_WORDS:
            for j in range(16):
                bias_all.append(signed(words[word] >> (16 * j), 16))
        biases = {layer: bias_all[BIAS_FIRST[layer]:BIAS_FIRST[layer] + FILTERS[layer]] for layer in FILTERS}
        shifts = {layer: (words[62] >> (192 + 5 * (layer - 1))) & 31 for layer in FILTERS}
        return cls(weights, biases, shifts)

    def to_bank(self):
        words = [0] * BANK_WORDS

        def put_byte(word, b, value):
            assert -128 <= value <= 127
            words[word] |= (int(value) & 0xFF) << (8 * b)

        for f in range(8):
            for t in range(4):
                put_byte(52, 4 * f + t, self.w[1][f][t])
        for layer, (_, count, groups, filters, inputs) in MAC_LAYERS.items():
            for i in range(count):
                address = mac_word_address(layer, i)
                for b in range(32):
                    g, f = divmod(b, filters)
                    put_byte(address, b, self.w[layer][f][groups * i + g])

        bias_all = [0] * 64
        for layer in FILTERS:
            for f in range(FILTERS[layer]):
                value = int(self.b[layer][f])
                assert -32768 <= value <= 32767
                bias_all[BIAS_FIRST[layer] + f] = value
        for k, word in enumerate(BIAS_WORDS):
            for j in range(16):
                if 16 * k + j < 60:
                    words[word] |= (bias_all[16 * k + j] & 0xFFFF) << (16 * j)
        for layer in FILTERS:
            assert 0 <= self.s[layer] <= 31
            words[62] |= self.s[layer] << (192 + 5 * (layer - 1))
        return words


def templates_from_words(words):
    h = np.zeros((PHASES, TAPS), dtype=np.int64)
    for phase in range(PHASES):
        for i in range(TAPS):
            h[phase][i] = signed(words[4 * phase + i // 4] >> (16 * (i % 4)), 16)
    return h


def templates_to_words(h):
    words = [0] * TEMPLATE_WORDS
    for phase in range(PHASES):
        for i in range(TAPS):
            words[4 * phase + i // 4] |= (int(h[phase][i]) & 0xFFFF) << (16 * (i % 4))
    return words


# SAMPLE INPUT

def sample_input(lines, first_cycle, end_cycle):
    """Returns t0, the per-slot codes and the cycles of gap events."""
    start_line = None
    for line in range(first_cycle, min(end_cycle, len(lines))):
        if lines[line][0]:
            start_line = line
            break
    if start_line is None:
        return None, [], []

    t0 = start_line + 1
    codes = []
    gaps = []
    code = 0
    for line in range(start_line, end_cycle - 1):
        valid, data = lines[line] if line < len(lines) else (0, 0)
        on_slot = (line - start_line) % 2 == 0
        if on_slot:
            if valid:
                code = data
            else:
                gaps.append(line + 1)
            codes.append(code)
        elif valid:
            gaps.append(line + 1)
    return t0, codes, gaps


# BASELINE RESTORER

def per_cell(value):
    return value if callable(value) else (lambda c: value)


def restorer(codes, bl_thresh, gain):
    """bl_thresh and gain are values, or functions of the cell whose first slot captures them."""
    bl_thresh_of = per_cell(bl_thresh)
    gain_of = per_cell(gain)
    window = [0] * 8
    oldest = 0
    total = 0
    d_out = []
    r_out = []
    for m, x in enumerate(codes):
        if m % CELL_SAMPLES == 0:
            threshold = bl_thresh_of(m // CELL_SAMPLES)
            factor = gain_of(m // CELL_SAMPLES)
        d = 8 * x - total
        r = clamp((d * factor + 64) >> 7, -128, 127)
        d_out.append(d)
        r_out.append(r)
        if m < 8 or d < 8 * threshold:
            total += x - window[oldest]
            window[oldest] = x
            oldest = (oldest + 1) % 8
    return d_out, r_out


# CONVOLUTION LAYERS

def mac(weights, bias, inputs):
    acc = bias.astype(np.int64) + weights.astype(np.int64) @ np.asarray(inputs, dtype=np.int64)
    return [wrap32(int(a)) for a in acc]


def relu8(accs, shift):
    return np.array([clamp(requantize(a, shift), 0, 127) for a in accs], dtype=np.int64)


def conv1(r_cell, net):
    y = np.zeros((8, 8), dtype=np.int64)
    for p in range(8):
        y[p] = relu8(mac(net.w[1], net.b[1], r_cell[4 * p:4 * p + 4]), net.s[1])
    return y


def conv2(y1, net):
    return relu8(mac(net.w[2], net.b[2], y1.reshape(64)), net.s[2])


def conv3(y2_taps, net):
    return relu8(mac(net.w[3], net.b[3], np.concatenate(y2_taps)), net.s[3])


def conv4(y3_taps, net):
    return relu8(mac(net.w[4], net.b[4], np.concatenate(y3_taps)), net.s[4])


def conv5(y4, net):
    return relu8(mac(net.w[5], net.b[5], y4), net.s[5])


def conv6(y5_taps, net):
    accs = mac(net.w[6], net.b[6], np.concatenate(y5_taps))
    v = [requantize(a, net.s[6]) for a in accs]
    return (clamp(v[0], -128, 127), clamp(v[1], 0, 1023), clamp(v[2], -128, 127), clamp(v[3], 0, 1023))


# PEAK PICKER

def peak_picker(outputs, picker_open, conf_thresh, sep_min):
    conf = (outputs[0], outputs[2])
    off = (outputs[1], outputs[3])
    threshold = signed(conf_thresh, 8)
    accepted = [picker_open and conf[j] > threshold for j in range(2)]
    if accepted[0] and accepted[1] and abs(off[0] - off[1]) < sep_min:
        if conf[1] <= conf[0]:
            accepted[1] = False
        else:
            accepted[0] = False
    return accepted


def stamp(cell, offset):
    return (32 * CELL_SAMPLES * cell + offset) % (1 << 45)


# AMPLITUDE FITTER

def contribution(known, sample):
    total = 0
    for start, rebuilt in known:
        if 0 <= sample - start < TAPS:
            total += rebuilt[sample - start]
    return total


def fitter(window, start, known, taps, fit_shift, rebuild_shift):
    fitted = [sat16(window[i] - contribution(known, start + i)) for i in range(TAPS)]
    corr = sum(fitted[i] * int(taps[i]) for i in range(TAPS))
    raw = requantize(corr, fit_shift)
    amplitude = sat16(raw)
    rebuilt = [sat16(requantize(amplitude * int(taps[i]), rebuild_shift)) for i in range(TAPS)]
    return amplitude, amplitude != raw, rebuilt


# RESIDUAL VALIDATOR

def validator(window, start, known, res_thresh):
    residual = sum(abs(window[i] - contribution(known, start + i)) for i in range(TAPS))
    return residual, residual > res_thresh


# EVENT WORD

def event_word(cell, offset, amplitude, saturated, transition, residual_flag):
    return (stamp(cell, offset)
            | (amplitude & 0xFFFF) << 45
            | int(saturated) << 61
            | int(transition) << 62
            | int(residual_flag) << 63)


# EVENT COUNT AND STATUS

STATUS_BITS = ("ACTIVE_BANK", "SWAP_BUSY", "STARTED", "PICKER_OPEN", "SAMPLE_GAP", "COUNT_WRAP")
STATUS = {name: 1 << bit for bit, name in enumerate(STATUS_BITS)}
COUNT_LIMIT = 1 << 32


def count_step(count, count_wrap, words, clear=False):
    """EVENT_COUNT and COUNT_WRAP after a core cycle in which `words` words leave and, with clear, STATUS is
    written with bit 5 set. A wrap in the cycle of the clear wins."""
    total = count + words
    return total % COUNT_LIMIT, total >= COUNT_LIMIT or (count_wrap and not clear)


# CHANNEL

def run_channel(codes, cells, regs, network_of_cell, templates_of_cell, picker_open, transition):
    """Every layer of cell c uses network_of_cell(c), and its fits see templates_of_cell(c). regs is one
    register set, or a function of the cell giving the set that the cell captures."""
    regs_of = per_cell(regs)
    needed = CELL_SAMPLES * (cells + 4) + TAPS
    assert len(codes) >= needed, (len(codes), needed)
    d, r = restorer(codes[:needed], lambda c: regs_of(c)["BL_THRESH"], lambda c: regs_of(c)["GAIN"])

    span = cells + 3
    nets = [network_of_cell(c) for c in range(span)]
    y1 = [conv1(r[32 * c:32 * c + 32], nets[c]) for c in range(span)]
    y2 = [conv2(y1[c], nets[c]) for c in range(span)]
    zero = {8: np.zeros(8, dtype=np.int64), 16: np.zeros(16, dtype=np.int64)}
    tap = lambda layer, c, width: layer[c] if c >= 0 else zero[width]
    y3 = [conv3([tap(y2, c - 1, 8), y2[c], y2[c + 1]], nets[c]) for c in range(span - 1)]
    y4 = [conv4([tap(y3, c - 1, 16), y3[c], y3[c + 1]], nets[c]) for c in range(span - 2)]
    y5 = [conv5(y4[c], nets[c]) for c in range(span - 2)]
    y6 = [conv6([tap(y5, c - 1, 8), y5[c], y5[c + 1]], nets[c]) for c in range(cells)]

    events = []
    fits = []
    previous = []
    for c in range(cells):
        open_now = picker_open(c)
        regs = regs_of(c)
        accepted = peak_picker(y6[c], open_now, regs["CONF_THRESH"], regs["SEP_MIN"])
        h = templates_of_cell(c)
        offsets = (y6[c][1], y6[c][3])

        pulses = {}
        known = list(previous)
        for j in range(2):
            if not accepted[j]:
                continue
            start = CELL_SAMPLES * c + (offsets[j] >> 5)
            window = d[start:start + TAPS]
            amplitude, saturated, rebuilt = fitter(window, start, known, h[offsets[j] % 32],
                                                   regs["FIT_SHIFT"], regs["REBUILD_SHIFT"])
            pulses[j] = (start, window, amplitude, saturated, rebuilt)
            known.append((start, rebuilt))

        for j in sorted(pulses):
            start, window, amplitude, saturated, rebuilt = pulses[j]
            residual, flag = validator(window, start, known, regs["RES_THRESH"])
            word = event_word(c, offsets[j], amplitude, saturated, transition(c), flag)
            events.append((c, j, word))
            fits.append((c, j, start, amplitude, residual))
        previous = [(pulses[j][0], pulses[j][4]) for j in sorted(pulses)]

    layers = {"d": d, "r": r, "y1": y1, "y2": y2, "y3": y3, "y4": y4, "y5": y5, "y6": y6, "fits": fits}
    return events, layers
