#!/usr/bin/env python3
"""Bit-exact reference model of heron_gru. Run alone for its self-test, or with case folders to recheck them."""

import itertools
import math
import os
import random
import sys
from operator import mul

HIDDEN = 32
MOTION = 16
CONTEXT = 16
CHANNELS = HIDDEN + MOTION + CONTEXT
ENCODER_INPUTS = 51
ENCODER_BLOCKS = 11
TAPS = 5
WORD_PIXELS = 32
WORD_BEATS = 4
COLUMNS = 8
MAX_WIDTH = 32
MAX_HEIGHT = 24
MAX_ITERATIONS = 15

# Conv layers in weight-file order. Conv layer k is requantizer layer k + 1.
HZ, HR, HQ, VZ, VR, VQ = range(6)
LAYER_NAMES = ("encoder", "hz", "hr", "hq", "vz", "vr", "vq")
ENCODER_PATTERNS = MOTION * ENCODER_BLOCKS
CONV_PATTERNS = HIDDEN * CHANNELS
WEIGHT_PATTERNS = ENCODER_PATTERNS + 6 * CONV_PATTERNS

WEST, EAST, NORTH, SOUTH = range(4)
OPPOSITE = (EAST, WEST, SOUTH, NORTH)
SIDE_NAMES = ("west", "east", "north", "south")

TYPE_CONFIG = 0x10
TYPE_HIDDEN_LOAD = 0x11
TYPE_CONTEXT = 0x12
TYPE_COLUMN_HALO = 0x20
TYPE_ROW_HALO = 0x21
TYPE_CORRELATION = 0x30
TYPE_HIDDEN = 0x40


# Arithmetic

