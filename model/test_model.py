#!/usr/bin/env python3
# Reference model self-test

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lambarene_model import (  # noqa: E402
    ADDR_COMMIT, ADDR_CONTROL, ADDR_HOLD, ADDR_STATUS, BEATS, COLUMNS, FRAME_BEATS, FRAME_ROWS, OP_READ, OP_WRITE,
    RESERVED_HALO, STATUS_COMMIT_PENDING, STATUS_CONFIGURED, STATUS_CORE_READY, STATUS_FRAME_ERROR, STATUS_HALO_ERROR,
    ApbCommand, Attempt, BitTimeline, Copy, FifoWord, ModelError, Settings, Stimulus, System,
    correct, count_word, event_word, halo_decode, halo_encode, halo_is_reserved, is_candidate, parse_stream,
    pclk_edge_at_or_after, pclk_edge_at_or_before, register_kind, simulate_fifo, trailer_word, update_offset,
    update_variance,
)


# Helpers

def flat_codes(dark=300):
    return [[dark] * COLUMNS for _ in range(FRAME_ROWS)]


def make_attempt(codes, used=FRAME_BEATS, kind="complete"):
    attempt = Attempt(1000, [None] * FRAME_BEATS, [0] * FRAME_BEATS)
    for index in range(used):
        row, beat = divmod(index, BEATS)
        word = 0
        for lane in range(4):
            word |= codes[row][4 * beat + lane] << (12 * lane)
        attempt.beat_cycle[index] = 1000 + index
        attempt.data[index] = word
    attempt.used = used
    attempt.kind = kind
    attempt.end_cycle = 1000 + used
    if kind != "complete":
        attempt.error_cycle = 1000 + used
    return attempt


def settled_copy(dark=300, variance=1023):
    copy = Copy("test")
    for row in range(128):
        copy.offsets[row] = [16 * dark] * COLUMNS
        copy.variances[row] = [variance] * COLUMNS
    for row in (0, FRAME_ROWS - 1):
        copy.overlap_offsets[row] = [16 * dark] * COLUMNS
        copy.overlap_variances[row] = [variance] * COLUMNS
    return copy


def run_frame(copy, codes, settings=None, west=None, east=None, used=FRAME_BEATS, kind="complete"):
    settings = settings or Settings()
    attempt = make_attempt(codes, used, kind)
    codes_seen, residuals, flags = copy.correct(attempt, settings)
    west = west or [0] * FRAME_ROWS
    east = east or [0] * FRAME_ROWS
    result = copy.resolve(attempt, settings, codes_seen, residuals, flags, west, east)
    copy.finish_frame(attempt, result)
    return result


# Correction

def test_correction_exact():
    assert correct(300, 4800, 128) == 0
    assert correct(310, 4800, 128) == 10
    assert correct(310, 4800, 64) == 5


def test_correction_ties_to_even():
    # 16*C - O of 8, 24, -8 and -24 put the product exactly half-way at gain 1.0
    assert correct(300, 4792, 128) == 0
    assert correct(300, 4776, 128) == 2
    assert correct(300, 4808, 128) == 0
    assert correct(300, 4824, 128) == -2
    assert correct(300, 4791, 128) == 1


def test_correction_saturation():
    assert correct(4095, 0, 255) == 4095
    assert correct(0, 16383, 255) == -2040
    assert correct(4095, 0, 0) == 0


def test_candidate_threshold():
    assert is_candidate(8, 16, 1023)
    assert not is_candidate(7, 16, 1023)
    assert not is_candidate(1, 16, 16)
    assert is_candidate(1, 0, 1023)
    assert not is_candidate(0, 0, 0)
    assert not is_candidate(-5, 0, 0)
    assert not is_candidate(31, 255, 1023)
    assert is_candidate(32, 255, 1023)


# Statistics update

def test_offset_update():
    assert update_offset(4800, 310, 4) == 4810
    assert update_offset(4800, 299, 4) == 4799
    assert update_offset(4799, 299, 4) == 4798
    assert update_offset(1, 0, 3) == 0
    offset = 0
    for expected in (8190, 15356, 16383):
        offset = update_offset(offset, 4095, 3)
        assert offset == expected
    assert update_offset(0, 8 * 321, 3) == 16 * 321


def test_variance_update():
    assert update_variance(1023, 24, 4) == 1023
    assert update_variance(0, 2, 3) == 8
    assert update_variance(100, 0, 3) == 87
    assert update_variance(0, 4095, 8) == 1023


