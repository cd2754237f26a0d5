import pytest

from mac_model import (
    ACC_MAX, ACC_MIN, ACC_SATURATED, ACT_BURST_LONG, BUSY, FP16, INT16, LANES, NAN_INPUT,
    PASS_DONE, PASS_LONG, RESULT_SATURATED, TILES, WAIT_ACT, WAIT_WGT, HEAD_ACT_BANK, Command, Engine,
    accumulate, burst, drain_fp16, drain_int32, fp16_addend, int16_addend, pack, run_traffic,
    unpack,
)

ONE = 1 << 40                            # 1.0 in FP16 accumulator units


# PRODUCTS

def test_fp16_one_times_one():
    assert fp16_addend(0x3C00, 0x3C00) == (ONE, False)
    assert drain_fp16(ONE) == (0x3C00, False)


def test_fp16_signs():
    assert fp16_addend(0xBC00, 0x4000) == (-2 * ONE, False)
    assert fp16_addend(0xBC00, 0xC000) == (2 * ONE, False)
    assert drain_fp16(-2 * ONE) == (0xC000, False)


def test_fp16_subnormal_input_is_zero():
    assert fp16_addend(0x03FF, 0x3C00) == (0, False)
    assert fp16_addend(0x8001, 0x7BFF) == (0, False)


def test_fp16_infinity_and_nan_inputs():
    assert fp16_addend(0x7C00, 0x3C00) == (0, True)
    assert fp16_addend(0x0000, 0xFC00) == (0, True)
    assert fp16_addend(0x7E00, 0x0000) == (0, True)


def test_fp16_largest_and_smallest_shift():
    # 65504 x 65504: M = 2047^2, shift 50
    assert fp16_addend(0x7BFF, 0x7BFF) == (2047 * 2047 << 50, False)
    # 2^-14 x 2^-14 = 2^-28: M = 2^20 shifted right by 8
    assert fp16_addend(0x0400, 0x0400) == (1 << 12, False)


def test_fp16_truncation_before_sign():
    # 1025 x 1025 = 1050625, shifted right by 8 is 4104.0039 -> 4104, then negated
    assert fp16_addend(0x0401, 0x0401) == (4104, False)
    assert fp16_addend(0x0401, 0x8401) == (-4104, False)


def test_int16_products():
    assert int16_addend(0x8000, 0x8000) == 1 << 30
    assert int16_addend(0x8000, 0x7FFF) == -32768 * 32767
    assert int16_addend(0xFFFF, 0x0003) == -3


# ACCUMULATOR

def test_accumulator_saturates_both_ways():
    assert accumulate(ACC_MAX, 1) == (ACC_MAX, True)
    assert accumulate(ACC_MAX - 1, 1) == (ACC_MAX, False)
    assert accumulate(ACC_MIN, -1) == (ACC_MIN, True)
    assert accumulate(ACC_MAX, -1) == (ACC_MAX - 1, False)


def test_accumulator_saturates_after_128_largest_products():
    value, _ = fp16_addend(0x7BFF, 0x7BFF)
    acc = 0
    hits = []
    for _ in range(256):
        acc, saturated = accumulate(acc, value)
        hits.append(saturated)
    assert acc == ACC_MAX
    assert hits.index(True) == 128


# DRAIN