def round_shift(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def saturate(value):
    if value < -128:
        return -128
    if value > 127:
        return 127
    return value


def requantize(accumulator, scale, shift):
    return saturate(round_shift(accumulator * scale, shift))


def rmul(r, h):
    return round_shift(r * h, 8)


def combine(h, z, q):
    return round_shift(256 * h + z * (q - h), 8)


# Activation tables, index k + 8

SIG_BASE = (0, 0, 1, 2, 5, 12, 31, 69, 128, 187, 225, 244, 251, 254, 255, 255)
SIG_SLOPE = (0, 1, 1, 3, 7, 19, 38, 59, 59, 38, 19, 7, 3, 1, 0, 0)
TANH_BASE = (-128, -128, -127, -126, -123, -116, -97, -59, 0, 59, 97, 116, 123, 126, 127, 127)
TANH_SLOPE = (0, 1, 1, 3, 7, 19, 38, 59, 59, 38, 19, 7, 3, 1, 0, 0)


def piecewise(base, slope, y):
    k = y >> 4
    return base[k + 8] + ((slope[k + 8] * (y - 16 * k) + 8) >> 4)


def sig(y):
    return piecewise(SIG_BASE, SIG_SLOPE, y)


def tanh(y):
    return piecewise(TANH_BASE, TANH_SLOPE, y)


# Lookup by y + 128
SIG_TABLE = tuple(sig(y) for y in range(-128, 128))
TANH_TABLE = tuple(tanh(y) for y in range(-128, 128))


def table_errors():
    """Compare the table constants with the rule that defines them."""
    errors = []

    def nearest(value, low, high):
        return min(high, max(low, math.floor(value + 0.5)))

    sig_rule = [nearest(256.0 / (1.0 + math.exp(-k)), 0, 255) for k in range(-8, 9)]
    tanh_rule = [nearest(128.0 * math.tanh(k / 2.0), -128, 127) for k in range(-8, 9)]
    for name, base, slope, rule in (("SIG", SIG_BASE, SIG_SLOPE, sig_rule),
                                    ("TANH", TANH_BASE, TANH_SLOPE, tanh_rule)):
        for index in range(16):
            k = index - 8
            if base[index] != rule[index]:
                errors.append("%s B[%d] is %d, rule gives %d" % (name, k, base[index], rule[index]))
            if slope[index] != rule[index + 1] - rule[index]:
                errors.append("%s S[%d] is %d, rule gives %d"
                              % (name, k, slope[index], rule[index + 1] - rule[index]))
    for name, table, low, high in (("SIG", SIG_TABLE, 0, 255), ("TANH", TANH_TABLE, -128, 127)):
        if min(table) < low or max(table) > high:
            errors.append("%s leaves its output range" % name)
        if any(b < a for a, b in zip(table, table[1:])):
            errors.append("%s is not monotonic" % name)
    return errors


# Weights

class WeightSet:
    """encoder: 16 x 55 (inputs 51 to 54 are the pad weights of block 10); conv: 6 x 32 x 64 x 5."""

    def __init__(self, encoder, conv):
        self.encoder = encoder
        self.conv = conv
        self.encoder_rows = [row[:ENCODER_INPUTS] for row in encoder]
        self.conv_rows = [[[w for taps in output for w in taps] for output in layer] for layer in conv]

    def patterns(self):
        encoder = [tuple(self.encoder[o][TAPS * block:TAPS * block + TAPS])
                   for o in range(MOTION) for block in range(ENCODER_BLOCKS)]
        conv = [tuple(self.conv[layer][o][i])
                for layer in range(6) for o in range(HIDDEN) for i in range(CHANNELS)]
        return encoder + conv

    @classmethod
    def from_patterns(cls, patterns):
        if len(patterns) != WEIGHT_PATTERNS:
            raise ValueError("expected %d weight patterns, got %d" % (WEIGHT_PATTERNS, len(patterns)))
        encoder = [[w for block in range(ENCODER_BLOCKS) for w in patterns[ENCODER_BLOCKS * o + block]]
                   for o in range(MOTION)]
        conv = [[[list(patterns[ENCODER_PATTERNS + CONV_PATTERNS * layer + CHANNELS * o + i])
                  for i in range(CHANNELS)] for o in range(HIDDEN)] for layer in range(6)]
        return cls(encoder, conv)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pack_pattern(weights):
    return sum((w & 0xFF) << (8 * t) for t, w in enumerate(weights))


def unpack_pattern(beat):
    return tuple(signed8(beat >> (8 * t)) for t in range(TAPS))


# Schedule and weight stream

def pass_schedule(height, vertical):
    """Row steps of one pass: ("ZR", y) and ("Q", y)."""
    if not vertical:
        for y in range(height):
            yield "ZR", y
            yield "Q", y
        return
    for y in range(height):
        yield "ZR", y
        if y >= 2:
            yield "Q", y - 2
    for y in range(height - 2, height):
        yield "Q", y


def weight_stream(patterns, width, height, iterations, columns=COLUMNS):
    """Every beat of one frame's weight stream, as 40-bit integers."""
    beats = [pack_pattern(p) for p in patterns]
    groups = -(-width // columns)

    encoder_row = [beats[ENCODER_BLOCKS * (8 * ob + o) + block]
                   for ob in range(2) for _ in range(groups)
                   for block in range(ENCODER_BLOCKS) for o in range(8)]

    def conv_blocks(blocks):
        row = []
        for layer, ob in blocks:
            base = ENCODER_PATTERNS + CONV_PATTERNS * layer
            for _ in range(groups):
                for i in range(CHANNELS):
                    for o in range(8):
                        row.append(beats[base + CHANNELS * (8 * ob + o) + i])
        return row

    rows = {}
    for vertical, (z_layer, r_layer, q_layer) in ((False, (HZ, HR, HQ)), (True, (VZ, VR, VQ))):
        rows[vertical, "ZR"] = conv_blocks([(r_layer, ob) for ob in range(4)]
                                           + [(z_layer, ob) for ob in range(4)])
        rows[vertical, "Q"] = conv_blocks([(q_layer, ob) for ob in range(4)])

    for _ in range(iterations):
        for _ in range(height):
            yield from encoder_row
        for vertical in (False, True):
            for step, _ in pass_schedule(height, vertical):
                yield from rows[vertical, step]


def weight_beat_count(width, height, iterations, columns=COLUMNS):
    return iterations * height * -(-width // columns) * WEIGHT_PATTERNS


# Tile computation. Planes are lists of rows and hold only x < W.

def encode(weights, scale, shift, corr, width, height, probe=None):
    """Motion planes from 51 correlation and flow planes."""
    motion = [[None] * height for _ in range(MOTION)]
    for y in range(height):
        samples = [[corr[i][y][x] for i in range(ENCODER_INPUTS)] for x in range(width)]
        accumulators = [[sum(map(mul, row, sample)) for sample in samples]
                        for row in weights.encoder_rows]
        if probe:
            probe(0, accumulators)
        s, n = scale[0], shift[0]
        for o in range(MOTION):
            motion[o][y] = [max(0, requantize(a, s, n)) for a in accumulators[o]]
    return motion


def edge_values(plane, side, width, height):
    """What a neighbour receives on its side `side` from this plane."""
    if side == WEST:
        return [(plane[y][width - 2], plane[y][width - 1]) for y in range(height)]
    if side == EAST:
        return [(plane[y][0], plane[y][1]) for y in range(height)]
    if side == NORTH:
        return [plane[height - 2][:width], plane[height - 1][:width]]
    return [plane[0][:width], plane[1][:width]]


def _extend(plane, low, high, vertical, width, height):
    # Horizontal: rows with two halo columns each side. Vertical: columns with two halo rows.
    if not vertical:
        lines = []
        for y in range(height):
            before = list(low[y]) if low else [0, 0]
            after = list(high[y]) if high else [0, 0]
            lines.append(before + plane[y][:width] + after)
        return lines
    lines = []
    for x in range(width):
        before = [low[0][x], low[1][x]] if low else [0, 0]
        after = [high[0][x], high[1][x]] if high else [0, 0]
        lines.append(before + [plane[y][x] for y in range(height)] + after)
    return lines


def _side(halo, side, channel):
    if halo is None or side not in halo:
        return None
    return halo[side][channel]


def _windows(extended, vertical, y, width):
    # One window per pixel of row y, input channel major, tap minor
    if vertical:
        return [list(itertools.chain.from_iterable(lines[x][y:y + TAPS] for lines in extended))
                for x in range(width)]
    rows = [lines[y] for lines in extended]
    return [list(itertools.chain.from_iterable(row[x:x + TAPS] for row in rows))
            for x in range(width)]


def _gate(weight_rows, windows, layer, table, scale, shift, probe):
    accumulators = [[sum(map(mul, row, window)) for window in windows] for row in weight_rows]
    if probe:
        probe(layer, accumulators)
    s, n = scale[layer], shift[layer]
    return [[table[requantize(a, s, n) + 128] for a in output] for output in accumulators]


def _pass_layers(vertical):
    return (VZ, VR, VQ) if vertical else (HZ, HR, HQ)


def _pass_sides(vertical):
    return (NORTH, SOUTH) if vertical else (WEST, EAST)


def _extend_inputs(hidden, motion, context, halo, vertical, width, height):
    low, high = _pass_sides(vertical)
    planes = hidden + motion + context
    return [_extend(planes[ch], _side(halo, low, ch), _side(halo, high, ch), vertical, width, height)
            for ch in range(CHANNELS)]


def _zr_row(weights, scale, shift, vertical, extended, y, width, probe):
    z_layer, r_layer, _ = _pass_layers(vertical)
    windows = _windows(extended, vertical, y, width)
    r = _gate(weights.conv_rows[r_layer], windows, r_layer + 1, SIG_TABLE, scale, shift, probe)
    z = _gate(weights.conv_rows[z_layer], windows, z_layer + 1, SIG_TABLE, scale, shift, probe)
    return r, z


def gated_state(weights, scale, shift, vertical, hidden, motion, context, halo):
    """g = r*h of a whole tile, for exchanging it between tiles in the whole-frame comparison."""
    height, width = len(hidden[0]), len(hidden[0][0])
    extended = _extend_inputs(hidden, motion, context, halo, vertical, width, height)
    gated = [[None] * height for _ in range(HIDDEN)]
    for y in range(height):
        r, _ = _zr_row(weights, scale, shift, vertical, extended, y, width, None)
        for o in range(HIDDEN):
            gated[o][y] = [rmul(a, b) for a, b in zip(r[o], hidden[o][y])]
    return gated


def run_pass(weights, scale, shift, vertical, hidden, motion, context, halo,
             gated_halo=None, probe=None, combine=combine):
    """One GRU pass over a tile in the block's row order. Returns the new hidden planes."""
    height, width = len(hidden[0]), len(hidden[0][0])
    low, high = _pass_sides(vertical)
    _, _, q_layer = _pass_layers(vertical)
    extended = _extend_inputs(hidden, motion, context, halo, vertical, width, height)
    zero = [[0] * width for _ in range(height)]
    gated = [_extend(zero, _side(gated_halo, low, ch), _side(gated_halo, high, ch), vertical, width, height)
             for ch in range(HIDDEN)]
    features = extended[HIDDEN:]
    result = [[row[:] for row in plane] for plane in hidden]
    z_rows = {}
    gated_rows = set()
    replaced = set()

    for step, y in pass_schedule(height, vertical):
        reach = range(y - 2, y + 3) if vertical else (y,)

        if step == "ZR":
            # A ZR must never see a row that its pass has already replaced.
            if replaced.intersection(reach):
                raise RuntimeError("ZR(%d) reads a replaced hidden row" % y)
            r, z = _zr_row(weights, scale, shift, vertical, extended, y, width, probe)
            for o in range(HIDDEN):
                h_row = hidden[o][y]
                lines = gated[o]
                for x in range(width):
                    a, b = (x, y) if vertical else (y, x)
                    lines[a][b + 2] = rmul(r[o][x], h_row[x])
            z_rows[y] = z
            gated_rows.add(y)
            continue

        if any(0 <= row < height and row not in gated_rows for row in reach):
            raise RuntimeError("Q(%d) reads g before its ZR" % y)
        windows = _windows(gated + features, vertical, y, width)
        q = _gate(weights.conv_rows[q_layer], windows, q_layer + 1, TANH_TABLE, scale, shift, probe)
        z = z_rows.pop(y)
        for o in range(HIDDEN):
            h_row = hidden[o][y]
            new_row = result[o][y]
            lines = extended[o]
            for x in range(width):
                value = combine(h_row[x], z[o][x], q[o][x])
                new_row[x] = value
                a, b = (x, y) if vertical else (y, x)
                lines[a][b + 2] = value
        replaced.add(y)

    return result


# Frame on one block

class Frame:
    """One frame's load and inputs. Words hold all 32 pixels; bytes for x >= W are sent as given.

    hidden: 32 planes x HT rows x 32, context: 16 x HT x 32, corr: iterations x 51 x HT x 32.
    halo: iterations x (horizontal, vertical) x {receiving side: 64 channel entries}, non-border
    sides only. halo_order: the same shape with lists of (channel, side, band or r), or None.
    """

    def __init__(self, width, height, border, iterations, scale, shift,
                 hidden, context, corr, halo, halo_order=None):
        self.width = width
        self.height = height
        self.border = border
        self.iterations = iterations
        self.scale = scale
        self.shift = shift
        self.hidden = hidden
        self.context = context
        self.corr = corr
        self.halo = halo
        self.halo_order = halo_order

    def is_border(self, side):
        return bool((self.border >> side) & 1)

    def bands(self):
        return -(-self.height // 16)

    def header(self):
        return self.width | (self.height << 8) | (self.border << 16) | (self.iterations << 24)

    def halo_keys(self, vertical):
        """Receiving side keys of one pass in the order that the block sends them."""
        count = 2 if vertical else self.bands()
        return [(ch, side, index) for ch in range(CHANNELS) for side in _pass_sides(vertical)
                if not self.is_border(side) for index in range(count)]

    def check(self):
        if not 2 <= self.width <= MAX_WIDTH or not 2 <= self.height <= MAX_HEIGHT:
            raise ValueError("tile %d x %d out of range" % (self.width, self.height))
        if not 1 <= self.iterations <= MAX_ITERATIONS or not 0 <= self.border <= 15:
            raise ValueError("iterations or border out of range")
        if any(not 0 <= s <= 255 for s in self.scale) or any(not 0 <= n <= 31 for n in self.shift):
            raise ValueError("scale or shift out of range")
        if len(self.corr) != self.iterations or len(self.halo) != self.iterations:
            raise ValueError("inputs do not match the iteration count")
        for passes in self.halo:
            for vertical in (False, True):
                expected = {side for side in _pass_sides(vertical) if not self.is_border(side)}
                if set(passes[vertical]) != expected:
                    raise ValueError("halo sides do not match the border flags")


class Iteration:
    def __init__(self, hidden, exchanges):
        self.hidden = hidden
        self.exchanges = exchanges


def run_frame(weights, frame, probe=None, combine=combine):
    """Iterations of one frame. Each holds the hidden state after it and the 64 planes that its
    two halo exchanges send."""
    width, height = frame.width, frame.height
    hidden = [[row[:width] for row in plane] for plane in frame.hidden]
    context = [[row[:width] for row in plane] for plane in frame.context]
    iterations = []
    for index in range(frame.iterations):
        motion = encode(weights, frame.scale, frame.shift, frame.corr[index], width, height, probe)
        exchanges = []
        for vertical in (False, True):
            exchanges.append(hidden + motion + context)
            hidden = run_pass(weights, frame.scale, frame.shift, vertical, hidden, motion, context,
                              frame.halo[index][vertical], probe=probe, combine=combine)
        iterations.append(Iteration(hidden, exchanges))
    return iterations


# Port streams

def header(kind, fields=0):
    return (kind << 56) | fields


def word_beats(pixels):
    data = bytes(p & 0xFF for p in pixels) + bytes(WORD_PIXELS - len(pixels))
    return [int.from_bytes(data[8 * b:8 * b + 8], "little") for b in range(WORD_BEATS)]


def beats_word(beats):
    data = b"".join(beat.to_bytes(8, "little") for beat in beats)
    return [signed8(byte) for byte in data]


def halo_word(entry, side, index, height):
    if side in (NORTH, SOUTH):
        return word_beats(entry[index])
    pixels = []
    for j in range(16):
        y = 16 * index + j
        pixels.extend(entry[y] if y < height else (0, 0))
    return word_beats(pixels)


def halo_packet(channel, side, index, entry, height):
    kind = TYPE_ROW_HALO if side in (NORTH, SOUTH) else TYPE_COLUMN_HALO
    return [header(kind, (channel << 8) | (index << 4) | side)] + halo_word(entry, side, index, height)


def frame_beats(frame, iterations):
    """Input beats (feat, corr, halo_in) and expected output beats (hid, halo_out) of one frame."""
    width, height = frame.width, frame.height
    beats = {"feat": [], "corr": [], "halo_in": [], "hid": [], "halo_out": []}

    feat = beats["feat"]
    feat.append(header(TYPE_CONFIG, frame.header()))
    feat.append(sum(s << (8 * layer) for layer, s in enumerate(frame.scale)))
    feat.append(sum(n << (8 * layer) for layer, n in enumerate(frame.shift)))
    for kind, planes in ((TYPE_HIDDEN_LOAD, frame.hidden), (TYPE_CONTEXT, frame.context)):
        feat.append(header(kind))
        for plane in planes:
            for y in range(height):
                feat.extend(word_beats(plane[y]))

    for index in range(frame.iterations):
        for y in range(height):
            beats["corr"].append(header(TYPE_CORRELATION, y))
            for plane in frame.corr[index]:
                beats["corr"].extend(word_beats(plane[y]))

        for vertical in (False, True):
            halo = frame.halo[index][vertical]
            keys = frame.halo_keys(vertical)
            order = frame.halo_order[index][vertical] if frame.halo_order else keys
            if sorted(order) != sorted(keys):
                raise ValueError("halo order is not a permutation of the expected words")
            for channel, side, position in order:
                beats["halo_in"].extend(halo_packet(channel, side, position, halo[side][channel], height))

            planes = iterations[index].exchanges[vertical]
            count = 2 if vertical else frame.bands()
            for channel in range(CHANNELS):
                for own_side in _pass_sides(vertical):
                    if frame.is_border(own_side):
                        continue
                    named = OPPOSITE[own_side]
                    entry = edge_values(planes[channel], named, width, height)
                    for position in range(count):
                        beats["halo_out"].extend(halo_packet(channel, named, position, entry, height))

        last = 0x10 if index == frame.iterations - 1 else 0
        beats["hid"].append(header(TYPE_HIDDEN, index | last))
        for plane in iterations[index].hidden:
            for row in plane:
                beats["hid"].extend(word_beats(row))
    return beats


def case_streams(weights, frames, probe=None, combine=combine):
    streams = {"feat": [], "corr": [], "halo_in": [], "hid": [], "halo_out": []}
    for frame in frames:
        frame.check()
        for port, values in frame_beats(frame, run_frame(weights, frame, probe, combine)).items():
            streams[port].extend(values)
    return streams


# Reading a case back from its input beats

class _Reader:
    def __init__(self, values, port):
        self.values = values
        self.port = port
        self.position = 0

    def take(self, count=1):
        if self.position + count > len(self.values):
            raise ValueError("%s stream ends early" % self.port)
        chunk = self.values[self.position:self.position + count]
        self.position += count
        return chunk

    def header(self, kind):
        value = self.take()[0]
        if value >> 56 != kind:
            raise ValueError("%s: expected packet type %#x, found %#018x" % (self.port, kind, value))
        return value

    def word(self):
        return beats_word(self.take(WORD_BEATS))


def decode_frames(feat, corr, halo_in):
    """Frames from the input streams of a case, as the block would take them."""
    feat_reader = _Reader(feat, "feat")
    corr_reader = _Reader(corr, "corr")
    halo_reader = _Reader(halo_in, "halo_in")
    frames = []
    while feat_reader.position < len(feat):
        config = feat_reader.header(TYPE_CONFIG)
        width, height = config & 0x3F, (config >> 8) & 0x1F
        border, iterations = (config >> 16) & 0xF, (config >> 24) & 0xF
        scales, shifts = feat_reader.take(2)
        scale = [(scales >> (8 * layer)) & 0xFF for layer in range(7)]
        shift = [(shifts >> (8 * layer)) & 0x1F for layer in range(7)]
        feat_reader.header(TYPE_HIDDEN_LOAD)
        hidden = [[feat_reader.word() for _ in range(height)] for _ in range(HIDDEN)]
        feat_reader.header(TYPE_CONTEXT)
        context = [[feat_reader.word() for _ in range(height)] for _ in range(CONTEXT)]
        frame = Frame(width, height, border, iterations, scale, shift, hidden, context, [], [], [])

        for _ in range(iterations):
            rows = []
            for _ in range(height):
                corr_reader.header(TYPE_CORRELATION)
                rows.append([corr_reader.word() for _ in range(ENCODER_INPUTS)])
            frame.corr.append([[rows[y][i] for y in range(height)] for i in range(ENCODER_INPUTS)])
            passes = []
            orders = []
            for vertical in (False, True):
                halo = {}
                order = []
                for _ in frame.halo_keys(vertical):
                    value = halo_reader.take()[0]
                    kind = value >> 56
                    if kind != (TYPE_ROW_HALO if vertical else TYPE_COLUMN_HALO):
                        raise ValueError("halo_in: unexpected packet %#018x" % value)
                    channel, position, side = (value >> 8) & 0x3F, (value >> 4) & 1, value & 3
                    pixels = halo_reader.word()
                    entries = halo.setdefault(side, [None] * CHANNELS)
                    if entries[channel] is None:
                        entries[channel] = [None] * 2 if vertical else [None] * height
                    if vertical:
                        entries[channel][position] = pixels[:width]
                    else:
                        for j in range(16):
                            y = 16 * position + j
                            if y < height:
                                entries[channel][y] = (pixels[2 * j], pixels[2 * j + 1])
                    order.append((channel, side, position))
                if sorted(order) != sorted(frame.halo_keys(vertical)):
                    raise ValueError("halo_in: words of a pass do not match the border flags")
                passes.append(halo)
                orders.append(order)
            frame.halo.append(passes)
            frame.halo_order.append(orders)
        frame.check()
        frames.append(frame)

    for reader in (corr_reader, halo_reader):
        if reader.position != len(reader.values):
            raise ValueError("%s holds beats beyond the last frame" % reader.port)
    return frames


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def check_case(directory):
    """Recompute a case's expected beats from its input beats. Returns a list of mismatches."""
    files = {name: read_hex(os.path.join(directory, name + ".hex"))
             for name in ("counts", "frames", "weights", "feat", "corr", "halo_in", "hid", "halo_out")}
    errors = []
    ports = ("feat", "corr", "halo_in", "hid", "halo_out")
    lengths = [len(files[port]) for port in ports] + [len(files["weights"]), len(files["frames"])]
    if files["counts"] != lengths:
        errors.append("counts.hex %s, files hold %s" % (files["counts"], lengths))
    weights = WeightSet.from_patterns([unpack_pattern(v) for v in files["weights"]])
    frames = decode_frames(files["feat"], files["corr"], files["halo_in"])
    if [frame.header() for frame in frames] != files["frames"]:
        errors.append("frames.hex does not match the configuration packets")
    streams = case_streams(weights, frames)
    for port in ports:
        if streams[port] != files[port]:
            mismatch = next((i for i, (a, b) in enumerate(zip(streams[port], files[port])) if a != b),
                            min(len(streams[port]), len(files[port])))
            errors.append("%s differs from beat %d on" % (port, mismatch))
    return errors


# Whole frame against tiles

def run_whole_frame(weights, scale, shift, hidden, context, corr):
    """A frame as one computation with zero outside it. corr: iterations x 51 planes."""
    height, width = len(hidden[0]), len(hidden[0][0])
    states = []
    for samples in corr:
        motion = encode(weights, scale, shift, samples, width, height)
        for vertical in (False, True):
            hidden = run_pass(weights, scale, shift, vertical, hidden, motion, context, None)
        states.append(hidden)
    return states


def _crop(planes, top, left, height, width):
    return [[row[left:left + width] for row in plane[top:top + height]] for plane in planes]


def run_tiled_frame(weights, scale, shift, hidden, context, corr, tile_width, tile_height,
                    exchange_gated=False):
    """The same frame on a grid of tiles with halo exchange. With exchange_gated, g is also
    taken from the neighbours, which the block does not do."""
    frame_height, frame_width = len(hidden[0]), len(hidden[0][0])
    rows, columns = frame_height // tile_height, frame_width // tile_width
    tiles = {(ty, tx): _crop(hidden, ty * tile_height, tx * tile_width, tile_height, tile_width)
             for ty in range(rows) for tx in range(columns)}
    contexts = {key: _crop(context, key[0] * tile_height, key[1] * tile_width, tile_height, tile_width)
                for key in tiles}
    step = {WEST: (0, -1), EAST: (0, 1), NORTH: (-1, 0), SOUTH: (1, 0)}

    def exchange(planes, vertical):
        halos = {}
        for (ty, tx) in tiles:
            halo = {}
            for side in _pass_sides(vertical):
                neighbour = (ty + step[side][0], tx + step[side][1])
                if neighbour in tiles:
                    halo[side] = [edge_values(plane, side, tile_width, tile_height)
                                  for plane in planes[neighbour]]
            halos[ty, tx] = halo
        return halos

    states = []
    for samples in corr:
        motion = {(ty, tx): encode(weights, scale, shift,
                                   _crop(samples, ty * tile_height, tx * tile_width, tile_height, tile_width),
                                   tile_width, tile_height)
                  for (ty, tx) in tiles}
        for vertical in (False, True):
            halos = exchange({key: tiles[key] + motion[key] + contexts[key] for key in tiles}, vertical)
            gated_halos = {key: None for key in tiles}
            if exchange_gated:
                gated = {key: gated_state(weights, scale, shift, vertical, tiles[key], motion[key],
                                          contexts[key], halos[key]) for key in tiles}
                gated_halos = exchange(gated, vertical)
            tiles = {key: run_pass(weights, scale, shift, vertical, tiles[key], motion[key],
                                   contexts[key], halos[key], gated_halos[key]) for key in tiles}
        frame = [[[None] * frame_width for _ in range(frame_height)] for _ in range(HIDDEN)]
        for (ty, tx), planes in tiles.items():
            for o in range(HIDDEN):
                for y in range(tile_height):
                    frame[o][ty * tile_height + y][tx * tile_width:(tx + 1) * tile_width] = planes[o][y]
        states.append(frame)
    return states


# Self-test

def _random_planes(rng, count, height, width):
    return [[[rng.randint(-128, 127) for _ in range(width)] for _ in range(height)] for _ in range(count)]


def random_weights(rng):
    def pad():
        return rng.choice([-1, 1]) * rng.randint(1, 127)
    encoder = [[rng.randint(-128, 127) for _ in range(ENCODER_INPUTS)] + [pad() for _ in range(4)]
               for _ in range(MOTION)]
    conv = [[[[rng.randint(-128, 127) for _ in range(TAPS)] for _ in range(CHANNELS)]
             for _ in range(HIDDEN)] for _ in range(6)]
    return WeightSet(encoder, conv)


def self_test():
    failures = list(table_errors())

    for h, q, z, expected in ((10, 9, 128, 10), (-10, -9, 128, -10)):
        if combine(h, z, q) != expected:
            failures.append("COMBINE(%d, %d, %d) is %d, expected %d" % (h, z, q, combine(h, z, q), expected))
    if requantize(3, 1, 1) != 2 or requantize(-3, 1, 1) != -2 or requantize(1000, 1, 0) != 127:
        failures.append("RQ rounding or saturation")
    if sig(0) != 128 or tanh(0) != 0 or sig(127) != 255 or tanh(-128) != -128:
        failures.append("table end points")

    weights = random_weights(random.Random(11))
    patterns = weights.patterns()
    if WeightSet.from_patterns(patterns).conv_rows != weights.conv_rows:
        failures.append("weight patterns do not round-trip")
    for columns, expected in ((6, 1794816), (7, 1495680), (8, 1196544)):
        count = sum(1 for _ in weight_stream(patterns, 32, 24, 1, columns))
        if count != expected or weight_beat_count(32, 24, 1, columns) != expected:
            failures.append("weight stream at COLUMNS %d has %d beats, expected %d" % (columns, count, expected))

    # Two by two tiles of 6 x 5, two iterations
    rng = random.Random(7)
    tile_width, tile_height = 6, 5
    width, height = 2 * tile_width, 2 * tile_height
    scale = [40, 30, 30, 50, 30, 30, 50]
    shift = [15, 16, 16, 16, 16, 16, 16]
    hidden = _random_planes(rng, HIDDEN, height, width)
    context = _random_planes(rng, CONTEXT, height, width)
    corr = [_random_planes(rng, ENCODER_INPUTS, height, width) for _ in range(2)]
    whole = run_whole_frame(weights, scale, shift, hidden, context, corr)
    exchanged = run_tiled_frame(weights, scale, shift, hidden, context, corr, tile_width, tile_height, True)
    tiled = run_tiled_frame(weights, scale, shift, hidden, context, corr, tile_width, tile_height, False)
    if exchanged != whole:
        failures.append("tiles with g exchanged differ from the whole frame")
    if tiled == whole:
        failures.append("tiles with g = 0 at the seams equal the whole frame")
    near_seam = 0
    for o in range(HIDDEN):
        for y in range(height):
            for x in range(width):
                if tiled[0][o][y][x] != whole[0][o][y][x]:
                    if abs(x - tile_width + 0.5) < 2 or abs(y - tile_height + 0.5) < 2:
                        near_seam += 1
                    else:
                        failures.append("first iteration differs away from a seam at (%d, %d)" % (x, y))
                        break
    if near_seam == 0:
        failures.append("no difference at the seams after the first iteration")

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    changed = sum(a != b for state_t, state_w in zip(tiled, whole)
                  for pt, pw in zip(state_t, state_w) for rt, rw in zip(pt, pw) for a, b in zip(rt, rw))
    print("tables, combine ties, RQ, weight stream counts: ok")
    print("2 x 2 tiles of %d x %d: equal to the whole frame with g exchanged, "
          "%d values differ with g = 0 at the seams (iteration 1 only within 2 pixels of a seam)"
          % (tile_width, tile_height, changed))
    print("PASS")
    return 0


def main(arguments):
    if not arguments:
        return self_test()
    status = 0
    for directory in arguments:
        if not os.path.isdir(directory):
            print("FAIL: %s is not a case folder" % directory)
            status = 1
            continue
        errors = check_case(directory)
        for error in errors:
            print("FAIL: %s: %s" % (directory, error))
        if errors:
            status = 1
        else:
            print("%s: ok" % directory)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
