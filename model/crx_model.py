import math
import re
from collections import deque
from dataclasses import dataclass
from pathlib import Path

import numpy as np

# REGISTER MAP
ID_ADDR = 0x0000
CTRL_ADDR = 0x0004
RADIUS_ADDR = 0x0008
STEP_ADDR = 0x000C
GAIN_ADDR = 0x0010
ACQ_ADDR = 0x0014
TAPSTORE_ADDR = 0x0018
SYMCAP_ADDR = 0x001C
STATUS_ADDR = 0x0020
FREQ_ADDR = 0x0024
THRESHOLD_ADDR = 0x0028
STORE_BASE = 0x1000
STORE_LAST = 0x13FC

ADAPT = 0x1
CARRIER = 0x2

ACQ_CAPTURE = 0x1
ACQ_REPLAY = 0x2
TAPSTORE_SAVE = 0x1
TAPSTORE_LOAD = 0x2

STATUS_CAPTURE_BUSY = 0x01
STATUS_CAPTURE_DONE = 0x02
STATUS_REPLAY_BUSY = 0x04
STATUS_STORE_BUSY = 0x08

# SIZES AND LATENCIES
CONVERTERS = 4
LANES = 4
ARMS = 4
SAMPLES = 8
CAPTURE_WORDS = 512
STORE_WORDS = 128
TAP_LOOP = 11       # window edge to the accumulator update of its gradient
ROTATOR_INPUT = 6   # sample edge to the rotator input register
VALID_FROM_EDGE = 5

# REVISIONS
REVISIONS = ("A", "B", "C")
FULL_SCALE = (-32, 31)


def read_taps(path=None):
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "crx_params.vh"
    text = Path(path).read_text()
    match = re.search(r"\bTAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no TAPS in {path}")
    return int(match.group(1))


# ARITHMETIC
def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def sgn(value):
    return np.where(value >= 0, 1, -1)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COS_TABLE = np.array([round_half_away(256 * math.cos(2 * math.pi * n / 256)) for n in range(256)], dtype=np.int64)
SIN_TABLE = np.array([round_half_away(256 * math.sin(2 * math.pi * n / 256)) for n in range(256)], dtype=np.int64)


# PORT PACKING
def pack_samples(samples):
    word = 0
    for c in range(CONVERTERS):
        for s in range(SAMPLES):
            word |= (int(samples[c][s]) & 0x3F) << (6 * (SAMPLES * c + s))
    return word


def pack_symbols(soft_i, soft_q):
    word = 0
    for p in range(2):
        for k in range(LANES):
            base = 48 * p + 12 * k
            word |= (int(soft_i[p, k]) & 0x3F) << base
            word |= (int(soft_q[p, k]) & 0x3F) << (base + 6)
    return word


def unpack_symbols(word):
    fields = np.array([[[(word >> (48 * p + 12 * k + 6 * part)) & 0x3F for part in range(2)] for k in range(LANES)] for p in range(2)])
    return np.where(fields & 0x20, fields - 64, fields)


@dataclass
class Ports:
    sym_valid: int
    sym_data: int
    lo_freq: int


@dataclass
class Window:
    edge: int
    valid: bool
    live: bool
    splice: bool
    arm: int
    y: np.ndarray       # polarization, lane, {re, im}
    error: np.ndarray   # polarization, lane, {re, im}
    clipped: np.ndarray  # lane, any window sample at full scale