def test_fp16_round_ties_to_even():
    ulp = ONE >> 10
    assert drain_fp16(ONE + ulp // 2) == (0x3C00, False)
    assert drain_fp16(ONE + ulp // 2 + 1) == (0x3C01, False)
    assert drain_fp16(ONE + 3 * ulp // 2) == (0x3C02, False)
    assert drain_fp16(-(ONE + 3 * ulp // 2)) == (0xBC02, False)


def test_fp16_rounds_into_next_binade():
    assert drain_fp16(2 * ONE - 1) == (0x4000, False)


def test_fp16_saturates_at_65504():
    assert drain_fp16(65504 * ONE) == (0x7BFF, False)
    assert drain_fp16(65519 * ONE) == (0x7BFF, False)
    assert drain_fp16(65520 * ONE) == (0x7BFF, True)
    assert drain_fp16(-65520 * ONE) == (0xFBFF, True)
    assert drain_fp16(ACC_MAX) == (0x7BFF, True)
    assert drain_fp16(ACC_MIN) == (0xFBFF, True)


def test_fp16_flushes_below_smallest_normal():
    smallest = ONE >> 14
    assert drain_fp16(smallest) == (0x0400, False)
    assert drain_fp16(smallest - 1) == (0x0400, False)
    assert drain_fp16(smallest - (smallest >> 12)) == (0x0400, False)
    assert drain_fp16(smallest - (smallest >> 12) - 1) == (0x0000, False)
    assert drain_fp16(smallest - (smallest >> 11)) == (0x0000, False)
    assert drain_fp16(-(smallest >> 1)) == (0x0000, False)
    assert drain_fp16(0) == (0x0000, False)
    assert drain_fp16(-1) == (0x0000, False)


def test_fp16_nan_flag_wins():
    assert drain_fp16(ONE, nan=True) == (0x7E00, False)
    assert drain_fp16(ACC_MAX, nan=True) == (0x7E00, False)


def test_int32_saturation():
    assert drain_int32((1 << 31) - 1) == (0x7FFFFFFF, False)
    assert drain_int32(1 << 31) == (0x7FFFFFFF, True)
    assert drain_int32(-(1 << 31)) == (0x80000000, False)
    assert drain_int32(-(1 << 31) - 1) == (0x80000000, True)
    assert drain_int32(-5) == (0xFFFFFFFB, False)


# ENGINE HELPERS

def act_words(count, value):
    return [pack([value] * TILES)] * count


def wgt_words(count, value):
    return [pack([value] * LANES)] * count


def loaded_engine(length=256, act_value=0x3C00, wgt_value=0x3C00):
    engine = Engine()
    run_traffic(engine,
                act_bursts=[burst(act_words(length, act_value), 0), burst(act_words(length, act_value), 1)],
                wgt_bursts=[burst(wgt_words(length, wgt_value), 0), burst(wgt_words(length, wgt_value), 1)])
    for _ in range(4):
        engine.step()
    return engine


def beat_values(beat, count=TILES):
    return unpack(beat[0], count, 32)


def issue(engine, command):
    edge = engine.edge
    assert engine.step(cmd=command.encode())[0]
    return edge


def collect(engine, cycles=400):
    beats = []
    for _ in range(cycles):
        beat = engine.result()
        if beat is not None:
            beats.append((engine.edge, beat))
        engine.step()
    return beats


# TIMING

@pytest.mark.parametrize("mode", [INT16, FP16])
@pytest.mark.parametrize("length", [LANES, 17, 256])
def test_latency_on_idle_engine(mode, length):
    engine = loaded_engine()
    accept = issue(engine, Command(length, mode, clear=True))
    beats = collect(engine)
    assert [edge for edge, _ in beats] == [accept + length + 17 + lane for lane in range(LANES)]
    assert [beat[1] for _, beat in beats] == [1 | mode << 1] + [mode << 1] * (LANES - 1)
    assert [beat[2] for _, beat in beats] == [False] * (LANES - 1) + [True]


def test_short_pass_is_padded():
    engine = loaded_engine()
    accept = issue(engine, Command(1, INT16, clear=True))
    beats = collect(engine)
    assert beats[0][0] == accept + 1 + (LANES - 1) + 17


@pytest.mark.parametrize("lengths", [(256, 1), (6, 1), (5, 1), (8, 3), (1, LANES - 1)])
def test_short_pass_after_longer_keeps_every_beat(lengths):
    engine = loaded_engine(act_value=0x0002, wgt_value=0x0003)
    commands = [Command(k, INT16, clear=True, act_bank=i, wgt_bank=i) for i, k in enumerate(lengths)]
    beats = run_traffic(engine, commands=[c.encode() for c in commands])
    assert len(beats) == 2 * LANES
    edges = [edge for edge, _ in beats]
    assert edges[LANES:] == [edges[LANES] + lane for lane in range(LANES)]
    assert edges[LANES - 1] < edges[LANES]
    for index, k in enumerate(lengths):
        for _, beat in beats[index * LANES:(index + 1) * LANES]:
            assert beat_values(beat) == [6 * k] * TILES


@pytest.mark.parametrize("mode", [INT16, FP16])
def test_ping_pong_has_no_gap(mode):
    engine = Engine()
    passes = 6
    value = 0x3C00 if mode == FP16 else 1
    commands = [Command(256, mode, clear=True, act_bank=i % 2, wgt_bank=i % 2,
                        act_release=True, wgt_release=True).encode() for i in range(passes)]
    act = [burst(act_words(256, value), i % 2) for i in range(passes)]
    wgt = [burst(wgt_words(256, value), i % 2) for i in range(passes)]
    beats = run_traffic(engine, commands, act, wgt)
    firsts = [edge for edge, beat in beats if beat[1] & 1]
    assert len(firsts) == passes
    assert [b - a for a, b in zip(firsts, firsts[1:])] == [256] * (passes - 1)


# BUFFERS

def test_release_empties_the_bank_and_reuse_keeps_it():
    engine = loaded_engine(act_value=2, wgt_value=3)
    keep = Command(4, INT16, clear=True)
    release = Command(4, INT16, clear=True, act_release=True)
    beats = run_traffic(engine, [keep.encode(), release.encode()])
    assert len(beats) == 2 * LANES
    assert all(beat_values(beat) == [24] * TILES for _, beat in beats)
    assert not engine.act.banks[0].loaded and engine.wgt.banks[0].loaded
    engine.step(cmd=keep.encode())
    for _ in range(50):
        engine.step()
    assert engine.status() & (BUSY | WAIT_ACT) == BUSY | WAIT_ACT
    assert not engine.status() & WAIT_WGT
    beats = run_traffic(engine, act_bursts=[burst(act_words(4, 5), 0)])
    assert all(beat_values(beat) == [60] * TILES for _, beat in beats)


@pytest.mark.parametrize("command_first", [True, False])
def test_burst_into_loaded_bank_waits(command_first):
    engine = loaded_engine(act_value=0x3C00, wgt_value=0x3C00)
    first = Command(2, FP16, clear=True)
    second = Command(2, FP16, clear=True, act_release=True)
    third = Command(2, FP16, clear=True)
    new = burst(act_words(2, 0x4000), 0)
    if command_first:
        beats = run_traffic(engine, [first.encode(), second.encode()])
        beats += run_traffic(engine, [third.encode()], act_bursts=[new])
    else:
        beats = run_traffic(engine, [first.encode()], act_bursts=[new])
        beats += run_traffic(engine, [second.encode(), third.encode()])
    values = [beat_values(beat)[0] for _, beat in beats]
    assert values == [0x4000] * (2 * LANES) + [0x4400] * LANES


def test_fifo_fills_while_bank_is_loaded():
    engine = loaded_engine()
    accepted = [engine.step(act=(0, False, 0))[1] for _ in range(8)]
    assert accepted == [True] * 4 + [False] * 4


def test_one_beat_bursts_in_every_bank():
    engine = Engine()
    beats = []
    for bank in range(2):
        beats += run_traffic(engine,
                             [Command(1, INT16, clear=True, act_bank=bank, wgt_bank=bank,
                                      act_release=True, wgt_release=True).encode()],
                             [burst([pack([bank + 2] * TILES)], bank)],
                             [burst([pack([7] * LANES)], bank)])
    assert [beat_values(beat)[0] for _, beat in beats] == [14] * LANES + [21] * LANES
    assert engine.status() & 0xF0 == 0


def test_release_then_write_timing():
    engine = loaded_engine()
    accept = issue(engine, Command(8, INT16, clear=True, act_release=True))
    last_read = accept + 8
    while engine.edge <= last_read:
        engine.step(act=(5, True, 0))
    written = None
    for _ in range(10):
        edge = engine.edge
        engine.step()
        if engine.act.banks[0].loaded:
            written = edge
            break
    assert written == last_read + 2


def test_pass_longer_than_burst_reads_zero():
    engine = Engine()
    beats = run_traffic(engine, [Command(5, INT16, clear=True).encode()],
                        [burst(act_words(3, 1), 0)], [burst(wgt_words(5, 1), 0)])
    assert beat_values(beats[0][1]) == [3] * TILES
    assert engine.flags == PASS_LONG | PASS_DONE


def test_long_burst_keeps_256_words():
    engine = Engine()
    words = [pack([i % 7] * TILES) for i in range(300)]
    run_traffic(engine, act_bursts=[burst(words, 1)])
    for _ in range(5):
        engine.step()
    assert engine.act.banks[1].loaded and engine.act.banks[1].length == 256
    assert engine.act.banks[1].words[255] == words[255]
    assert engine.flags == ACT_BURST_LONG


# ACCUMULATION ACROSS PASSES

def test_chained_pass_after_infinity_stays_nan():
    engine = Engine()
    act = [pack([0x7C00] * TILES)] + act_words(3, 0x3C00)
    beats = run_traffic(engine, [Command(4, FP16, clear=True).encode(), Command(4, FP16).encode(),
                                 Command(4, FP16, act_bank=1).encode(),
                                 Command(4, FP16, clear=True, act_bank=1).encode()],
                        [burst(act, 0), burst(act_words(4, 0x3C00), 1)],
                        [burst(wgt_words(4, 0x3C00), 0)])
    firsts = [beat_values(beat)[0] for _, beat in beats[::LANES]]
    assert firsts == [0x7E00, 0x7E00, 0x7E00, 0x4400]
    assert engine.flags == NAN_INPUT | PASS_DONE


def test_mode_change_starts_from_zero():
    engine = loaded_engine(act_value=0x3C00, wgt_value=0x3C00)
    beats = run_traffic(engine, [Command(4, FP16, clear=True).encode(), Command(4, INT16).encode(),
                                 Command(4, INT16).encode(), Command(4, FP16).encode()])
    firsts = [beat_values(beat)[0] for _, beat in beats[::LANES]]
    assert firsts == [0x4400, 4 * 0x3C00 * 0x3C00, 8 * 0x3C00 * 0x3C00, 0x4400]


def test_accumulator_and_result_saturation_flags():
    engine = loaded_engine(act_value=0x7BFF, wgt_value=0x7BFF)
    beats = run_traffic(engine, [Command(256, FP16, clear=True).encode()])
    assert beat_values(beats[0][1])[0] == 0x7BFF
    assert engine.flags == ACC_SATURATED | RESULT_SATURATED | PASS_DONE
    engine = loaded_engine(act_value=0x8000, wgt_value=0x8000)
    beats = run_traffic(engine, [Command(2, INT16, clear=True).encode()])
    assert beat_values(beats[0][1])[0] == 0x7FFFFFFF
    assert engine.flags == RESULT_SATURATED | PASS_DONE


# RESET

def test_reset_in_mid_pass_cuts_its_beats():
    engine = loaded_engine()
    accept = issue(engine, Command(20, INT16, clear=True))
    cut = accept + 20 + 17 + 2           # reset first sampled after beat 1
    while engine.edge < cut:
        engine.step()
    beats = []
    for cycle in range(30):
        beat = engine.result()
        if beat is not None:
            beats.append(engine.edge)
        assert engine.cmd_ready() == (cycle < 2 or cycle >= 7)
        engine.step(rst_n=0 if cycle < 5 else 1)
    assert beats == [cut, cut + 1]
    assert engine.status() & 0xF0 == 0 and engine.flags == 0


def test_reset_clears_accumulators_for_next_pass():
    engine = loaded_engine(act_value=2, wgt_value=2)
    run_traffic(engine, [Command(4, INT16, clear=True).encode()])
    for cycle in range(20):
        engine.step(rst_n=0 if cycle < 10 else 1)
    beats = run_traffic(engine, [Command(4, INT16).encode()],
                        [burst(act_words(4, 2), 0)], [burst(wgt_words(4, 2), 0)])
    assert beat_values(beats[0][1]) == [16] * TILES


def test_status_of_waiting_head():
    engine = Engine()
    engine.step(cmd=Command(4, INT16, act_bank=1).encode())
    engine.step()
    assert engine.status() == BUSY | 1 << 2 | WAIT_ACT | WAIT_WGT | HEAD_ACT_BANK


# PASS DONE

def pass_done_edges(engine, cycles=400):
    """Edges at which the last beat was sampled, and those after which PASS_DONE read 1."""
    last_beats, done = [], []
    for _ in range(cycles):
        beat = engine.result()
        edge = engine.edge
        if beat is not None and beat[2]:
            last_beats.append(edge)
        engine.step()
        if engine.flags & PASS_DONE:
            done.append(edge)
    return last_beats, done


def test_pass_done_set_by_last_beat():
    engine = loaded_engine()
    assert not engine.flags & PASS_DONE
    issue(engine, Command(LANES, INT16, clear=True))
    last_beats, done = pass_done_edges(engine)
    assert len(last_beats) == 1
    assert done and done[0] == last_beats[0]
    assert engine.flags == PASS_DONE


def test_pass_done_set_again_by_back_to_back_passes():
    engine = loaded_engine(act_value=2, wgt_value=3)
    commands = [Command(16, INT16, clear=True, act_bank=i % 2, wgt_bank=i % 2) for i in range(3)]
    last_beats = []
    for _ in range(400):
        beat = engine.result()
        if beat is not None and beat[2]:
            last_beats.append(engine.edge)
        taken = engine.step(cmd=commands[0].encode() if commands else None)
        if taken[0]:
            commands.pop(0)
        if last_beats and engine.flags & PASS_DONE:
            engine.clear_flags(PASS_DONE)
    assert len(last_beats) == 3
    assert [b - a for a, b in zip(last_beats, last_beats[1:])] == [16, 16]
    assert not engine.flags & PASS_DONE


def test_pass_done_clear_needs_byte_lane_0():
    engine = loaded_engine()
    issue(engine, Command(4, FP16, clear=True))
    collect(engine)
    assert engine.flags == PASS_DONE
    engine.clear_flags(0xFFFF_FFFF, strobe=0b1110)
    assert engine.flags == PASS_DONE
    engine.clear_flags(0x3F)
    assert engine.flags == PASS_DONE
    engine.clear_flags(PASS_DONE, strobe=0b0001)
    assert engine.flags == 0


def test_pass_done_set_wins_over_its_clear():
    engine = loaded_engine()
    issue(engine, Command(4, INT16, clear=True))
    for _ in range(400):
        beat = engine.result()
        if beat is not None and beat[2]:
            engine.clear_flags(PASS_DONE)
            engine.step()
            break
        engine.step()
    assert engine.flags == PASS_DONE


def test_pass_cut_by_reset_sets_no_pass_done():
    engine = loaded_engine()
    accept = issue(engine, Command(20, INT16, clear=True))
    cut = accept + 20 + 17 + 2           # reset first sampled after beat 1
    while engine.edge < cut:
        engine.step()
    for cycle in range(30):
        assert engine.result() is None or not engine.result()[2]
        engine.step(rst_n=0 if cycle < 5 else 1)
        assert not engine.flags & PASS_DONE
    assert collect(engine) == []
    assert engine.flags == 0
