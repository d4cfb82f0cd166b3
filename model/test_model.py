import copy
import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import channel  # noqa: E402
import demod_model as model  # noqa: E402
import gen_cases  # noqa: E402
import tables  # noqa: E402


def enable_channel(slice_model, channel_index, code=2, rolloff=0, **changes):
    registers = gen_cases.channel_registers(code, rolloff, **changes)
    beats = []
    for offset in range(1, 8):
        beats += model.write_packet(model.channel_address(channel_index, offset), registers[offset])
    beats += model.write_packet(model.channel_address(channel_index, 0), registers[0])
    slice_model.run(beats)


def sample_beats(channel_index, samples):
    return [model.sample_beat(channel_index, int(i), int(q)) for i, q in samples]


def symbols_of(output, channel_index):
    return [word for word in output if not (word >> 24) & 1 and (word >> 20) & 0xF == channel_index]


def status_packets(output):
    beats = [word for word in output if (word >> 24) & 1]
    return [((beats[k] >> 16) & 0xF, beats[k] & 0xFFF, beats[k + 1] & 0xFFFFF) for k in range(0, len(beats), 2)]


# tables

def test_lagrange_rows_interpolate_constants_and_lines():
    for phase, row in enumerate(tables.lagrange_table()):
        mu = phase / 16
        assert abs(sum(row) - 512) <= 2
        assert abs(sum(c * node for c, node in zip(row, (-1, 0, 1, 2))) - 512 * mu) <= 2
    assert tables.lagrange_table()[0] == (0, 512, 0, 0)


def test_rrc_table_matches_closed_form():
    for rolloff, row in enumerate(tables.rrc_table()):
        beta = tables.ROLLOFFS[rolloff]
        assert row[8] == 512
        assert row == row[::-1]
        for n in range(17):
            t = (n - 8) / 2
            exact = 512 * channel.rrc_pulse(beta, np.array([t]))[0] / (1 - beta + 4 * beta / math.pi)
            assert abs(row[n] - exact) <= 0.5


def test_cos_sin_table():
    table = tables.cos_sin_table()
    assert table[0] == (1024, 0)
    assert table[128] == (0, 1024)
    assert table[256] == (-1024, 0)
    assert table[384] == (0, -1024)
    for k in range(512):
        assert abs(table[k][0] - 1024 * math.cos(2 * math.pi * k / 512)) <= 0.5
        assert abs(table[k][1] - 1024 * math.sin(2 * math.pi * k / 512)) <= 0.5


# slicer

def test_square_slicer_levels():
    size, unit = model.constellation(4)
    for index in range(size):
        level = model.level(index, size, unit)
        assert model.slice_symbol((level, level), size, unit) == (index, index)
    assert model.slice_symbol((511, -512), size, unit) == (15, 0)
    assert model.constellation(7) == model.constellation(4)


@pytest.mark.parametrize("code, corner, inner", [(1, 5, 4), (3, 11, 9)])
def test_cross_slicer_moves_smaller_rail(code, corner, inner):
    size, unit = model.constellation(code)
    outer = model.level(corner, size, unit)
    assert model.slice_symbol((outer + 10, outer), size, unit) == (corner, inner)
    assert model.slice_symbol((outer, outer + 10), size, unit) == (inner, corner)
    assert model.slice_symbol((outer, outer), size, unit) == (corner, inner)
    assert model.slice_symbol((-outer - 10, -outer), size, unit) == (0, size - 1 - inner)


def test_cross_slicer_never_returns_a_corner():
    for code in (1, 3):
        size, unit = model.constellation(code)
        corners = model.CORNER_INDICES[size]
        for zi in range(-512, 512, 7):
            for zq in range(-512, 512, 7):
                index_i, index_q = model.slice_symbol((zi, zq), size, unit)
                assert not (index_i in corners and index_q in corners)


def test_cross_constellations_have_their_size():
    assert len(channel.qam_points(1)) == 32
    assert len(channel.qam_points(3)) == 128
    assert len(channel.qam_points(4)) == 256


# adaptation