# Windows and events

def test_tie_goes_to_lower_address():
    copy = settled_copy()
    codes = flat_codes()
    codes[11][40] = 400
    codes[11][41] = 400
    result = run_frame(copy, codes)
    assert [(row, column) for row, column, _, _ in result.events] == [(10, 40)]
    assert result.events[0][2] == 100
    assert result.events[0][3] == 200


def test_tie_across_halo():
    copy = settled_copy()
    codes = flat_codes()
    codes[11][0] = 400
    codes[21][0] = 400
    codes[31][127] = 400
    west = [0] * FRAME_ROWS
    east = [0] * FRAME_ROWS
    west[11] = halo_encode(100, 1)
    west[22] = halo_encode(100, 1)
    east[31] = halo_encode(100, 1)
    result = run_frame(copy, codes, west=west, east=east)
    found = [(row, column, cluster) for row, column, _, cluster in result.events]
    assert (10, 0, 200) not in found
    assert (20, 0, 200) in found
    assert (30, 127, 200) in found


def test_decision_order():
    copy = settled_copy()
    codes = flat_codes()
    for row, column in ((6, 0), (6, 10), (6, 127), (4, 50)):
        codes[row][column] = 500
    result = run_frame(copy, codes)
    assert [(row, column) for row, column, _, _ in result.events] == [(3, 50), (5, 10), (5, 127), (5, 0)]


def test_four_events_around_beat_31():
    copy = settled_copy()
    codes = flat_codes()
    for column, code in ((0, 460), (1, 340), (122, 330), (123, 450), (124, 360), (125, 470), (126, 370),
                         (127, 490)):
        codes[56][column] = code
    result = run_frame(copy, codes)
    assert [(row, column) for row, column, _, _ in result.events] == [(55, 123), (55, 125), (55, 127), (55, 0)]
    assert [cluster for _, _, _, cluster in result.events] == [150 + 30 + 60, 170 + 60 + 70, 190 + 70, 160 + 40]
    assert copy.coverage.counters["three_event_cycles"] == 1


def test_reserved_halo_is_quiet_zero():
    copy = settled_copy()
    codes = flat_codes()
    codes[41][0] = 301
    codes[41][5] = 301
    west = [0] * FRAME_ROWS
    west[41] = RESERVED_HALO
    result = run_frame(copy, codes, settings=Settings(tau=0xFF), west=west)
    assert result.halo_error
    assert copy.offsets[40][0] == 4800
    assert copy.offsets[40][5] == 4801
    assert halo_is_reserved(0x3000)


def test_learn_updates_every_window():
    copy = settled_copy()
    codes = flat_codes()
    codes[11][40] = 400
    result = run_frame(copy, codes, settings=Settings(learn=1, k=4))
    assert result.events == []
    assert copy.offsets[10][40] == 4800 + 100
    assert copy.counters[10][40] == 0


def test_learn_takes_reserved_halo_without_error():
    copy = settled_copy(variance=512)
    codes = flat_codes()
    for row in range(1, 129):
        codes[row][0] = 302
        codes[row][COLUMNS - 1] = 298
    reserved = [RESERVED_HALO] * FRAME_ROWS
    result = run_frame(copy, codes, settings=Settings(learn=1, k=3), west=reserved, east=reserved)
    assert not result.halo_error
    assert copy.coverage.counters["halo_reserved_learn_windows"] == 256
    assert copy.offsets[60][0] == 4800 + 4
    assert copy.offsets[60][COLUMNS - 1] == 4800 - 4
    assert copy.variances[60][0] == update_variance(512, 2, 3)
    assert copy.variances[60][COLUMNS - 1] == update_variance(512, -2, 3)
    assert copy.words[-1][0] >> 61 & 1 == 0
    assert copy.status[STATUS_HALO_ERROR].changes == []


