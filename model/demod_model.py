"""Bit-accurate reference model of the Lymington-DEMOD slice."""

import copy
from collections import namedtuple

import tables

LAGRANGE = tables.lagrange_table()
RRC = tables.rrc_table()
COS_SIN = tables.cos_sin_table()

CHANNELS = 16
LANE_CHANNELS = 8
FFE_TAPS = 24
DFE_TAPS = 40
WINDOW = FFE_TAPS + 4
DECISION_RING = 48


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sgn(value):
    return -1 if value < 0 else 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# levels per rail and level unit
CONSTELLATIONS = {0: (4, 64), 1: (6, 64), 2: (8, 32), 3: (12, 32), 4: (16, 16)}
CORNER_INDICES = {6: (0, 5), 12: (0, 1, 10, 11)}
INNER_INDEX = {6: (1, 4), 12: (2, 9)}


def constellation(code):
    return CONSTELLATIONS.get(code, CONSTELLATIONS[4])


def level(index, size, unit):
    return (2 * index - (size - 1)) * unit


def point(decision, size, unit):
    return (level(decision[0], size, unit), level(decision[1], size, unit))


def slice_symbol(z, size, unit):
    shift = (2 * unit).bit_length() - 1
    index_i = clamp((z[0] + size * unit) >> shift, 0, size - 1)
    index_q = clamp((z[1] + size * unit) >> shift, 0, size - 1)
    corners = CORNER_INDICES.get(size)
    if corners and index_i in corners and index_q in corners:
        low, high = INNER_INDEX[size]
        if abs(z[0]) < abs(z[1]):
            index_i = low if index_i < size // 2 else high
        else:
            index_q = low if index_q < size // 2 else high
    return (index_i, index_q)


# configuration words

FrontWord = namedtuple("FrontWord", "enable epoch rolloff agc_target agc_shift tim_kp tim_ki")
BackWord = namedtuple(
    "BackWord",
    "enable epoch constellation car_kp car_ki mu_ffe mu_dfe cma_r2 corner_thr cma_len acq_min lock_thr")

CH_CTRL, CH_AGC, CH_TIMING, CH_CARRIER, CH_STEP, CH_CMA, CH_CORNER, CH_ACQ = range(8)
CONFIG_RESET = (0x00040, 0x0A2D0, 0x40, 0x22, 0x58, 0x00DA0, 0x015E0, 0x05F03)


def front_word(registers):
    control = registers[CH_CTRL]
    return FrontWord(
        enable=control & 1,
        epoch=(control >> 2) & 3,
        rolloff=(control >> 7) & 3,
        agc_target=registers[CH_AGC] & 0xFFF,
        agc_shift=(registers[CH_AGC] >> 12) & 0xF,
        tim_kp=registers[CH_TIMING] & 0xF,
        tim_ki=(registers[CH_TIMING] >> 4) & 0xF)


def back_word(registers):
    control = registers[CH_CTRL]
    return BackWord(
        enable=control & 1,
        epoch=(control >> 2) & 3,
        constellation=(control >> 4) & 7,
        car_kp=registers[CH_CARRIER] & 0xF,
        car_ki=(registers[CH_CARRIER] >> 4) & 0xF,
        mu_ffe=registers[CH_STEP] & 0xF,
        mu_dfe=(registers[CH_STEP] >> 4) & 0xF,
        cma_r2=registers[CH_CMA] & 0xFFFF,
        corner_thr=registers[CH_CORNER] & 0xFFFF,
        cma_len=registers[CH_ACQ] & 0xFF,
        acq_min=(registers[CH_ACQ] >> 8) & 0xF,
        lock_thr=(registers[CH_ACQ] >> 12) & 0xFF)


class Trace:
    """Collects unit-level events as text lines."""

    def __init__(self):
        self.lines = []

    def __call__(self, unit, channel, index, **fields):
        parts = [unit, f"ch={channel}", f"n={index}"]
        for name, value in fields.items():
            if isinstance(value, tuple):
                value = ",".join(str(item) for item in value)
            parts.append(f"{name}={value}")
        self.lines.append(" ".join(parts))