def best_symbol_errors(decisions, transmitted, count):
    best = count
    for delay in range(40):
        start = len(transmitted) - len(decisions) - channel.PULSE_SPAN // 2 + delay
        reference = transmitted[len(decisions) - count - delay + channel.PULSE_SPAN // 2:
                                len(decisions) - delay + channel.PULSE_SPAN // 2]
        if start < 0 or len(reference) != count:
            continue
        for turn in range(4):
            errors = int(np.sum(np.abs(decisions[-count:] - reference * 1j ** turn) > 0.5))
            best = min(best, errors)
    return best


def test_noiseless_channel_reaches_decision_directed_without_errors():
    link = channel.Link(code=0, rolloff=0.12, snr_db=70.0, timing_phase=1.3, level=480.0, seed=7)
    samples = link.transmit(1200)
    registers = gen_cases.channel_registers(0, 0)
    lane = model.Lane(0)
    front = model.front_word(registers)
    back = model.back_word(registers)
    decisions = []
    for sample in samples:
        if lane.process_sample(0, (int(sample[0]), int(sample[1])), front, back) is not None:
            decisions.append(lane.back[0].decisions[0])
    assert lane.back[0].state == model.DIRECTED
    size, unit = model.constellation(0)
    values = np.array([complex(2 * d[0] - (size - 1), 2 * d[1] - (size - 1)) for d in decisions])
    assert best_symbol_errors(values, link.symbols, 300) == 0


def test_state_machine_lengths():
    state = model.BackEnd()
    word = model.back_word(gen_cases.channel_registers(4, 0, cma_len=1, acq_min=0, lock_thr=255))
    for _ in range(127):
        model.decision_stage(state, (0, 0), (0, 0), (0, 0), word)
    assert state.state == model.BLIND
    model.decision_stage(state, (0, 0), (0, 0), (0, 0), word)
    assert state.state == model.ACQUISITION and state.count == 0
    for _ in range(64):
        model.decision_stage(state, (0, 0), (0, 0), (0, 0), word)
    assert state.state == model.DIRECTED


def test_feedback_taps_stay_zero_before_decision_directed():
    link = channel.Link(code=4, snr_db=35.0, level=450.0, seed=3)
    registers = gen_cases.channel_registers(4, 0)
    lane = model.Lane(0)
    for sample in link.transmit(600):
        lane.process_sample(0, (int(sample[0]), int(sample[1])), model.front_word(registers),
                            model.back_word(registers))
    assert lane.back[0].state != model.DIRECTED
    assert all(tap == (0, 0) for tap in lane.back[0].dfe)


def test_oscillator_keeps_its_frequency_in_blind():
    state = model.BackEnd()
    word = model.back_word(gen_cases.channel_registers(4, 0))
    state.carrier_freq = 300
    model.decision_stage(state, (0, 0), (0, 0), (0, 0), word)
    assert (state.theta, state.carrier_freq) == (300, 300)
    state.state = model.ACQUISITION
    for _ in range(3):
        model.decision_stage(state, (0, 0), (0, 0), (0, 0), word)
    assert (state.theta, state.carrier_freq) == (1200, 300)


def corner_symbol(degrees, radius=330.0):
    angle = math.radians(45.0 + degrees)
    return (round(radius * math.cos(angle)), round(radius * math.sin(angle)))


def test_frequency_detector_follows_corner_hits():
    word = model.back_word(gen_cases.channel_registers(4, 0))
    state = model.BackEnd()
    state.state = model.ACQUISITION
    state.count = 0
    first = corner_symbol(0.0)
    second = corner_symbol(8.0)
    model.decision_stage(state, first, (0, 0), (0, 0), word)
    for _ in range(2):
        model.decision_stage(state, (0, 0), (0, 0), (0, 0), word)
    before = state.carrier_freq
    model.decision_stage(state, second, (0, 0), (0, 0), word)
    position = lambda z: z[1] - z[0]
    change = position(second) - position(first)
    pe = 240 * position(second)
    assert state.carrier_freq - before == model.rnd(pe, 10 + word.car_ki) + model.rnd(change, 4)
    assert change > 0

    # hits more than eight symbols apart give no frequency step
    late = model.BackEnd()
    late.state = model.ACQUISITION
    model.decision_stage(late, first, (0, 0), (0, 0), word)
    for _ in range(8):
        model.decision_stage(late, (0, 0), (0, 0), (0, 0), word)
    before = late.carrier_freq
    model.decision_stage(late, second, (0, 0), (0, 0), word)
    assert late.carrier_freq - before == model.rnd(240 * position(second), 10 + word.car_ki)


def test_frequency_detector_is_off_for_cross_constellations():
    word = model.back_word(gen_cases.channel_registers(3, 0, corner_thr=4000))
    state = model.BackEnd()
    state.state = model.ACQUISITION
    for z in ((330, 60), (0, 0), (60, 330)):
        before = state.carrier_freq
        model.decision_stage(state, z, (0, 0), (0, 0), word)
    pe = 352 * (330 - 60)
    assert state.carrier_freq - before == model.rnd(pe, 10 + word.car_ki)


def losing_lane(carrier_freq=471):
    """A lane whose channel 0 is decision-directed with an error average far above the lock test."""
    back = model.back_word(gen_cases.channel_registers(4, 0, acq_min=0))
    lane = model.Lane(0)
    state = lane.back[0]
    state.state = model.DIRECTED
    state.carrier_freq = carrier_freq
    state.average = 4095
    return lane, back


def constant_symbol(lane, back, index=0):
    return lane.process_symbol(0, (index, (200, 200), (200, 200), 0), back)


def test_lost_lock_delivers_the_next_symbol_from_the_state_left():
    lane, back = losing_lane()
    outputs = [constant_symbol(lane, back) for _ in range(64)]
    state = lane.back[0]
    assert state.records[0].relock and state.count == 64 and state.symbols == 64
    left = copy.deepcopy(state)
    y, fbp, b1 = model.equalizer_stage(copy.deepcopy(left), (200, 200), (200, 200), back)
    expected, _, _ = model.decision_stage(copy.deepcopy(left), y, fbp, b1, back)

    outputs.append(constant_symbol(lane, back))
    assert outputs[64] == expected
    after = lane.back[0]
    assert after is state and after.symbols == 64 and after.records == [None, left.records[0]]
    for name in vars(left):
        if name != "records":
            assert getattr(after, name) == getattr(left, name), name

    for _ in range(5):
        outputs.append(constant_symbol(lane, back))
    assert all(z is not None for z in outputs)
    fresh = lane.back[0]
    assert fresh is not state and fresh.state == model.BLIND and fresh.symbols == 70 - 65
    assert fresh.carrier_freq == left.carrier_freq != 0 and fresh.ffe[12] == (16384, 0)


def test_symbol_after_a_lost_lock_is_not_taken_from_start_values():
    lane, back = losing_lane()
    for _ in range(64):
        constant_symbol(lane, back)
    left = copy.deepcopy(lane.back[0])
    assert left.theta != 0 and left.decisions[0] != (0, 0)
    y, fbp, b1 = model.equalizer_stage(copy.deepcopy(left), (200, 200), (200, 200), back)
    early = copy.deepcopy(left)
    early.theta = 0
    early.decisions[0] = (0, 0)
    under_rotated, _, _ = model.decision_stage(early, y, fbp, b1, back)
    held = constant_symbol(lane, back)
    assert held is not None and held != under_rotated


def lost_lock_slice(channel_index=2):
    """A slice whose channel is decision-directed and fails the lock test on every symbol."""
    slice_model = model.Slice()
    if channel_index >= 8:
        slice_model.run(model.write_packet(0x001, gen_cases.LANE1_RELEASE))
    enable_channel(slice_model, channel_index, code=4, acq_min=0)
    lane = slice_model.lanes[channel_index >> 3]
    local = channel_index & 7
    back = model.back_word(slice_model.config[channel_index])
    assert back.epoch == 1
    # the symbols go straight to the back end, so the front end is given the epoch a sample would take
    lane.front[local] = model.FrontEnd(1)
    lane.back[local] = model.BackEnd(1)

    def force_lock():
        state = lane.back[local]
        state.state = model.DIRECTED
        state.count = 0
        state.average = 4095

    def symbols(count):
        return [lane.process_symbol(local, (0, (200, 200), (200, 200), 1), back) for _ in range(count)]

    def read(offset):
        before = len(slice_model.output)
        slice_model.run(model.read_packet(model.channel_address(channel_index, offset)))
        return status_packets(slice_model.output[before:])[0]

    force_lock()
    return slice_model, force_lock, symbols, read


def test_lost_lock_flag_reads_zero_one_zero_one():
    slice_model, force_lock, symbols, read = lost_lock_slice()
    flags = []
    symbols(40)
    flags.append(read(8)[2] >> 16)
    symbols(24)
    flags.append(read(8)[2] >> 16)
    flags.append(read(8)[2] >> 16)
    symbols(2)
    force_lock()
    symbols(64)
    flags.append(read(8)[2] >> 16)
    flags.append(read(8)[2] >> 16)
    assert flags == [0, 1, 0, 1, 0]


def test_lost_lock_flag_and_symbol_count_between_the_two_symbols_after_it():
    slice_model, force_lock, symbols, read = lost_lock_slice()
    symbols(65)
    code, _, value = read(8)
    assert code == 0 and value == (1 << 16) | (64 << 2) | model.DIRECTED
    assert read(14)[2] == 64
    symbols(1)
    assert read(8)[2] == model.BLIND | (1 << 2)
    assert read(14)[2] == 1


def test_flag_stays_across_the_start_after_a_lost_lock():
    slice_model, force_lock, symbols, read = lost_lock_slice()
    symbols(66)
    assert slice_model.channel_status(2)[0] == (1 << 16) | (1 << 2)
    symbols(9)
    assert read(8)[2] == (1 << 16) | (10 << 2)
    assert read(8)[2] == 10 << 2


def test_restart_clears_the_flag_with_the_first_symbol_of_the_new_epoch():
    slice_model, force_lock, symbols, read = lost_lock_slice()
    symbols(64)
    control = slice_model.config[2][model.CH_CTRL]
    slice_model.run(model.write_packet(model.channel_address(2, 0), control | 2))
    back = model.back_word(slice_model.config[2])
    assert back.epoch == 2 and slice_model.channel_status(2)[0] >> 16 == 1

    # n + 1 of the old epoch is discarded, and the old values stay until the new epoch's first symbol
    lane = slice_model.lanes[0]
    assert lane.process_symbol(2, (0, (200, 200), (200, 200), 1), back) is None
    assert slice_model.channel_status(2)[0] >> 16 == 1
    assert lane.process_symbol(2, (0, (200, 200), (200, 200), 2), back) is not None
    assert lane.back[2].epoch == 2 and lane.back[2].carrier_freq == 0
    assert read(8)[2] == model.BLIND | (1 << 2)


def test_read_answered_with_code_one_leaves_the_flag_and_lane_reset_clears_it():
    slice_model, force_lock, symbols, read = lost_lock_slice(channel_index=10)
    symbols(64)
    slice_model.run(model.write_packet(0x001, 0b0011))
    assert read(8) == (model.CODE_NOT_RUNNING, model.channel_address(10, 8), 0)
    slice_model.run(model.write_packet(0x001, gen_cases.LANE1_RELEASE))
    assert slice_model.channel_status(10)[0] >> 16 == 1
    slice_model.run(model.write_packet(0x001, 0b1011))
    slice_model.run(model.write_packet(0x001, gen_cases.LANE1_RELEASE))
    assert read(8) == (0, model.channel_address(10, 8), 0)


def test_good_lock_stays():
    registers = gen_cases.channel_registers(4, 0, acq_min=0)
    word = model.back_word(registers)
    state = model.BackEnd()
    state.state = model.DIRECTED
    state.average = 0
    for _ in range(500):
        z, _, record = model.decision_stage(state, (16, 16), (0, 0), (0, 0), word)
        assert not record.relock
    assert state.count == 0


def test_feedback_taps_adapt_in_acquire():
    slice_model = model.Slice()
    slice_model.run(gen_cases.case_acquire())
    for stream in gen_cases.acquire_streams():
        channel_index = stream.channel
        state = slice_model.lanes[channel_index >> 3].back[channel_index & 7]
        assert state.state == model.DIRECTED
        assert any(tap != (0, 0) for tap in state.dfe[1:]), f"channel {channel_index}"


def run_alone(stream):
    registers = stream.registers()
    front = model.front_word(registers)
    back = model.back_word(registers)
    lane = model.Lane(0)
    decisions = []
    for sample in stream.link.transmit(stream.symbols):
        if lane.process_sample(0, (int(sample[0]), int(sample[1])), front, back) is not None:
            decisions.append(lane.back[0].decisions[0])
    size, _ = model.constellation(stream.link.code)
    values = np.array([complex(2 * d[0] - (size - 1), 2 * d[1] - (size - 1)) for d in decisions])
    return lane.back[0], values


def test_rotated_256_qam_reaches_decision_directed():
    stream = next(stream for stream in gen_cases.acquire_streams() if stream.channel == 10)
    assert stream.link.code == 4 and stream.link.phase_deg == 45
    state, values = run_alone(stream)
    assert state.state == model.DIRECTED
    assert best_symbol_errors(values, stream.link.symbols, 300) <= 10


def test_256_qam_pulls_in_50_khz_offset():
    stream = next(stream for stream in gen_cases.acquire_streams() if stream.channel == 9)
    assert stream.link.code == 4 and stream.link.frequency_offset_hz == 50e3
    state, values = run_alone(stream)
    assert state.state == model.DIRECTED
    offset = 65536 * stream.link.frequency_offset_hz / stream.link.symbol_rate
    assert abs(model.to_signed(state.carrier_freq, 16) - offset) < 16
    assert best_symbol_errors(values, stream.link.symbols, 300) <= 10


# hub and epochs

def test_restart_returns_start_values():
    link = channel.Link(code=2, snr_db=30.0, level=450.0, seed=9)
    samples = sample_beats(3, link.transmit(300))
    fresh = model.Slice()
    enable_channel(fresh, 3)
    expected = symbols_of(fresh.run(list(samples)), 3)

    used = model.Slice()
    enable_channel(used, 3)
    used.run(sample_beats(3, channel.Link(code=2, snr_db=25.0, seed=10).transmit(200)))
    assert used.channel_status(3)[6] != 0
    control = used.config[3][model.CH_CTRL]
    used.run(model.write_packet(model.channel_address(3, 0), control | 2))
    assert (used.config[3][model.CH_CTRL] >> 2) & 3 == 2
    before = len(used.output)
    used.run(list(samples))
    assert symbols_of(used.output[before:], 3) == expected
    status = used.channel_status(3)
    assert status[7] == (2 << 2) | 2


@pytest.mark.parametrize("extra", [1, 2])
def test_late_restart_takes_the_last_old_sample_into_the_new_epoch(extra):
    single = gen_cases.case_single()
    late = gen_cases.CASE_BUILDERS[f"restart_late{extra}"]()
    restart = gen_cases.case_restart()
    old_symbols = symbols_of(model.Slice().run(single), 2)
    positions = [index for index, word in enumerate(single) if not (word >> 28) & 1]
    last = positions[2 * len(old_symbols) + extra - 2]
    opening = next(index for index, word in enumerate(restart) if not (word >> 28) & 1)
    assert late[:opening] == restart[:opening]
    assert late[opening] == single[last]
    assert late[opening + 1:] == restart[opening:]

    # the whole run in the order the lane reads the words
    slice_model = model.Slice()
    old = symbols_of(slice_model.run(single[:last]), 2)
    assert old == old_symbols[:len(old)]
    control = slice_model.config[2][model.CH_CTRL]
    slice_model.run(model.write_packet(model.channel_address(2, 0), control | 2))
    before = len(slice_model.output)
    slice_model.run([single[last]] + restart[opening:])
    fresh = symbols_of(slice_model.output[before:], 2)
    assert fresh == symbols_of(model.Slice().run(late), 2)
    assert fresh != symbols_of(model.Slice().run(restart), 2)
    assert slice_model.channel_status(2)[7] == (2 << 2) | 2


def test_epoch_advances_once_when_enable_and_restart_are_written_together():
    slice_model = model.Slice()
    address = model.channel_address(0, 0)
    slice_model.run(model.write_packet(address, 0x43))
    assert (slice_model.config[0][0] >> 2) & 3 == 1
    slice_model.run(model.write_packet(address, 0x41))
    assert (slice_model.config[0][0] >> 2) & 3 == 1
    slice_model.run(model.write_packet(address, 0x40))
    slice_model.run(model.write_packet(address, 0x42))
    assert (slice_model.config[0][0] >> 2) & 3 == 1
    slice_model.run(model.read_packet(address))
    assert status_packets(slice_model.output)[-1] == (0, address, 0x44)


def test_lane_not_running_drops_and_answers_code_one():
    slice_model = model.Slice()
    enable_channel(slice_model, 9)
    slice_model.run(sample_beats(9, [(100, -100)] * 37))
    slice_model.run(model.read_packet(model.channel_address(9, 8)))
    slice_model.run(model.read_packet(0x005))
    slice_model.run(model.read_packet(model.channel_address(9, 1)))
    slice_model.run(model.read_packet(0x002))
    packets = status_packets(slice_model.output)
    assert packets[0] == (model.CODE_NOT_RUNNING, model.channel_address(9, 8), 0)
    assert packets[1] == (0, 0x005, 37)
    assert packets[2][0] == 0 and packets[2][2] != 0
    assert packets[3] == (0, 0x002, 1)
    assert not symbols_of(slice_model.output, 9)

    slice_model.run(model.write_packet(0x001, gen_cases.LANE1_RELEASE))
    slice_model.run(model.read_packet(model.channel_address(9, 9)))
    slice_model.run(model.read_packet(0x002))
    packets = status_packets(slice_model.output)
    assert packets[4] == (0, model.channel_address(9, 9), 1024)
    assert packets[5] == (0, 0x002, 3)


def test_cut_short_and_unknown_packets_are_counted():
    slice_model = model.Slice()
    head, data = model.write_packet(model.channel_address(0, 1), 0x1234)
    slice_model.run([head | (1 << 29)])
    slice_model.run([head, data & ~(1 << 29), data])
    slice_model.run([(1 << 29) | (1 << 28) | (5 << 20)])
    slice_model.run(model.write_packet(0x000, 1))
    slice_model.run(model.write_packet(0x10A, 1))
    assert slice_model.config[0][1] == model.CONFIG_RESET[1]
    slice_model.run(model.read_packet(0x007))
    slice_model.run(model.read_packet(0x003))
    assert status_packets(slice_model.output) == [(0, 0x007, 5), (model.CODE_NO_REGISTER, 0x003, 0)]
    slice_model.run(model.write_packet(0x007, 0))
    slice_model.run(model.read_packet(0x007))
    assert status_packets(slice_model.output)[-1] == (0, 0x007, 0)


def test_sample_beats_inside_a_control_packet_do_not_break_it():
    slice_model = model.Slice()
    enable_channel(slice_model, 1)
    head, data = model.write_packet(model.channel_address(1, 2), 0x33)
    slice_model.run([head] + sample_beats(1, [(5, 5)] * 3) + [data])
    assert slice_model.config[1][2] == 0x33
    assert slice_model.bad_packets == 0
    assert slice_model.lanes[0].front[1].samples == 3


def test_disabled_channel_is_discarded_without_count():
    slice_model = model.Slice()
    slice_model.run(sample_beats(2, [(300, 300)] * 40))
    assert not slice_model.output
    assert slice_model.drops == [0, 0]
    assert slice_model.lanes[0].front[2].samples == 0


# timing independence

def test_channel_output_does_not_depend_on_interleaving():
    first = sample_beats(0, channel.Link(code=2, snr_db=28.0, level=450.0, seed=31).transmit(250))
    second = sample_beats(5, channel.Link(code=4, snr_db=35.0, level=450.0, seed=32).transmit(250))

    def run(order):
        slice_model = model.Slice()
        enable_channel(slice_model, 0, code=2)
        enable_channel(slice_model, 5, code=4)
        return slice_model.run(order), slice_model

    blocks, one = run(gen_cases.interleave({0: list(first), 5: list(second)}, lambda channel_index: 32))
    singles, two = run(gen_cases.interleave({0: list(first), 5: list(second)}, lambda channel_index: 1))
    serial, three = run(second + first)
    for channel_index in (0, 5):
        assert symbols_of(blocks, channel_index) == symbols_of(singles, channel_index)
        assert symbols_of(blocks, channel_index) == symbols_of(serial, channel_index)
        assert one.channel_status(channel_index) == two.channel_status(channel_index) == three.channel_status(channel_index)


# generated files

LOST_LOCK_PLACES = {"idle": "burst end, read point before n + 2", "mid": "mid-burst", "end": "burst end",
                    "split": "n ends a burst, n + 1 and n + 2 open the next"}


def test_lost_lock_case_places_every_lost_lock_and_reads_the_flag(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    beats = gen_cases.case_lost_lock()
    slice_model, counts, watch, completing = gen_cases.write_case("lost_lock", beats)
    bursts = gen_cases.bursts_of(beats)
    packets = status_packets(slice_model.output)
    for channel_index, code, snr_db, seed, lock_thr, variants in gen_cases.LOST_LOCK_PLAN:
        lost = watch.lost[channel_index]
        places = [gen_cases.lost_lock_position(beats, bursts, completing[channel_index], symbol) for symbol in lost]
        assert places == [LOST_LOCK_PLACES[variant] for variant in variants]
        states = [value for _, address, value in packets if address == model.channel_address(channel_index, 8)]
        assert [value >> 16 for value in states] == [0, 1, 0, 1, 1, 0]
        assert states[1] & 0xFFFF == states[2] == (64 << 2) | model.DIRECTED
        symbols = [value for _, address, value in packets if address == model.channel_address(channel_index, 14)]
        assert symbols[1] == lost[0] + 1
    pause_words = gen_cases.pause_points(beats)
    assert len(pause_words) == 4
    written = [int(line, 16) for line in (tmp_path / "lost_lock" / "pauses.hex").read_text().splitlines()[1:]]
    assert written[0] == 4 and written[1::17] == pause_words

@pytest.mark.parametrize("name", ["single", "control", "restart", "restart_late1", "restart_late2", "status_order",
                                  "restart_repeat", "restart_toggle", "restart_stepped"])
def test_committed_case_matches_generator(name, tmp_path, monkeypatch):
    committed = gen_cases.CASES / name
    if not committed.exists():
        pytest.skip("case not generated")
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    gen_cases.write_case(name, gen_cases.CASE_BUILDERS[name]())
    for file_name in ("in.hex", "out.hex", "status.hex", "meta.hex"):
        assert (tmp_path / name / file_name).read_text() == (committed / file_name).read_text()


def restart_storm(writes_between, samples_between):
    """Channel 2 started, then four restarts with the given samples after each, then 40 more samples."""
    rng = np.random.default_rng(7)
    samples = [(int(i), int(q)) for i, q in rng.integers(-400, 400, size=(400, 2))]
    slice_model = model.Slice()
    enable_channel(slice_model, 2, code=4)
    control = slice_model.config[2][model.CH_CTRL]
    slice_model.run(sample_beats(2, samples[:200]))
    for round_index in range(4):
        slice_model.run(writes_between(control))
        start = 200 + round_index * samples_between
        slice_model.run(sample_beats(2, samples[start:start + samples_between]))
    before = len(slice_model.output)
    tail = 200 + 4 * samples_between
    slice_model.run(sample_beats(2, samples[tail:tail + 40]))
    return slice_model, symbols_of(slice_model.output[before:], 2), samples[tail - samples_between:tail + 40]


def fresh_start(samples):
    slice_model = model.Slice()
    enable_channel(slice_model, 2, code=4)
    slice_model.run(sample_beats(2, samples))
    return symbols_of(slice_model.output, 2)


@pytest.mark.parametrize("writes", [
    lambda control: model.write_packet(model.channel_address(2, 0), control | 2),
    lambda control: model.write_packet(model.channel_address(2, 0), control & ~1)
    + model.write_packet(model.channel_address(2, 0), control),
])
def test_restarts_with_no_sample_between_count_as_one(writes):
    slice_model, symbols, samples = restart_storm(writes, 0)
    assert (slice_model.config[2][model.CH_CTRL] >> 2) & 3 == 2
    assert symbols == fresh_start(samples)


def test_restarts_with_one_sample_between_start_the_back_end_afresh():
    slice_model, symbols, samples = restart_storm(
        lambda control: model.write_packet(model.channel_address(2, 0), control | 2), 1)
    assert (slice_model.config[2][model.CH_CTRL] >> 2) & 3 == 1
    assert symbols == fresh_start(samples)[-len(symbols):]


@pytest.mark.parametrize("pattern", ["restart", "toggle", "stepped"])
def test_repeat_cases_end_in_one_fresh_start(pattern):
    stream = gen_cases.repeat_stream()
    samples = stream.beats()
    symbols = symbols_of(model.Slice().run(gen_cases.case_restart_repeat(pattern)), 2)
    lead = gen_cases.RESTART_LEAD // channel.SAMPLES_PER_SYMBOL
    first = gen_cases.RESTART_LEAD + (gen_cases.RESTART_ROUNDS - 1 if pattern == "stepped" else 0)
    fresh = symbols_of(model.Slice().run(gen_cases.configure([stream]) + samples[first:]), 2)
    assert len(symbols) == lead + gen_cases.RESTART_TAIL // channel.SAMPLES_PER_SYMBOL
    assert symbols[lead:] == fresh[:len(symbols) - lead]