def test_learn_frame_sends_reserved_halo():
    copy = settled_copy()
    codes = flat_codes()
    codes[5][0] = 340
    codes[5][COLUMNS - 1] = 340
    attempt = make_attempt(codes)
    _, residuals, flags = copy.correct(attempt, Settings())
    copy.halo_outputs(attempt, residuals, flags, learn=1)
    assert set(copy.halo_w.values) == {RESERVED_HALO}
    assert set(copy.halo_e.values) == {RESERVED_HALO}
    assert len(copy.halo_w.values) == FRAME_ROWS
    assert copy.halo_w.value_at(1000 + 5 * BEATS + 9) == RESERVED_HALO
    normal = Copy("normal")
    normal.offsets = copy.offsets
    normal.halo_outputs(attempt, residuals, flags)
    assert normal.halo_w.value_at(1000 + 5 * BEATS + 9) == halo_encode(40, 1)
    assert normal.halo_e.value_at(1000 + 5 * BEATS + BEATS - 1 + 9) == halo_encode(40, 1)


def test_counts_and_dump_pass():
    copy = settled_copy()
    codes = flat_codes()
    codes[11][40] = 400
    run_frame(copy, codes, settings=Settings(frames=3))
    run_frame(copy, codes, settings=Settings(frames=3))
    assert copy.counters[10][40] == 2
    result = run_frame(copy, flat_codes(), settings=Settings(frames=2))
    assert result.dump
    assert len(result.counts) == 4096
    assert result.counts[10 * BEATS + 8] == (count_word([2, 0, 0, 0]), 0)
    assert result.counts[-1][1] == 1
    assert sum(tlast for _, tlast in result.counts) == 1
    assert copy.counters[10][40] == 0


def test_dump_pass_keeps_own_event():
    copy = settled_copy()
    codes = flat_codes()
    codes[11][40] = 400
    copy.batch = 1
    result = run_frame(copy, codes, settings=Settings(frames=1))
    assert result.dump
    assert copy.counters[10][40] == 1
    assert copy.batch == 1


def test_aborted_frame():
    copy = settled_copy()
    codes = flat_codes()
    codes[7][53] = 400
    codes[7][56] = 400
    copy.batch = 1
    used = 8 * BEATS + 14
    result = run_frame(copy, codes, settings=Settings(frames=1), used=used, kind="gap")
    assert [(row, column) for row, column, _, _ in result.events] == [(6, 53)]
    assert len(result.counts) == 2 * (6 * 16 + 7)
    assert not any(tlast for _, tlast in result.counts)
    assert result.error
    assert result.resume == 6 * 16 + 7


# Count maps cut by frame errors

def map_copy(events):
    copy = settled_copy()
    codes = flat_codes()
    for row, column in events:
        codes[row + 1][column] = 400
    return copy, codes


def test_interrupted_map_sends_written_words():
    # A gap after beat 15 of frame row 60 leaves words 0 to 7 of own row 58 written back
    copy, codes = map_copy([(58, 20), (58, 70), (20, 5)])
    run_frame(copy, codes, settings=Settings(frames=2))
    copy.counters[58][61] = 3
    copy.counters[58][100] = 4
    result = run_frame(copy, codes, settings=Settings(frames=1), used=60 * BEATS + 16, kind="gap")
    assert result.dump and result.error and result.resume == 58 * 16 + 8
    assert len(result.counts) == 2 * result.resume
    row = result.counts[58 * BEATS:]
    assert row[2] == (count_word([0, 0, 0, 0]), 0)
    assert row[3] == (count_word([1, 0, 0, 0]), 0)
    assert row[13] == (count_word([0, 3, 0, 0]), 0)
    assert row[-2] == (count_word([0, 0, 0, 0]), 0)
    assert result.counts[20 * BEATS + 31] == (count_word([0, 1, 0, 0]), 0)
    assert copy.counters[58][20] == 1
    assert copy.counters[58][61] == 0
    assert copy.counters[58][70] == 1
    assert copy.counters[58][100] == 4
    assert copy.resume == 58 * 16 + 8 and copy.batch == 1
    assert (trailer_word(1, 2, 0, True, False, False, True, result.resume) >> 48) & 0x7FF == 936


def test_next_frame_resumes_the_map():
    copy, codes = map_copy([(58, 20), (58, 70), (20, 5)])
    run_frame(copy, codes, settings=Settings(frames=2))
    run_frame(copy, codes, settings=Settings(frames=1), used=60 * BEATS + 16, kind="gap")
    result = run_frame(copy, codes, settings=Settings(frames=1))
    assert result.dump and result.resumed and result.resume is None
    assert len(result.counts) == 2 * (2048 - (58 * 16 + 8))
    assert result.counts[1] == (count_word([0, 0, 1, 0]), 0)
    assert result.counts[-1][1] == 1
    assert copy.counters[20][5] == 2
    assert copy.counters[58][20] == 2
    assert copy.counters[58][70] == 1
    assert copy.resume is None and copy.batch == 2


