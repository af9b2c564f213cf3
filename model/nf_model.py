#!/usr/bin/env python3
# ----------------------------------------------------------------------
# nf_model.py
# Bit-exact reference model of the compounding slice
# ----------------------------------------------------------------------

import math
from collections import deque

import numpy as np

# ----------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------

SIDE          = 64
NODES         = 9
NODE_COUNT    = NODES * NODES
SAMPLES       = 1024
ELEMENTS      = 4
INDEX_MAX     = 1023
IMAGE_BEATS   = 2048
INT32_MIN     = -(1 << 31)
INT32_MAX     = (1 << 31) - 1
COUNTER_MAX   = (1 << 32) - 1
LANE_OPTIONS  = (4, 8)

BLOCK_NULL     = 0
BLOCK_TRANSMIT = 1
BLOCK_RECEIVE  = 2
BLOCK_TRACE    = 3

PAYLOAD_BEATS = {
    BLOCK_NULL:     0,
    BLOCK_TRANSMIT: 3,
    BLOCK_RECEIVE:  11,
    BLOCK_TRACE:    256,
}


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------
# Phasor tables
# ----------------------------------------------------------------------

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


COS_TABLE = np.array([round_half_away(32767 * math.cos(f * math.pi / 128))
                      for f in range(64)], dtype=np.int64)
SIN_TABLE = np.array([round_half_away(32767 * math.sin(f * math.pi / 128))
                      for f in range(64)], dtype=np.int64)


def weighted_phasor(weight, frac):
    """Return (c, d) for a 16-bit weight and a 6-bit fraction (scalars or arrays)."""
    c = (weight * COS_TABLE[frac] + 32768) >> 16
    d = (weight * SIN_TABLE[frac] + 32768) >> 16
    return c, d


# ----------------------------------------------------------------------
# Rotation, three products
# ----------------------------------------------------------------------

def rotate(a, b, c, d):
    """Return (R, J), the rounded bits 31:15 of (a + jb)(c + jd)."""
    k1 = a * c
    k2 = b * d
    k3 = (a + b) * (c + d)
    re = k1 - k2
    im = k3 - k1 - k2
    return (re + 16384) >> 15, (im + 16384) >> 15


def sat32(value):
    return np.clip(value, INT32_MIN, INT32_MAX)


# ----------------------------------------------------------------------
# Delay interpolation
# ----------------------------------------------------------------------

_Y, _X = np.meshgrid(np.arange(SIDE), np.arange(SIDE), indexing="ij")
_CX, _CY = _X // 8, _Y // 8
_FX, _FY = _X % 8, _Y % 8


def delays(leg_sum):
    """Two-leg delay T in 1/64 sample for every pixel, indexed [y, x].

    leg_sum is the 9 x 9 node array S = Ttx + Trx, indexed [ny, nx].
    """
    s = np.asarray(leg_sum, dtype=np.int64)
    s00 = s[_CY, _CX]
    s01 = s[_CY + 1, _CX]
    s10 = s[_CY, _CX + 1]
    s11 = s[_CY + 1, _CX + 1]
    left = (8 - _FY) * s00 + _FY * s01
    right = (8 - _FY) * s10 + _FY * s11
    v = (8 - _FX) * left + _FX * right
    return (v + 32) >> 6


# ----------------------------------------------------------------------
# Conflict passes
# ----------------------------------------------------------------------