# front end

class Agc:
    def __init__(self):
        self.gain = 1024
        self.delayed_gain = 1024
        self.power = 0

    def step(self, sample, target, shift):
        applied = self.delayed_gain
        out_i = sat(rnd(sample[0] * applied, 10), 12)
        out_q = sat(rnd(sample[1] * applied, 10), 12)
        self.power += (out_i * out_i + out_q * out_q - self.power) >> 4
        gain = clamp(self.gain + rnd((target << 8) - self.power, 8 + shift), 1, 16383)
        self.delayed_gain = self.gain
        self.gain = gain
        return (out_i, out_q)


class Interpolator:
    def __init__(self):
        self.history = [(0, 0), (0, 0), (0, 0)]
        self.count = 3072
        self.outputs = 0

    def step(self, sample, step_of):
        """Returns (j, phase, z) or None; step_of(k) gives the NCO step for symbol k."""
        emitted = None
        self.count -= 1024
        if self.count < 1024:
            phase = self.count >> 6
            coefficients = LAGRANGE[phase]
            newest, middle, oldest = self.history
            taps = (oldest, middle, newest, sample)
            out_i = sat(rnd(sum(c * t[0] for c, t in zip(coefficients, taps)), 9), 12)
            out_q = sat(rnd(sum(c * t[1] for c, t in zip(coefficients, taps)), 9), 12)
            emitted = (self.outputs, phase, (out_i, out_q))
            self.count += step_of(self.outputs >> 1)
            self.outputs += 1
        self.history = [sample, self.history[0], self.history[1]]
        return emitted


class MatchedFilter:
    def __init__(self):
        self.history = [(0, 0)] * 18

    def push(self, z):
        self.history = [z] + self.history[:17]

    def symbol(self, rolloff):
        """Filters the two newest outputs; returns (mid, cen)."""
        coefficients = RRC[rolloff]
        result = []
        for offset in (1, 0):
            window = self.history[offset:offset + 17]
            acc_i = sum(c * z[0] for c, z in zip(coefficients, window))
            acc_q = sum(c * z[1] for c, z in zip(coefficients, window))
            result.append((sat(rnd(acc_i, 11), 10), sat(rnd(acc_q, 11), 10)))
        return result[0], result[1]


class TimingLoop:
    def __init__(self):
        self.freq = 0
        self.previous = (0, 0)

    def step(self, mid, cen, kp, ki):
        """Returns (error, step) for symbol k + 2."""
        error = mid[0] * (cen[0] - self.previous[0]) + mid[1] * (cen[1] - self.previous[1])
        self.freq = clamp(self.freq - rnd(error, 16 + ki), -256, 255)
        step = clamp(2048 + self.freq - rnd(error, 12 + kp), 1536, 2560)
        self.previous = cen
        return error, step


class FrontEnd:
    def __init__(self, epoch=0):
        self.epoch = epoch
        self.agc = Agc()
        self.interpolator = Interpolator()
        self.matched_filter = MatchedFilter()
        self.timing = TimingLoop()
        self.steps = {}
        self.samples = 0
        self.mid = None

    def step_of(self, symbol):
        return 2048 if symbol < 2 else self.steps[symbol]

    def process(self, sample, word, channel=0, trace=None):
        """Returns (k, mid, cen, epoch) when the sample completes symbol k, else None."""
        index = self.samples
        self.samples += 1
        agc_out = self.agc.step(sample, word.agc_target, word.agc_shift)
        if trace:
            trace("sample", channel, index, x=sample, a=agc_out, g=self.agc.gain, p=self.agc.power)

        emitted = self.interpolator.step(agc_out, self.step_of)
        if emitted is None:
            return None
        output, phase, z = emitted
        self.matched_filter.push(z)
        if trace:
            trace("interp", channel, output, ph=phase, z=z)
        if output & 1 == 0:
            return None

        symbol = output >> 1
        mid, cen = self.matched_filter.symbol(word.rolloff)
        if trace:
            trace("queue", channel, symbol, mid=mid, cen=cen)
        error, step = self.timing.step(mid, cen, word.tim_kp, word.tim_ki)
        self.steps[symbol + 2] = step
        self.steps.pop(symbol - 1, None)
        if trace:
            trace("timing", channel, symbol, e=error, f=self.timing.freq, step=step)
        return (symbol, mid, cen, self.epoch)