def test_map_cut_before_any_write_back():
    copy, codes = map_copy([(30, 30)])
    run_frame(copy, codes, settings=Settings(frames=2))
    result = run_frame(copy, codes, settings=Settings(frames=1), used=2 * BEATS, kind="early_tlast")
    assert result.dump and result.counts == [] and result.resume == 0
    result = run_frame(copy, flat_codes(), settings=Settings(frames=1))
    assert result.resumed and len(result.counts) == 4096
    assert result.counts[30 * BEATS + 5] == (count_word([0, 0, 1, 0]), 0)


def test_resume_cut_before_its_position():
    copy, codes = map_copy([(126, 90)])
    run_frame(copy, codes, settings=Settings(frames=2))
    first = run_frame(copy, codes, settings=Settings(frames=1), used=128 * BEATS + 13, kind="gap")
    assert first.resume == 126 * 16 + 7
    second = run_frame(copy, codes, settings=Settings(frames=1), used=30 * BEATS + 7, kind="gap")
    assert second.dump and second.counts == [] and second.resume == first.resume
    assert copy.counters[126][90] == 1
    third = run_frame(copy, flat_codes(), settings=Settings(frames=1))
    assert len(third.counts) == 2 * (16 - 7) + 2 * 16 and third.counts[-1][1] == 1
    assert third.counts[2 * (11 - 7)] == (count_word([0, 0, 1, 0]), 0)
    assert copy.batch == 3


def test_error_on_the_last_beat_completes_the_map():
    copy, codes = map_copy([(127, 5)])
    copy.batch = 1
    result = run_frame(copy, codes, settings=Settings(frames=1), used=FRAME_BEATS - 1, kind="missing_tlast")
    assert len(result.counts) == 4096 and result.counts[-1][1] == 1
    assert result.resume is None and copy.resume is None


# Overlap rows

def test_overlap_rows_use_their_own_statistics():
    copy = settled_copy()
    for column in (10, 11, 12):
        copy.offsets[127][column] = 16 * 100
        copy.variances[127][column] = 64
    copy.overlap_offsets[129][11] = 16 * 140
    codes = flat_codes()
    for column in (10, 11, 12):
        codes[128][column] = 100
    codes[128][11] = 130
    codes[129][11] = 140
    result = run_frame(copy, codes, settings=Settings(tau=0x90))
    assert [(row, column, residual, cluster) for row, column, residual, cluster in result.events] == [(127, 11, 30, 30)]
    assert copy.offsets[127][10] == 16 * 100 and copy.overlap_offsets[129][11] == 16 * 140


def test_overlap_pixel_reads_two_rows():
    copy = settled_copy()
    codes = flat_codes(301)
    codes[127][50] = 400
    codes[129][80] = 400
    run_frame(copy, codes)
    assert copy.offsets[127][50] == 4800
    assert [copy.overlap_offsets[129][column] for column in (49, 50, 51)] == [4801] * 3
    assert [copy.overlap_offsets[129][column] for column in (79, 80, 81)] == [4800] * 3
    assert copy.overlap_offsets[0][50] == 4801
    assert copy.overlap_variances[129][80] == 1023


def test_overlap_rows_follow_the_frame_error_rule():
    copy = settled_copy()
    run_frame(copy, flat_codes(316), settings=Settings(learn=1), used=129 * BEATS + 13, kind="gap")
    assert copy.overlap_offsets[129][50] == 4816
    assert [copy.overlap_offsets[129][column] for column in (0, 51, 127)] == [4800] * 3
    assert copy.overlap_offsets[0][0] == 4816
    copy = settled_copy()
    run_frame(copy, flat_codes(316), settings=Settings(learn=1), used=2 * BEATS + 9, kind="gap")
    assert copy.overlap_offsets[0][34] == 4816
    assert [copy.overlap_offsets[0][column] for column in (0, 35, 127)] == [4800] * 3


def test_overlap_halo_error_from_its_own_rows():
    copy = settled_copy()
    west = [0] * FRAME_ROWS
    west[127] = RESERVED_HALO
    east = [0] * FRAME_ROWS
    east[129] = RESERVED_HALO
    result = run_frame(copy, flat_codes(301), settings=Settings(tau=0xFF), west=west, east=east)
    assert result.halo_error
    assert copy.offsets[127][0] == 4800 and copy.overlap_offsets[129][0] == 4801
    assert copy.offsets[127][127] == 4800 and copy.overlap_offsets[129][127] == 4800