def lane_rows(array, lanes):
    """Arrange a [y, x] pixel array as rows of lanes, in block order."""
    if lanes == 4:
        return array.reshape(SIDE, SIDE // 4, 4).reshape(-1, 4)
    if lanes == 8:
        blocks = array.reshape(SIDE // 2, 2, SIDE // 4, 4).transpose(0, 2, 1, 3)
        return blocks.reshape(-1, 8)
    raise ModelError(f"unsupported lane count {lanes}")


def row_passes(index, valid):
    """Passes per row: the most distinct words that one bank must serve."""
    lanes = index.shape[1]
    same = (index[:, :, None] == index[:, None, :]) & valid[:, :, None] & valid[:, None, :]
    earlier = np.tril(np.ones((lanes, lanes), dtype=bool), -1)
    first = valid & ~np.any(same & earlier[None], axis=2)
    bank = index & 15
    words = ((bank[:, :, None] == bank[:, None, :]) & first[:, None, :]).sum(axis=2)
    words = np.where(first, words, 0)
    return np.maximum(words.max(axis=1), 1)


def group_stalls(indices, valids, lanes):
    """Conflict stall cycles of one group, summed over its rows."""
    total = 0
    for element in range(ELEMENTS):
        rows_index = lane_rows(indices[element], lanes)
        rows_valid = lane_rows(valids[element], lanes)
        total += int((row_passes(rows_index, rows_valid) - 1).sum())
    return total


# ----------------------------------------------------------------------
# Block decoding
# ----------------------------------------------------------------------

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def decode_transmit(header, payload):
    nodes = [field(payload[n // 32], 16 * (n % 32), 16) for n in range(NODE_COUNT)]
    return {
        "ttx":    np.array(nodes, dtype=np.int64).reshape(NODES, NODES),
        "first":  bool(field(header, 8, 1)),
        "last":   bool(field(header, 9, 1)),
        "groups": field(header, 16, 6) + 1,
    }


def decode_receive(header, payload):
    trx = np.zeros((ELEMENTS, NODE_COUNT), dtype=np.int64)
    for n in range(NODE_COUNT):
        node = field(payload[n // 8], 64 * (n % 8), 64)
        for k in range(ELEMENTS):
            trx[k, n] = field(node, 16 * k, 16)
    weights = [field(header, 16 * k + 16, 16) for k in range(ELEMENTS)]
    return {"trx": trx.reshape(ELEMENTS, NODES, NODES), "weights": weights}


def decode_trace(payload):
    words = np.zeros((ELEMENTS, SAMPLES), dtype=np.int64)
    for p, beat in enumerate(payload):
        element = p >> 6
        base = 16 * (p & 63)
        for k in range(16):
            words[element, base + k] = field(beat, 32 * k, 32)
    i = words & 0xFFFF
    q = words >> 16
    i = np.where(i >= 32768, i - 65536, i)
    q = np.where(q >= 32768, q - 65536, q)
    return i, q


# ----------------------------------------------------------------------
# Group computation
# ----------------------------------------------------------------------

def compute_group(transmit, receive, samples_i, samples_q):
    """Return the group's sums (I and Q, [y, x]) and its indices and range flags."""
    sum_i = np.zeros((SIDE, SIDE), dtype=np.int64)
    sum_q = np.zeros((SIDE, SIDE), dtype=np.int64)
    indices, valids = [], []
    for element in range(ELEMENTS):
        t = delays(transmit["ttx"] + receive["trx"][element])
        index = t >> 6
        frac = t & 63
        valid = index <= INDEX_MAX
        read = np.minimum(index, INDEX_MAX)
        a = samples_i[element][read]
        b = samples_q[element][read]
        c, d = weighted_phasor(receive["weights"][element], frac)
        r, j = rotate(a, b, c, d)
        sum_i += np.where(valid, r, 0)
        sum_q += np.where(valid, j, 0)
        indices.append(index)
        valids.append(valid)
    return sum_i, sum_q, indices, valids


# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

class Slice:
    """Input parser, restart rule, buffers, image and counters."""

    def __init__(self):
        self.drained = []
        self.block_start = True
        self.header_count = 0
        self.header_ordinal = 0
        self.reset()

    def reset(self):
        self.mode = "flush"
        self.discarding = False
        self.kind = None
        self.header = 0
        self.payload = []
        self.transmits = deque()
        self.receives = deque()
        self.image = None
        self.errors = 0
        self.frames = 0
        self.last_stalls = {lanes: 0 for lanes in LANE_OPTIONS}
        self.last_groups = 0
        self.last_header = 0
        self.last_image = 0

    # Stream

    def push(self, data, last):
        # Transmit-grid headers are numbered by their place in the stream,
        # whatever the slice makes of them, as the testbench numbers them.
        if self.block_start and data & 15 == BLOCK_TRANSMIT:
            self.header_count += 1
        self.block_start = bool(last)

        if self.mode == "flush":
            if last:
                self.mode = "hunt"
            return

        if self.discarding:
            if last:
                self.discarding = False
            return

        if self.kind is None:
            self._header(data, last)
            return

        self.payload.append(data)
        need = PAYLOAD_BEATS[self.kind]
        if len(self.payload) < need:
            if last:
                self._malformed(discard=False)
        elif last:
            self._complete()
        else:
            self._malformed(discard=True)

    def _header(self, data, last):
        kind = data & 15
        if self.mode == "hunt":
            if kind == BLOCK_TRANSMIT and field(data, 8, 1):
                self.mode = "run"
            else:
                self.discarding = not last
                return

        if kind not in PAYLOAD_BEATS:
            self._malformed(discard=not last)
            return

        self.kind = kind
        self.header = data
        self.header_ordinal = self.header_count
        self.payload = []
        if PAYLOAD_BEATS[kind] == 0:
            if last:
                self._complete()
            else:
                self._malformed(discard=True)
        elif last:
            self._malformed(discard=False)

    def _malformed(self, discard):
        self.errors = min(self.errors + 1, COUNTER_MAX)
        self.kind = None
        self.payload = []
        self.discarding = discard

    def _complete(self):
        kind, header, payload = self.kind, self.header, self.payload
        self.kind = None
        self.payload = []
        if kind == BLOCK_TRANSMIT:
            transmit = decode_transmit(header, payload)
            transmit["group"] = 0
            transmit["header"] = self.header_ordinal
            transmit["stalls"] = {lanes: 0 for lanes in LANE_OPTIONS}
            self.transmits.append(transmit)
        elif kind == BLOCK_RECEIVE:
            self.receives.append(decode_receive(header, payload))
        elif kind == BLOCK_TRACE:
            self._group(*decode_trace(payload))

    # Compute

    def _group(self, samples_i, samples_q):
        if not self.transmits or not self.receives:
            raise ModelError("trace group without its transmit or receive grids")
        transmit = self.transmits[0]
        receive = self.receives.popleft()
        sum_i, sum_q, indices, valids = compute_group(transmit, receive, samples_i, samples_q)
        for lanes in LANE_OPTIONS:
            transmit["stalls"][lanes] += group_stalls(indices, valids, lanes)

        if transmit["first"] and transmit["group"] == 0:
            self.image = np.stack([sum_i, sum_q])
        elif self.image is None:
            raise ModelError("group reads an image lost to a reset")
        else:
            self.image = sat32(self.image + np.stack([sum_i, sum_q]))

        transmit["group"] += 1
        if transmit["group"] < transmit["groups"]:
            return
        self.transmits.popleft()
        self.last_stalls = {lanes: min(n, COUNTER_MAX) for lanes, n in transmit["stalls"].items()}
        self.last_groups = transmit["groups"]
        self.last_header = transmit["header"]
        self.last_image = 0
        if transmit["last"]:
            self.drained.append(self.image.copy())
            self.frames = min(self.frames + 1, COUNTER_MAX)
            self.last_image = len(self.drained)

    # Status

    def snapshot(self):
        return {
            "images": len(self.drained),
            "frames": self.frames,
            "errors": self.errors,
            "stalls": dict(self.last_stalls),
            "groups": self.last_groups,
            "header": self.last_header,
            "image": self.last_image,
        }


# ----------------------------------------------------------------------
# Runs and image beats
# ----------------------------------------------------------------------

def run(items):
    """Play a list of items and return (images, snapshots).

    Items are ("beat", data, last), ("reset",) for a clk reset and ("check",)
    for a snapshot of the counters at that point of the stream.
    """
    model = Slice()
    snapshots = []
    for item in items:
        if item[0] == "beat":
            model.push(item[1], bool(item[2]))
        elif item[0] == "reset":
            model.reset()
        elif item[0] == "check":
            snapshots.append(model.snapshot())
        else:
            raise ModelError(f"unknown item {item[0]}")
    return model.drained, snapshots


def image_beats(image):
    """The 2,048 drain beats of an image, as 128-bit integers."""
    beats = []
    for b in range(IMAGE_BEATS):
        y, x = b // 32, 2 * (b % 32)
        words = [image[0, y, x], image[1, y, x], image[0, y, x + 1], image[1, y, x + 1]]
        value = 0
        for n, word in enumerate(words):
            value |= (int(word) & 0xFFFFFFFF) << (32 * n)
        beats.append(value)
    return beats


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

def _check(name, got, expected):
    if got != expected:
        raise SystemExit(f"FAIL {name}: got {got}, expected {expected}")
    print(f"ok   {name}: {got}")


def self_test():
    # Phasor tables
    _check("C(0), S(0)", (int(COS_TABLE[0]), int(SIN_TABLE[0])), (32767, 0))
    _check("C(32), S(32)", (int(COS_TABLE[32]), int(SIN_TABLE[32])), (23170, 23170))
    _check("C(63), S(63)", (int(COS_TABLE[63]), int(SIN_TABLE[63])), (804, 32757))
    _check("c, d at w 0xFFFF, frac 0", tuple(map(int, weighted_phasor(0xFFFF, 0))), (32767, 0))
    _check("c, d at w 0x8000, frac 16", tuple(map(int, weighted_phasor(0x8000, 16))), (15137, 6270))
    _check("c, d at w 0xFFFF, frac 32", tuple(map(int, weighted_phasor(0xFFFF, 32))), (23170, 23170))

    # Rotation at full scale
    r, j = rotate(30000, 30000, 23170, 23170)
    _check("R, J of 30000 + j30000 at 45 degrees", (r, j), (0, 42426))
    wrapped = ((j + 32768) & 0xFFFF) - 32768
    _check("same J kept in 16 bits would wrap", wrapped, -23110)
    _check("R, J of -32768 - j32768 at 45 degrees", rotate(-32768, -32768, 23170, 23170), (0, -46340))
    _check("R, J of 32767 at frac 0", rotate(32767, 0, 32767, 0), (32766, 0))
    _check("R, J of -32768 at frac 0", rotate(-32768, 0, 32767, 0), (-32767, 0))
    _check("R, J of -1 - j1 at frac 0, rounding", rotate(-1, -1, 32767, 0), (-1, -1))

    # Delay at pixel (19, 29): cell (2, 3), fx 3, fy 5
    leg_sum = np.zeros((NODES, NODES), dtype=np.int64)
    leg_sum[3, 2], leg_sum[3, 3], leg_sum[4, 2], leg_sum[4, 3] = 1000, 2000, 3000, 5000
    t = int(delays(leg_sum)[29, 19])
    _check("T at (19, 29)", t, 2859)
    _check("index, frac at (19, 29)", (t >> 6, t & 63), (44, 43))
    flat = np.full((NODES, NODES), 65535, dtype=np.int64)
    _check("T of a flat 65535 grid", int(delays(flat)[40, 40]), 65535)
    _check("index of 65536 leaves the trace", int(delays(flat + 1)[0, 0]) >> 6, 1024)

    # Conflict passes
    rows = np.array([[16, 32, 48, 64], [5, 5, 5, 5], [0, 16, 1, 17], [3, 3000, 19, 4]])
    valid = rows <= INDEX_MAX
    _check("passes per row", list(map(int, row_passes(rows, valid))), [4, 1, 2, 2])
    _check("sat32 of 2^31 and -2^31 - 5",
           list(map(int, sat32(np.array([1 << 31, -(1 << 31) - 5])))), [INT32_MAX, INT32_MIN])

    # Restart rule and malformed blocks
    first_grid = BLOCK_TRANSMIT | 1 << 8 | 1 << 9
    model = Slice()
    for data, last in [(first_grid, 0), (0, 1),             # rest of a cut block
                       (0, 1),                               # null, discarded
                       (BLOCK_TRANSMIT, 0), (0, 0), (0, 0), (0, 1),
                       (5, 1)]:                              # whole blocks, uncounted
        model.push(data, last)
    _check("restart discards without counting", (model.mode, model.errors), ("hunt", 0))
    for data, last in [(first_grid, 0), (0, 0), (0, 0), (0, 1)]:
        model.push(data, last)
    _check("first transmit grid taken", (model.mode, len(model.transmits)), ("run", 1))
    _check("transmit headers numbered in the stream",
           (model.header_count, model.transmits[0]["header"]), (3, 3))
    for data, last in [(4, 1),                               # unknown type
                       (15, 0), (0, 0), (0, 1),              # unknown type, three beats
                       (BLOCK_NULL, 0), (0, 1),              # long null
                       (BLOCK_RECEIVE, 1),                   # short, in_last on the header
                       (BLOCK_TRANSMIT, 0), (0, 0), (0, 0), (0, 0), (0, 1)]:   # long
        model.push(data, last)
    _check("malformed blocks counted", (model.errors, len(model.transmits)), (5, 1))
    model.push(BLOCK_NULL, 1)
    _check("parser back at a header", (model.kind, model.discarding), (None, False))
    model.reset()
    _check("reset clears the counters", (model.errors, model.mode), (0, "flush"))
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