# back end

Record = namedtuple("Record", "directed si sq sri srq relock", defaults=(False,))

BLIND, ACQUISITION, DIRECTED = 0, 1, 2
COUNT_LIMIT = 16383
GAP_LIMIT = 8


class BackEnd:
    def __init__(self, epoch=0):
        self.epoch = epoch
        self.ffe = [(0, 0)] * FFE_TAPS
        self.ffe[FFE_TAPS // 2] = (16384, 0)
        self.dfe = [(0, 0)] * (DFE_TAPS + 1)
        self.window = [(0, 0)] * WINDOW
        self.decisions = [(0, 0)] * DECISION_RING
        self.records = [None, None]
        self.theta = 0
        self.carrier_freq = 0
        self.state = BLIND
        self.count = 0
        self.average = 4095
        self.symbols = 0
        self.corner_last = 0
        self.corner_gap = GAP_LIMIT + 1
        self.lost = False


def equalizer_stage(state, mid, cen, word):
    """Runs one symbol through the feedforward filter and feedback sum; returns (y, fbp, b1)."""
    size, unit = constellation(word.constellation)
    window = [cen, mid] + state.window[:WINDOW - 2]
    state.window = window
    ffe = state.ffe
    dfe = state.dfe
    decisions = state.decisions

    acc_i = 0
    acc_q = 0
    for tap, x in zip(ffe, window):
        acc_i += tap[0] * x[0] - tap[1] * x[1]
        acc_q += tap[0] * x[1] + tap[1] * x[0]
    y = (sat(rnd(acc_i, 14), 12), sat(rnd(acc_q, 14), 12))

    points = [point(d, size, unit) for d in decisions]
    fbp_i = 0
    fbp_q = 0
    for j in range(2, DFE_TAPS + 1):
        tap = dfe[j]
        a = points[j - 1]
        fbp_i += tap[0] * a[0] - tap[1] * a[1]
        fbp_q += tap[0] * a[1] + tap[1] * a[0]
    b1 = dfe[1]

    # delayed update from the record of symbol n - 2
    record = state.records[1]
    if record is not None:
        shift = word.mu_ffe
        sri, srq = record.sri, record.srq
        new_ffe = []
        for i, tap in enumerate(ffe):
            v = window[i + 4]
            new_ffe.append((sat(tap[0] - rnd(sri * v[0] + srq * v[1], shift), 16),
                            sat(tap[1] - rnd(srq * v[0] - sri * v[1], shift), 16)))
        state.ffe = new_ffe
        if record.directed:
            shift = word.mu_dfe
            si, sq = record.si, record.sq
            new_dfe = [(0, 0)]
            for j in range(1, DFE_TAPS + 1):
                tap = dfe[j]
                a = points[j + 1]
                new_dfe.append((sat(tap[0] + rnd(si * a[0] + sq * a[1], shift), 16),
                                sat(tap[1] + rnd(sq * a[0] - si * a[1], shift), 16)))
            state.dfe = new_dfe
    return y, (fbp_i, fbp_q), b1


def decision_stage(state, y, fbp, b1, word):
    """Derotates, slices and adapts; returns (z, decision, record)."""
    size, unit = constellation(word.constellation)
    co, si = COS_SIN[state.theta >> 7]
    zr_i = rnd(y[0] * co + y[1] * si, 10)
    zr_q = rnd(y[1] * co - y[0] * si, 10)
    last = point(state.decisions[0], size, unit)
    fb_i = rnd(fbp[0] + b1[0] * last[0] - b1[1] * last[1], 14)
    fb_q = rnd(fbp[1] + b1[0] * last[1] + b1[1] * last[0], 14)
    z = (sat(zr_i - fb_i, 10), sat(zr_q - fb_q, 10))

    decision = slice_symbol(z, size, unit)
    a = point(decision, size, unit)
    radius = z[0] * z[0] + z[1] * z[1]
    edd = (z[0] - a[0], z[1] - a[1])
    directed = state.state == DIRECTED
    if directed:
        error = edd
    elif radius > (word.cma_r2 << 4):
        error = z
    else:
        error = (-z[0], -z[1])
    er_i = error[0] * co - error[1] * si
    er_q = error[1] * co + error[0] * si
    record = Record(directed, sgn(error[0]), sgn(error[1]), sgn(er_i), sgn(er_q))

    # carrier loop
    corner = (size - 1) * unit
    hit = state.state == ACQUISITION and radius > (word.corner_thr << 4)
    if directed:
        phase_error = z[1] * a[0] - z[0] * a[1]
    elif hit:
        phase_error = corner * (z[1] * sgn(z[0]) - z[0] * sgn(z[1]))
    else:
        phase_error = 0

    # frequency detector on successive corner hits of the acquisition state
    frequency_step = 0
    if hit and size not in CORNER_INDICES:
        position = z[1] * sgn(z[0]) - z[0] * sgn(z[1])
        change = position - state.corner_last
        if state.corner_gap <= GAP_LIMIT and abs(change) < corner:
            frequency_step = rnd(change, 4)
        state.corner_last = position
        state.corner_gap = 1
    elif state.state == ACQUISITION:
        state.corner_gap = min(state.corner_gap + 1, GAP_LIMIT + 1)
    else:
        state.corner_gap = GAP_LIMIT + 1

    # the blind state has no detector, so it only turns the phase by the frequency kept from an earlier start
    state.carrier_freq = clamp(state.carrier_freq + rnd(phase_error, 10 + word.car_ki) + frequency_step,
                               -32768, 32767)
    state.theta = (state.theta + state.carrier_freq + rnd(phase_error, 4 + word.car_kp)) & 0xFFFF

    # adaptation state
    state.average += (min(abs(edd[0]) + abs(edd[1]), 4095) - state.average) >> 4
    counted = state.count + 1
    relock = False
    if state.state == DIRECTED:
        state.count = min(counted, COUNT_LIMIT) if state.average >= word.lock_thr else max(state.count - 1, 0)
        relock = state.count >= 64 * (word.acq_min + 1)
    elif state.state == BLIND and counted >= 64 * (word.cma_len + 1):
        state.state = ACQUISITION
        state.count = 0
    elif state.state == ACQUISITION and counted >= 64 * (word.acq_min + 1) and state.average < word.lock_thr:
        state.state = DIRECTED
        state.count = 0
    else:
        state.count = min(counted, COUNT_LIMIT)
    record = record._replace(relock=relock)

    state.decisions = [decision] + state.decisions[:DECISION_RING - 1]
    state.records = [record, state.records[0]]
    state.symbols = (state.symbols + 1) & 0xFFFF
    return z, decision, record



# lane

class Lane:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.front = [FrontEnd() for _ in range(LANE_CHANNELS)]
        self.back = [BackEnd() for _ in range(LANE_CHANNELS)]
        # restarts taken by the front end since the back end's last kept symbol
        self.restarted = [False] * LANE_CHANNELS

    def process_sample(self, local, sample, front, back, trace=None):
        """Runs one sample of channel local; returns the soft symbol it completes, or None."""
        channel = self.index * LANE_CHANNELS + local
        if not front.enable:
            return None
        if front.epoch != self.front[local].epoch:
            self.front[local] = FrontEnd(front.epoch)
            self.restarted[local] = True
        symbol = self.front[local].process(sample, front, channel, trace)
        if symbol is None:
            return None
        return self.process_symbol(local, symbol, back, trace)

    def process_symbol(self, local, symbol, back, trace=None):
        channel = self.index * LANE_CHANNELS + local
        index, mid, cen, epoch = symbol
        if not back.enable or epoch != back.epoch:
            return None
        if back.epoch != self.back[local].epoch or self.restarted[local]:
            self.back[local] = BackEnd(back.epoch)
            self.restarted[local] = False
        state = self.back[local]
        newest, older = state.records
        if newest is not None and newest.relock:
            return self.after_lost_lock(local, symbol, back, trace)
        if older is not None and older.relock:
            self.back[local] = BackEnd(back.epoch)
            self.back[local].carrier_freq = state.carrier_freq
            self.back[local].lost = state.lost
            state = self.back[local]
        n = state.symbols
        if trace:
            trace("take", channel, n, k=index, mid=mid, cen=cen)
        y, fbp, b1 = equalizer_stage(state, mid, cen, back)
        if trace:
            trace("eq", channel, n, y=y, fbp=fbp, b1=b1)
        z, decision, record = decision_stage(state, y, fbp, b1, back)
        if trace:
            trace("dec", channel, n, z=z, d=decision,
                  rec=(int(record.directed), record.si, record.sq, record.sri, record.srq),
                  theta=state.theta, fc=state.carrier_freq, state=state.state,
                  count=state.count, avg=state.average)
        if record.relock:
            state.lost = True
            if trace:
                trace("lost", channel, n, limit=state.count)
        return z

    def after_lost_lock(self, local, symbol, back, trace=None):
        """Symbol n + 1 after the lost lock of n: its soft symbol from the state n left, which stays as it is."""
        channel = self.index * LANE_CHANNELS + local
        index, mid, cen, _ = symbol
        state = self.back[local]
        n = state.symbols
        held = copy.deepcopy(state)
        if trace:
            trace("take", channel, n, k=index, mid=mid, cen=cen)
        y, fbp, b1 = equalizer_stage(held, mid, cen, back)
        if trace:
            trace("eq", channel, n, y=y, fbp=fbp, b1=b1)
        z, decision, _ = decision_stage(held, y, fbp, b1, back)
        if trace:
            trace("hold", channel, n, z=z, d=decision)

        # the marked record passes on, so that n + 2 starts the channel again; CH_SYMBOLS counts only
        # symbols that write the channel's state, so n + 1 is delivered without being counted
        state.records = [None, state.records[0]]
        return z

    def status(self, local, field):
        front = self.front[local]
        back = self.back[local]
        if field == 0:
            return (int(back.lost) << 16) | (back.count << 2) | back.state
        if field == 1:
            return front.agc.gain
        if field == 2:
            return front.timing.freq & 0x3FF
        if field == 3:
            return back.carrier_freq & 0xFFFF
        if field == 4:
            return back.theta
        if field == 5:
            return back.average
        if field == 6:
            return back.symbols
        return (front.epoch << 2) | back.epoch

    def read_status(self, local, field):
        """A status read through the lane's port; a CH_STATE read that returns the lost-lock flag clears it."""
        value = self.status(local, field)
        if field == 0:
            self.back[local].lost = False
        return value


# hub

ID_VALUE = 0xD3D01
LANE_CTRL_RESET = 0x009
COUNTER_LIMIT = 0xFFFFF

OP_WRITE = 1
OP_READ = 2
CODE_OK, CODE_NOT_RUNNING, CODE_NO_REGISTER = 0, 1, 2


def sample_beat(channel, i, q):
    return (channel << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF)


def write_packet(address, value):
    return [(1 << 28) | (OP_WRITE << 20) | address, (1 << 29) | (1 << 28) | (value & 0xFFFFF)]


def read_packet(address):
    return [(1 << 29) | (1 << 28) | (OP_READ << 20) | address]


def channel_address(channel, offset):
    return 0x100 + 16 * channel + offset


def symbol_beat(channel, z):
    return (1 << 25) | (channel << 20) | ((z[1] & 0x3FF) << 10) | (z[0] & 0x3FF)


def status_beats(code, address, value):
    return [(1 << 24) | (code << 16) | address, (1 << 25) | (1 << 24) | value]


class Slice:
    def __init__(self, trace=None):
        self.trace = trace
        self.lanes = [Lane(0), Lane(1)]
        self.lane_ctrl = LANE_CTRL_RESET
        self.drops = [0, 0]
        self.overflow = 0
        self.bad_packets = 0
        self.config = [list(CONFIG_RESET) for _ in range(CHANNELS)]
        self.packet = []
        self.output = []

    def lane_running(self, lane):
        if lane == 0:
            return not (self.lane_ctrl >> 2) & 1
        return self.lane_ctrl & 0b1011 == 0b0010

    def lane_status(self):
        return int(self.lane_running(0)) | (int(self.lane_running(1)) << 1)

    def beat(self, word):
        if (word >> 28) & 1:
            self.control_beat(word)
        else:
            self.sample(word)

    def sample(self, word):
        channel = (word >> 24) & 0xF
        lane = channel >> 3
        if not self.lane_running(lane):
            self.drops[lane] = min(self.drops[lane] + 1, COUNTER_LIMIT)
            return
        sample = (to_signed(word, 12), to_signed(word >> 12, 12))
        registers = self.config[channel]
        z = self.lanes[lane].process_sample(channel & 7, sample, front_word(registers),
                                            back_word(registers), self.trace)
        if z is not None:
            self.output.append(symbol_beat(channel, z))

    def control_beat(self, word):
        self.packet.append(word)
        if not (word >> 29) & 1:
            return
        packet = self.packet
        self.packet = []
        operation = (packet[0] >> 20) & 0xF
        address = packet[0] & 0xFFF
        if operation == OP_WRITE and len(packet) == 2:
            self.write(address, packet[1] & 0xFFFFF)
        elif operation == OP_READ and len(packet) == 1:
            self.output.extend(status_beats(*self.read(address)))
        else:
            self.count_bad()

    def count_bad(self):
        self.bad_packets = min(self.bad_packets + 1, COUNTER_LIMIT)

    def write(self, address, value):
        if address == 0x001:
            self.set_lane_ctrl(value & 0xF)
        elif address in (0x004, 0x005):
            self.drops[address - 0x004] = 0
        elif address == 0x006:
            self.overflow = 0
        elif address == 0x007:
            self.bad_packets = 0
        elif 0x100 <= address < 0x200 and address & 0xF < 8:
            self.write_config(address >> 4 & 0xF, address & 7, value)
        else:
            self.count_bad()

    def set_lane_ctrl(self, value):
        self.lane_ctrl = value
        for lane in range(2):
            if (value >> (2 + lane)) & 1:
                self.lanes[lane].reset()

    def write_config(self, channel, offset, value):
        registers = self.config[channel]
        if offset != CH_CTRL:
            widths = (None, 16, 8, 8, 8, 16, 16, 20)
            registers[offset] = value & ((1 << widths[offset]) - 1)
            return
        old = registers[CH_CTRL]
        enable = value & 1
        epoch = (old >> 2) & 3
        # a restart that the lane has not yet taken absorbs the next one
        taken = self.lanes[channel >> 3].front[channel & 7].epoch == epoch
        if enable and (not old & 1 or (value >> 1) & 1) and taken:
            epoch = (epoch + 1) & 3
        registers[CH_CTRL] = (value & 0x1F1) | (epoch << 2)

    def read(self, address):
        if address == 0x000:
            return CODE_OK, address, ID_VALUE
        if address == 0x001:
            return CODE_OK, address, self.lane_ctrl
        if address == 0x002:
            return CODE_OK, address, self.lane_status()
        if address in (0x004, 0x005):
            return CODE_OK, address, self.drops[address - 0x004]
        if address == 0x006:
            return CODE_OK, address, self.overflow
        if address == 0x007:
            return CODE_OK, address, self.bad_packets
        if 0x100 <= address < 0x200:
            channel = (address >> 4) & 0xF
            offset = address & 0xF
            if offset < 8:
                return CODE_OK, address, self.config[channel][offset]
            lane = channel >> 3
            if not self.lane_running(lane):
                return CODE_NOT_RUNNING, address, 0
            return CODE_OK, address, self.lanes[lane].read_status(channel & 7, offset - 8)
        return CODE_NO_REGISTER, address, 0

    def channel_status(self, channel):
        """Offsets 8 to 15 as the lane holds them, whether or not it is running."""
        lane = self.lanes[channel >> 3]
        return [lane.status(channel & 7, field) for field in range(8)]

    def run(self, beats):
        for word in beats:
            self.beat(word)
        return self.output