class CrxModel:

    def __init__(self, taps=None, revision="A"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.revision = revision
        self.taps = read_taps() if taps is None else taps
        self.center = (self.taps - 1) // 2
        self.edge = 0
        self.trace = None

        # REGISTERS
        self.ctrl = 0
        self.radius = 2048
        self.step = 4
        self.kp = 0
        self.ki = 0
        self.passes = 1
        self.store_set = 0
        self.threshold = 0

        # TAP UPDATE
        self.acc = np.zeros((ARMS, self.taps, 2), dtype=np.int64)
        self.acc[0, self.center, 0] = 1 << 18
        self.acc[3, self.center, 0] = 1 << 18
        self.returns = {}   # update edge -> (arm, summed gradient)

        # DISTRIBUTION
        lane = np.arange(LANES)[:, None]
        tap = np.arange(self.taps)[None, :]
        self.window_index = 2 * lane + 10 - self.taps + tap
        self.previous_data = np.zeros((CONVERTERS, SAMPLES), dtype=np.int64)
        self.previous_valid = False
        self.previous_replay = False

        # SAMPLE CAPTURE AND REPLAY
        self.capture = []
        self.capture_busy = False
        self.capture_done = False
        self.replay = deque()
        self.replay_busy = False

        # TAP STORE
        self.store = [0] * STORE_WORDS
        self.store_stage = 0
        self.saving = deque()

        # CARRIER RECOVERY
        self.lane_out = deque([None] * ROTATOR_INPUT, maxlen=ROTATOR_INPUT)
        self.rotator_in = np.zeros((2, LANES, 2), dtype=np.int64)
        self.rotator_flags = (False, False, False)
        self.products = np.zeros((2, LANES, 2), dtype=np.int64)
        self.products_flags = (False, False, False)
        self.soft = np.zeros((2, LANES, 2), dtype=np.int64)
        self.soft_flags = (False, False, False)
        self.pe = np.zeros((2, LANES), dtype=np.int64)
        self.sums = np.zeros(2, dtype=np.int64)
        self.proportional = np.zeros(2, dtype=np.int64)
        self.integ = 0
        self.theta = np.zeros(2, dtype=np.int64)
        self.phi = np.zeros((2, LANES), dtype=np.int64)
        self.lo_freq = 0
        self.table = (np.full((2, LANES), 256, dtype=np.int64), np.zeros((2, LANES), dtype=np.int64))
        self.coef = (np.full((2, LANES), 256, dtype=np.int64), np.zeros((2, LANES), dtype=np.int64))

    # BUS ACCESS
    def write(self, address, data):
        if address == CTRL_ADDR:
            self.ctrl = data & 0x3
        elif address == RADIUS_ADDR:
            self.radius = data & 0xFFFF
        elif address == STEP_ADDR:
            self.step = data & 0xF
        elif address == GAIN_ADDR:
            self.kp = data & 0xF
            self.ki = (data >> 8) & 0xF
        elif address == ACQ_ADDR:
            self.passes = (data >> 8) & 0xFF
            self._acquire(data & ACQ_CAPTURE, data & ACQ_REPLAY)
        elif address == TAPSTORE_ADDR:
            self.store_set = (data >> 8) & 0x3
            self._tap_store(data & TAPSTORE_SAVE, data & TAPSTORE_LOAD)
        elif address == SYMCAP_ADDR:
            raise NotImplementedError("symbol capture is outside the model")
        elif address == THRESHOLD_ADDR:
            if self.revision != "A":
                self.threshold = data & 0x3F
        elif STORE_BASE <= address <= STORE_LAST:
            word = (address - STORE_BASE) >> 3
            if address & 0x4:
                self.store[word] = ((data & 0xFFFFFFFF) << 32) | self.store_stage
            else:
                self.store_stage = data & 0xFFFFFFFF

    def read(self, address):
        if address == ID_ADDR:
            return 0x43525800 | self.taps
        if address == CTRL_ADDR:
            return self.ctrl
        if address == RADIUS_ADDR:
            return self.radius
        if address == STEP_ADDR:
            return self.step
        if address == GAIN_ADDR:
            return self.kp | (self.ki << 8)
        if address == ACQ_ADDR:
            return self.passes << 8
        if address == TAPSTORE_ADDR:
            return self.store_set << 8
        if address == STATUS_ADDR:
            return self.status()
        if address == FREQ_ADDR:
            return self.lo_freq & 0xFFFF
        if address == THRESHOLD_ADDR:
            return self.threshold
        if address == SYMCAP_ADDR:
            return 0
        if STORE_BASE <= address <= STORE_LAST:
            word = self.store[(address - STORE_BASE) >> 3]
            return (word >> 32) & 0xFFFFFFFF if address & 0x4 else word & 0xFFFFFFFF
        raise ValueError(f"address {address:#06x} is not modelled")

    def status(self):
        value = 0
        if self.capture_busy:
            value |= STATUS_CAPTURE_BUSY
        if self.capture_done:
            value |= STATUS_CAPTURE_DONE
        if self.replay_busy:
            value |= STATUS_REPLAY_BUSY
        if self.saving:
            value |= STATUS_STORE_BUSY
        return value

    def _acquire(self, capture, replay):
        if capture and replay:
            return
        if capture and not self.replay_busy:
            self.capture = []
            self.capture_busy = True
            self.capture_done = False
        if replay and self.passes and self.capture_done and not self.capture_busy and not self.replay_busy:
            self.replay_busy = True
            for _ in range(self.passes):
                self.replay.extend(range(CAPTURE_WORDS))

    def _tap_store(self, save, load):
        if save and load:
            return
        if load:
            raise NotImplementedError("tap store load is outside the model")
        if save and not self.saving:
            for arm in range(ARMS):
                for i in range(self.taps):
                    self.saving.append((32 * self.store_set + 8 * arm + i, arm, i))

    def tap_words(self, store_set=0):
        return [self.store[32 * store_set + 8 * arm + i] for arm in range(ARMS) for i in range(self.taps)]

    def in_flight(self):
        return any(edge > self.edge for edge in self.returns)

    # CLOCK EDGE
    def clock(self, rx_valid, rx_data):
        self.edge += 1
        self._update_taps()
        self._save_step()
        window = self._distribute(bool(rx_valid) and self.edge >= VALID_FROM_EDGE, np.asarray(rx_data, dtype=np.int64))
        self._carrier(self.lane_out[0])
        self.lane_out.append(window)
        if self.trace is not None:
            self.trace.append(window)
        return self._ports()

    def _update_taps(self):
        returned = self.returns.pop(self.edge, None)
        if returned is None or self.saving or not self.ctrl & ADAPT:
            return
        arm, gradient = returned
        self.acc[arm] = sat(self.acc[arm] + rnd(gradient * 16, self.step), 20)

    def _save_step(self):
        if not self.saving:
            return
        word, arm, i = self.saving.popleft()
        real = int(self.acc[arm, i, 0]) & 0xFFFFFFFF
        imag = int(self.acc[arm, i, 1]) & 0xFFFFFFFF
        self.store[word] = (imag << 32) | real

    # DISTRIBUTION
    def _distribute(self, rx_valid, rx_data):
        if self.replay:
            word = self.replay.popleft()
            data, mark = self.capture[word]
            valid, live = True, False
            splice = word == 0 or mark
            arm = word % ARMS
        else:
            data = rx_data
            valid, live = rx_valid, True
            splice = valid and (not self.previous_valid or self.previous_replay)
            arm = self.edge % ARMS
            self.replay_busy = False
            if valid and self.capture_busy:
                self._capture_word(data)

        # The older half of the window is the previous cycle as the input register held it,
        # valid or not, and during replay the word replayed one cycle earlier.
        q = np.concatenate([self.previous_data, data], axis=1)
        window = q[:, self.window_index]
        self.previous_data = data
        self.previous_valid = valid
        self.previous_replay = not live

        y, error, clipped = self._lanes(window)
        if valid:
            self.returns[self.edge + TAP_LOOP] = (arm, self._gradient(window, error, arm, splice))
        return Window(self.edge, valid, live, splice, arm, y, error, clipped)

    def _capture_word(self, data):
        mark = not self.capture or not self.previous_valid
        self.capture.append((data.copy(), mark))
        if len(self.capture) == CAPTURE_WORDS:
            self.capture_busy = False
            self.capture_done = True

    # LANES
    def _lanes(self, window):
        tap = self.acc >> 10
        xr, xi, yr, yi = window

        def product(arm, real, imag):
            hr = tap[arm, :, 0]
            hi = tap[arm, :, 1]
            return np.stack([(hr * real - hi * imag).sum(axis=1), (hr * imag + hi * real).sum(axis=1)], axis=1)

        sx = product(0, xr, xi) + product(1, yr, yi)
        sy = product(2, xr, xi) + product(3, yr, yi)
        y = sat(rnd(np.stack([sx, sy]), 7), 8)

        d = self.radius - y[..., 0] ** 2 - y[..., 1] ** 2
        error = sat(rnd(y * d[..., None], 10), 12)
        clipped = np.isin(window, FULL_SCALE).any(axis=(0, 2))
        if self.revision == "C":
            error[:, clipped] = 0
        return y, error, clipped

    def _gradient(self, window, error, arm, splice):
        gradient = np.zeros((self.taps, 2), dtype=np.int64)
        if splice:
            return gradient
        e = error[0] if arm < 2 else error[1]
        real, imag = (window[0], window[1]) if arm in (0, 2) else (window[2], window[3])
        er = e[:, 0:1]
        ei = e[:, 1:2]
        gr = rnd(er * real + ei * imag, 3)
        gi = rnd(ei * real - er * imag, 3)
        assert np.abs(gr).max() < 1 << 15 and np.abs(gi).max() < 1 << 15
        gradient[:, 0] = gr.sum(axis=0)
        gradient[:, 1] = gi.sum(axis=0)
        return gradient

    # CARRIER RECOVERY
    def _carrier(self, entering):
        # Every register below is computed from the values held before this edge.
        if entering is None:
            rotator_in = np.zeros((2, LANES, 2), dtype=np.int64)
            rotator_flags = (False, False, False)
        else:
            rotator_in = entering.y
            rotator_flags = (entering.valid, entering.live, entering.splice)

        cos, sin = self.coef
        yr = self.rotator_in[..., 0]
        yi = self.rotator_in[..., 1]
        products = np.stack([yr * cos + yi * sin, yi * cos - yr * sin], axis=-1)

        soft = sat(rnd(self.products, 9), 6)

        valid, live, splice = self.soft_flags
        if valid and live and not splice and self.ctrl & CARRIER:
            soft_i = self.soft[..., 0]
            soft_q = self.soft[..., 1]
            pe = soft_q * sgn(soft_i) - soft_i * sgn(soft_q)
            if self.revision != "A":
                strong = (np.abs(soft_i) >= self.threshold) & (np.abs(soft_q) >= self.threshold)
                pe = np.where(strong, pe, 0)
        else:
            pe = np.zeros((2, LANES), dtype=np.int64)

        sums = self.pe.sum(axis=1)

        proportional = sat(rnd(self.sums << self.kp, 4), 16)
        integ = int(sat(self.integ + (int(self.sums.sum()) << self.ki), 24))

        f = self.integ >> 8
        theta = (self.theta + 4 * f + self.proportional) & 0xFFFF
        phi = (theta[:, None] + np.arange(LANES)[None, :] * f) & 0xFFFF

        table = (COS_TABLE[self.phi >> 8], SIN_TABLE[self.phi >> 8])

        self.coef = self.table
        self.table = table
        self.lo_freq = f
        self.phi = phi
        self.theta = theta
        self.integ = integ
        self.proportional = proportional
        self.sums = sums
        self.pe = pe
        self.soft = soft
        self.soft_flags = self.products_flags
        self.products = products
        self.products_flags = self.rotator_flags
        self.rotator_in = rotator_in
        self.rotator_flags = rotator_flags

    def _ports(self):
        valid, live, _ = self.soft_flags
        sym_valid = int(valid and live)
        sym_data = pack_symbols(self.soft[..., 0], self.soft[..., 1]) if sym_valid else 0
        return Ports(sym_valid, sym_data, self.lo_freq & 0xFFFF)