# Statistics hold

def dose_codes():
    codes = flat_codes(305)
    codes[11][40] = 400
    codes[1][70] = 420
    codes[128][90] = 410
    return codes


def test_hold_keeps_every_statistic():
    free = settled_copy()
    held = settled_copy()
    free_result = run_frame(free, dose_codes(), settings=Settings(frames=1))
    held_result = run_frame(held, dose_codes(), settings=Settings(frames=1, hold=1))
    assert free.offsets[60][60] == 4800 + 5 and free.overlap_offsets[0][5] == 4800 + 5
    assert held.offsets == settled_copy().offsets and held.variances == settled_copy().variances
    assert held.overlap_offsets == settled_copy().overlap_offsets
    assert held.overlap_variances == settled_copy().overlap_variances
    assert held_result.events == free_result.events and len(held_result.events) == 3
    assert held_result.counts == free_result.counts and held.counters == free.counters
    assert held.words == free.words


def test_hold_wins_over_learn():
    copy = settled_copy()
    result = run_frame(copy, dose_codes(), settings=Settings(learn=1, hold=1))
    assert result.events == []
    assert copy.offsets == settled_copy().offsets and copy.overlap_offsets == settled_copy().overlap_offsets
    assert copy.words[-1][0] >> 60 & 1 == 1


def test_hold_register_from_revision_b():
    assert register_kind(ADDR_HOLD) == ADDR_HOLD
    assert register_kind(ADDR_HOLD | 0x3, "B") == ADDR_HOLD
    assert register_kind(ADDR_HOLD | 0x3, "C") == ADDR_HOLD
    assert register_kind(ADDR_HOLD, "A") is None
    assert register_kind(ADDR_CONTROL, "A") == ADDR_CONTROL
    assert Settings(hold=1).copy().hold == 1


def hold_write_and_read(revision=None):
    stimulus = Stimulus()
    for _ in range(4):
        stimulus.append(rst_n=0)
    for _ in range(300):
        stimulus.append()
    commands = [ApbCommand(40, OP_WRITE, ADDR_HOLD, wdata=0xFFFFFFFF), ApbCommand(80, OP_READ, ADDR_HOLD)]
    system = System([stimulus], commands) if revision is None else System([stimulus], commands, revision=revision)
    system.run()
    return system.revision, [(command.exp_err, command.exp_data) for command in commands]


def test_revisions_at_the_hold_address():
    assert hold_write_and_read() == ("C", [(0, 0), (0, 1)])
    assert hold_write_and_read("B") == ("B", [(0, 0), (0, 1)])
    assert hold_write_and_read("A") == ("A", [(1, 0), (1, 0)])
    try:
        hold_write_and_read("D")
    except ModelError:
        pass
    else:
        raise AssertionError("revision D was taken")


# Words and halo values

def test_word_layouts():
    assert event_word(127, 1, 4095, 65535, 0xBEEF) == 0x7F02FFFFFFF0BEEF
    assert event_word(3, 127, 100, 300, 7) == 0x03FE064012C00007
    assert trailer_word(3, 20, 5, True, False, True, False) == 0xD000000500140003
    assert halo_encode(-4096, 0) == RESERVED_HALO
    assert halo_encode(100, 1) == 0x2064
    assert halo_decode(0x3FFF) == (-1, 1)


# Status timing

def test_pclk_edges():
    assert pclk_edge_at_or_after(832) == 836.3
    assert pclk_edge_at_or_after(836.3) == 836.3
    assert pclk_edge_at_or_before(852) == 851.3
    assert pclk_edge_at_or_before(851.3) == 851.3


def test_change_on_the_read_edge_is_seen():
    timeline = BitTimeline()
    timeline.add(841.3, 851.3, 1)
    assert timeline.value_over(846.3, 856.3) is None
    assert timeline.value_over(851.3, 861.3) == 1


def test_poll_settles_the_changes_it_waited_for():
    timeline = BitTimeline()
    timeline.add(50, 60, 1)
    timeline.add(100, 130, 0)
    assert timeline.value_over(110, 120) is None
    timeline.settle(after=121.3, value=0, first_possible=100, matched=111.3)
    assert timeline.value_over(121.3, 131.3) == 0
    assert timeline.value_over(111.3, 121.3) is None
    timeline.add(200, 210, 1)
    assert timeline.value_over(205, 215) is None
    assert timeline.value_over(220, 230) == 1


# Stream marks

def stream(beats):
    stimulus = Stimulus()
    for _ in range(4):
        stimulus.append(rst_n=0)
    for valid, first, last in beats:
        stimulus.append(valid=valid, first=first, last=last)
    return stimulus


def frame_marks(rows, limit=None):
    beats = []
    for row in range(rows):
        for beat in range(BEATS):
            beats.append((1, 1 if row == 0 and beat == 0 else 0, 1 if beat == BEATS - 1 else 0))
    return beats[:limit]


def test_stream_errors():
    attempts, _ = parse_stream(stream(frame_marks(3, 70) + [(0, 0, 0)]))
    assert (attempts[0].kind, attempts[0].used) == ("gap", 70)
    marks = frame_marks(2)
    marks[40] = (1, 0, 1)
    attempts, _ = parse_stream(stream(marks))
    assert (attempts[0].kind, attempts[0].used) == ("early_tlast", 40)
    marks = frame_marks(2)
    marks[63] = (1, 0, 0)
    attempts, _ = parse_stream(stream(marks))
    assert (attempts[0].kind, attempts[0].used) == ("missing_tlast", 63)
    attempts, _ = parse_stream(stream(frame_marks(2, 64) + frame_marks(1, 1) + [(0, 0, 0)] * 3))
    assert (attempts[0].kind, attempts[0].used) == ("frame_start", 64)
    attempts, loose = parse_stream(stream(frame_marks(FRAME_ROWS) + [(1, 0, 0)]))
    assert attempts[0].kind == "complete"
    assert [beat.context for beat in loose] == ["after_frame"]


def append_beats(stimulus, beats, until=None):
    if until is not None:
        while len(stimulus) < until:
            stimulus.append()
    for valid, first, last in beats:
        stimulus.append(valid=valid, first=first, last=last)


def test_beats_before_the_first_commit_set_nothing():
    stimulus = Stimulus()
    for _ in range(4):
        stimulus.append(rst_n=0)

    # Beats in the clearing sweep, an ignored frame cut by a gap with its tail, and a stray beat
    append_beats(stimulus, [(1, 0, 0)] * 3, until=100)
    append_beats(stimulus, frame_marks(3, 40) + [(0, 0, 0)] + frame_marks(3)[41:90], until=400)
    append_beats(stimulus, [(1, 0, 1)], until=600)

    # Beats after the COMMIT write, before the frame start that applies it
    append_beats(stimulus, [(1, 0, 0)] * 3, until=720)

    # A frame that takes the commit, and a stray beat after it
    append_beats(stimulus, frame_marks(FRAME_ROWS), until=900)
    append_beats(stimulus, [(1, 0, 0)], until=900 + FRAME_BEATS + 20)
    append_beats(stimulus, [(0, 0, 0)] * 300)
    commands = [ApbCommand(650, OP_READ, ADDR_STATUS), ApbCommand(700, OP_WRITE, ADDR_COMMIT, wdata=1),
                ApbCommand(800, OP_READ, ADDR_STATUS), ApbCommand(900 + FRAME_BEATS + 100, OP_READ, ADDR_STATUS)]
    System([stimulus], commands).run()
    assert all(command.exp_mask & STATUS_FRAME_ERROR for command in commands if command.op == OP_READ)
    assert commands[0].exp_data == STATUS_CORE_READY
    assert commands[2].exp_data == STATUS_CORE_READY | STATUS_COMMIT_PENDING
    assert commands[3].exp_data == STATUS_CORE_READY | STATUS_CONFIGURED | STATUS_FRAME_ERROR


# Event FIFO

def test_fifo_keeps_a_place_for_the_trailer():
    words = [FifoWord(0, "event", 100, order=index) for index in range(3)] + [FifoWord(0, "trailer", 100, order=3)]
    ready = [0] * 400
    outcome = simulate_fifo({0: words}, ready, [], 3, 0, 0, "early")
    assert outcome["dropped"] == {0: 1}
    assert outcome["lost"] == set()
    outcome = simulate_fifo({0: words}, ready, [], 1, 0, 0, "early")
    assert outcome["dropped"] == {0: 3}


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}", flush=True)
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}", flush=True)
    print(f"{len(tests) - failed} of {len(tests)} tests passed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
