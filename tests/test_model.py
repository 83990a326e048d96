"""Tests of the reference model against the specification's cycle counts and selection rules."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from uoc_model import (  # noqa: E402
    REDIRECT_FLUSH, REDIRECT_NONE, REDIRECT_RESUME, THREADS, Inputs, UopCache, default_uops,
    line_bank, line_set, tag_entry)
import throughput  # noqa: E402


def line_of(thread, index):
    """Start address of a thread's line on the index-th 32-byte window of its region."""
    return 0x20000 * thread + 0x20 * index


def loaded_cache(queue_depth=12, lines=64):
    cache = UopCache(queue_depth=queue_depth)
    for thread in range(THREADS):
        for index in range(lines):
            cache.install_line(line_of(thread, index), thread)
    return cache


def stall_output(cache, thread=3):
    """Fill the rename output register so that nothing drains while ren_ready is low."""
    cache.ren_thread = thread
    cache.ren_uops = tuple(range(6))


def reserved(cache, thread):
    """Slots held by the thread's live lookups, the short-line returns of D already taken."""
    slots = 0
    for lookup in cache.t_stage + cache.c_stage + cache.d_stage:
        if lookup.thread == thread:
            slots += 4
    for lookup in cache.x_stage:
        if lookup.thread == thread:
            slots += lookup.count if lookup.hit else 4
    for lookup in cache.port_stage:
        if lookup.thread == thread:
            slots += lookup.count
    return slots


def check_exact_occupancy(cache, thread):
    # the squash cycle still holds the missed line's slots until its clear
    if cache.squash[thread]:
        assert cache.inflight[thread] >= reserved(cache, thread)
    else:
        assert cache.inflight[thread] == reserved(cache, thread)


def request(thread, line, **extra):
    inputs = Inputs(**extra)
    inputs.lkp_valid[thread] = True
    inputs.lkp_addr[thread] = line
    return inputs


# latency

@pytest.mark.parametrize("thread", range(THREADS))
def test_single_request_reaches_queue_in_seven_cycles(thread):
    cache = loaded_cache()
    line = line_of(thread, 5)
    writes = {}
    taken = {}
    for cycle in range(12):
        inputs = request(thread, line) if cycle == 0 else Inputs()
        record = cache.step(inputs)
        for lookup in record.queue_writes:
            writes[lookup.line] = cycle
        if record.taken_thread is not None:
            taken[record.taken_thread] = cycle

    # written at the end of cycle 6, seen by rename in cycle 8
    assert writes == {line: 6}
    assert taken == {thread: 8}


def test_first_request_after_flush_takes_seven_cycles():
    cache = loaded_cache()
    flush_cycle = 8
    writes = []
    for cycle in range(20):
        if cycle < 3:
            inputs = request(0, line_of(0, cycle))
        elif cycle == flush_cycle:
            inputs = request(0, line_of(0, 40))
            inputs.lkp_flush[0] = True
        else:
            inputs = Inputs()
        record = cache.step(inputs)
        writes += [(lookup.line, cycle) for lookup in record.queue_writes]

    # lines 0 and 1 are written before the flush, and its own cycle drops line 2
    assert writes == [(line_of(0, 0), 6), (line_of(0, 1), 7), (line_of(0, 40), flush_cycle + 6)]


def test_request_with_flush_needs_ready():
    cache = loaded_cache()
    stall_output(cache)
    cache.queue[0] = list(range(cache.queue_depth))
    for cycle in range(5):
        cache.step(request(0, line_of(0, cycle), ren_ready=False))
    assert cache.lkp_ready[0] is False

    # ready reflects the old path in the flush cycle, so the request is presented again
    inputs = request(0, line_of(0, 40), ren_ready=False)
    inputs.lkp_flush[0] = True
    cache.step(inputs)
    assert cache.request_buffer[0] == [] and cache.lkp_ready[0] is True
    cache.step(request(0, line_of(0, 40), ren_ready=False))
    assert cache.request_buffer[0] == [line_of(0, 40)]


# occupancy

def test_occupancy_never_exceeds_depth_under_random_traffic():
    stimulus = random.Random(7)
    for depth in (12, 16, 24):
        cache = loaded_cache(depth)
        next_index = [0] * THREADS
        for _ in range(3000):
            inputs = Inputs()
            ready = list(cache.lkp_ready)
            for thread in range(THREADS):
                inputs.lkp_valid[thread] = stimulus.random() < 0.8
                inputs.lkp_addr[thread] = line_of(thread, next_index[thread] % 80)
                inputs.lkp_flush[thread] = stimulus.random() < 0.01
                inputs.lkp_resume[thread] = cache.halt[thread] and stimulus.random() < 0.2
            inputs.ren_ready = stimulus.random() < 0.5
            cache.step(inputs)
            for thread in range(THREADS):
                if inputs.lkp_valid[thread] and ready[thread]:
                    next_index[thread] += 1
                if inputs.lkp_resume[thread]:
                    next_index[thread] = 0
            for thread in range(THREADS):
                assert cache.occupancy(thread) <= depth
                check_exact_occupancy(cache, thread)
        assert cache.max_occupancy == depth


# cap rules

@pytest.mark.parametrize("depth, occupancy, lines", [
    (16, 0, 2), (16, 8, 2), (16, 9, 1), (16, 12, 1), (16, 13, 0),
    (12, 0, 2), (12, 4, 2), (12, 5, 1), (12, 8, 1), (12, 9, 0),
    (24, 12, 2), (24, 20, 1), (24, 21, 0),
])
def test_first_pick_line_count(depth, occupancy, lines):
    cache = loaded_cache(depth)
    cache.queue[0] = list(range(occupancy))
    cache.request_buffer[0] = [line_of(0, 0), line_of(0, 1)]
    stall_output(cache)
    record = cache.step(Inputs(ren_ready=False))
    assert len(record.grants) == lines


def test_second_pick_takes_one_line():
    cache = loaded_cache()
    stall_output(cache)
    cache.miss_level[0] = 2
    cache.request_buffer[0] = [line_of(0, 0), line_of(0, 1)]
    cache.request_buffer[1] = [line_of(1, 1)]

    # thread 1 ranks first but has one line, thread 0 gets only its head
    record = cache.step(Inputs(ren_ready=False))
    assert record.grants == [(1, line_of(1, 1), 0), (0, line_of(0, 0), 1)]
    assert record.bank_conflict is False


@pytest.mark.parametrize("depth", (12, 16))
def test_second_pick_waits_when_its_bank_is_taken(depth):
    cache = loaded_cache(depth)
    stall_output(cache)
    cache.queue[0] = list(range(depth - 7))
    cache.queue[1] = list(range(depth - 6))
    cache.request_buffer[0] = [line_of(0, 0)]
    cache.request_buffer[1] = [line_of(1, 0)]
    record = cache.step(Inputs(ren_ready=False))
    assert [thread for thread, _, _ in record.grants] == [0]
    assert record.bank_conflict is True


# design review, finding 1

# at depth 16 the review's case of threads at 11 and 12, at depth 12 the same room at 7 and 8
@pytest.mark.parametrize("depth", (12, 16))
def test_review_finding_1_two_threads_with_room_for_one_line_and_rename_stalled(depth):
    cache = loaded_cache(depth)
    stall_output(cache, thread=2)
    cache.queue[0] = list(range(depth - 5))
    cache.queue[1] = list(range(depth - 4))
    next_index = [0, 0]
    grants = {0: 0, 1: 0}
    for _ in range(30):
        inputs = Inputs(ren_ready=False)
        ready = list(cache.lkp_ready)
        for thread in (0, 1):
            inputs.lkp_valid[thread] = True
            inputs.lkp_addr[thread] = line_of(thread, next_index[thread])
        record = cache.step(inputs)
        for thread in (0, 1):
            if ready[thread]:
                next_index[thread] += 1
        for thread, _, _ in record.grants:
            grants[thread] += 1
        assert cache.occupancy(0) <= depth and cache.occupancy(1) <= depth

    # each gets exactly one line, and every granted micro-op is in its queue
    assert grants == {0: 1, 1: 1}
    assert len(cache.queue[0]) == depth - 1 and len(cache.queue[1]) == depth


@pytest.mark.parametrize("depth", (12, 16))
def test_review_finding_1_full_threads_use_no_pick(depth):
    cache = loaded_cache(depth)
    stall_output(cache)
    cache.queue[0] = list(range(depth))
    cache.queue[1] = list(range(depth))
    levels = Inputs(ren_ready=False)
    levels.lsu_l1_miss[2] = True
    levels.lsu_l1_miss[3] = True
    for thread in range(THREADS):
        levels.lkp_valid[thread] = True
        levels.lkp_addr[thread] = line_of(thread, 1 if thread == 3 else 0)
    cache.step(levels)
    levels.lkp_valid = [False] * THREADS
    record = cache.step(levels)
    assert sorted(thread for thread, _, _ in record.grants) == [2, 3]


# design review, finding 9

def test_review_finding_9_depth_12_uses_every_entry():
    cache = loaded_cache(12)
    stall_output(cache)
    cache.queue[0] = list(range(8))
    cache.step(request(0, line_of(0, 0), ren_ready=False))
    record = cache.step(Inputs(ren_ready=False))
    assert len(record.grants) == 1
    for _ in range(8):
        cache.step(Inputs(ren_ready=False))
    assert len(cache.queue[0]) == 12


def test_review_finding_9_depth_12_throughput():
    result = throughput.run(12)
    assert result["uops_per_cycle"] >= 5.0
    assert result["max_occupancy"] == 12


# misses, flush and resume

def test_miss_behind_queued_line_then_resume_delivers_exact_sequence():
    cache = UopCache()
    program = [line_of(0, index) for index in range(6, 11)]
    missing = program[2]
    for line in program:
        if line != missing:
            cache.install_line(line, 0)

    delivered = []
    misses = []
    position = 0
    for cycle in range(60):
        inputs = Inputs(ren_ready=cycle > 30)
        ready = cache.lkp_ready[0]

        # front end: build the missed line, resume, then present it again
        if cache.lkp_miss_valid[0]:
            misses.append((cycle, cache.lkp_miss_addr[0]))
            inputs.bld_valid = True
            inputs.bld_thread = 0
            inputs.bld_addr = cache.lkp_miss_addr[0]
        if cycle == 20:
            inputs.lkp_resume[0] = True
            position = program.index(missing)
        elif position < len(program):
            inputs.lkp_valid[0] = True
            inputs.lkp_addr[0] = program[position]
            if ready:
                position += 1

        record = cache.step(inputs)
        if record.taken_thread == 0:
            delivered += record.taken_uops

    assert [line for _, line in misses] == [missing]
    assert misses[0][0] < 20
    assert delivered == [uop for line in program for uop in default_uops(line)]


def test_flush_at_every_offset_after_a_short_line_grant():
    for offset in range(8):
        probe = loaded_cache()
        probe.install_line(line_of(0, 70), 0, uops=(1,))
        probe.step(request(0, line_of(0, 70)))
        for cycle in range(12):
            inputs = Inputs()
            inputs.lkp_flush[0] = cycle == offset
            record = probe.step(inputs)
            if cycle >= offset:
                assert all(lookup.thread != 0 for lookup in record.queue_writes)
            assert 0 <= probe.occupancy(0) <= probe.queue_depth
        assert probe.occupancy(0) == len(probe.queue[0])


# design review, finding 7

def test_parity_error_on_a_wins_over_tag_miss_on_next_line():
    cache = UopCache()
    line_a, line_b = line_of(0, 0), line_of(0, 1)
    cache.install_line(line_a, 0)
    cache.corrupt_uop(line_a, 0, 1)
    cache.request_buffer[0] = [line_a, line_b]

    misses = []
    writes = []
    for _ in range(10):
        if cache.lkp_miss_valid[0]:
            misses.append(cache.lkp_miss_addr[0])
        record = cache.step(Inputs())
        writes += record.queue_writes

    assert misses == [line_a]
    assert writes == []
    assert cache.find_way(line_a, 0) is None
    assert cache.halt[0] and cache.occupancy(0) == 0


def test_two_threads_missing_in_one_cycle():
    cache = UopCache()
    seen = []
    for cycle in range(10):
        if any(cache.lkp_miss_valid):
            seen.append((cycle, list(cache.lkp_miss_valid), list(cache.lkp_miss_addr[:2])))
        inputs = Inputs()
        if cycle == 0:
            inputs = request(0, line_of(0, 0))
            inputs.lkp_valid[1] = True
            inputs.lkp_addr[1] = line_of(1, 1)
        cache.step(inputs)

    # presented in cycle 0, reported in cycle 6
    assert seen == [(6, [True, True, False, False], [line_of(0, 0), line_of(1, 1)])]


# redirect kinds

@pytest.mark.parametrize("pending, flush, resume, granted, after", [
    (REDIRECT_NONE, True, False, False, REDIRECT_FLUSH),
    (REDIRECT_NONE, False, True, False, REDIRECT_RESUME),
    (REDIRECT_NONE, True, True, False, REDIRECT_FLUSH),
    (REDIRECT_FLUSH, False, True, False, REDIRECT_FLUSH),
    (REDIRECT_RESUME, True, False, False, REDIRECT_FLUSH),
    (REDIRECT_RESUME, False, False, True, REDIRECT_NONE),
    (REDIRECT_FLUSH, False, False, True, REDIRECT_NONE),
    (REDIRECT_RESUME, False, True, True, REDIRECT_RESUME),
    (REDIRECT_FLUSH, False, True, True, REDIRECT_FLUSH),
])
def test_redirect_kind_update(pending, flush, resume, granted, after):
    cache = loaded_cache()
    cache.redirect[0] = pending
    if granted:
        cache.request_buffer[0] = [line_of(0, 0)]
    inputs = Inputs()
    inputs.lkp_flush[0] = flush
    inputs.lkp_resume[0] = resume
    record = cache.step(inputs)
    assert bool(record.grants) == granted
    assert cache.redirect[0] == after


def test_resume_in_the_miss_decision_cycle_still_halts():
    cache = UopCache()
    cache.request_buffer[0] = [line_of(0, 0)]
    for cycle in range(5):
        inputs = Inputs()
        inputs.lkp_resume[0] = cycle == 4
        cache.step(inputs)

    # the miss is decided at X in cycle 4 and reported in cycle 5
    assert cache.lkp_miss_valid[0]
    assert cache.halt[0] and not cache.lkp_ready[0]
    assert cache.redirect[0] == REDIRECT_RESUME


# redirect rank

@pytest.mark.parametrize("depth", (12, 16))
def test_flushed_thread_is_picked_ahead_of_a_resumed_thread_that_regains_room(depth):
    cache = loaded_cache(depth)
    resumed, flushed = 0, 1
    older = [line_of(resumed, index) for index in range(40, 44)]
    cache.queue[resumed] = [uop for line in older for uop in default_uops(line)][:depth - 3]
    cache.halt[resumed] = True
    stall_output(cache)

    # lines in banks 0 and 1 for the resumed thread, and bank 2 for the flush target
    buffered = [line_of(resumed, 0), line_of(resumed, 1)]
    target = line_of(flushed, 2)
    flush_cycle = 3
    grants = {}
    writes = {}
    for cycle in range(12):
        inputs = Inputs(ren_ready=cycle == flush_cycle)
        inputs.lsu_l2_miss[flushed] = True
        if cycle == 0:
            inputs.lkp_resume[resumed] = True
        if cycle in (1, 2):
            inputs.lkp_valid[resumed] = True
            inputs.lkp_addr[resumed] = buffered[cycle - 1]
        if cycle == flush_cycle:
            assert cache.occupancy(resumed) == depth - 3 and cache.redirect[resumed] == REDIRECT_RESUME
            inputs.lkp_flush[flushed] = True
            inputs.lkp_valid[flushed] = True
            inputs.lkp_addr[flushed] = target
        record = cache.step(inputs)
        for thread, line, _ in record.grants:
            grants.setdefault(line, cycle)
        for lookup in record.queue_writes:
            writes[lookup.line] = cycle

    # the drain of six in the flush cycle leaves the resumed thread room for two lines
    assert grants[target] == flush_cycle + 1
    assert writes[target] == flush_cycle + 6
    assert grants[buffered[0]] == flush_cycle + 1
    assert grants[buffered[1]] == flush_cycle + 2


def test_first_pick_takes_one_line_while_another_thread_has_a_redirect():
    cache = loaded_cache()
    stall_output(cache)
    cache.request_buffer[0] = [line_of(0, 0), line_of(0, 1)]
    cache.request_buffer[1] = [line_of(1, 0)]
    cache.redirect[0] = REDIRECT_FLUSH
    cache.redirect[1] = REDIRECT_RESUME

    # the other thread's head shares bank 0, so the second pick waits too
    record = cache.step(Inputs(ren_ready=False))
    assert record.grants == [(0, line_of(0, 0), 0)]
    assert record.bank_conflict is True


# entry offset

def test_lookup_hits_only_the_line_of_its_own_start_address():
    for built, looked_up in ((0x1000, 0x1010), (0x1010, 0x1000)):
        cache = UopCache()
        cache.install_line(built, 0)
        cache.request_buffer[0] = [looked_up]
        misses = []
        writes = []
        for _ in range(8):
            if cache.lkp_miss_valid[0]:
                misses.append(cache.lkp_miss_addr[0])
            writes += cache.step(Inputs()).queue_writes
        assert misses == [looked_up]
        assert writes == []


def test_two_builds_from_one_window_take_two_ways():
    cache = UopCache()
    lines = [0x1000, 0x1012]
    assert line_bank(lines[0]) == line_bank(lines[1]) and line_set(lines[0]) == line_set(lines[1])
    for line in lines + [lines[1]]:
        inputs = Inputs(bld_valid=True, bld_thread=0, bld_addr=line)
        cache.step(inputs)
        for _ in range(3):
            cache.step(Inputs())

    # the second build of 0x1012 overwrites its own way
    ways = [cache.find_way(line, 0) for line in lines]
    assert ways == [0, 1]
    assert [entry.valid for entry in cache.entries[0][line_set(0x1000)]] == [True, True, False, False]

    cache.request_buffer[0] = list(lines)
    delivered = []
    for _ in range(12):
        record = cache.step(Inputs())
        if record.taken_thread == 0:
            delivered += record.taken_uops
    assert delivered == list(default_uops(lines[0]) + default_uops(lines[1]))


def test_one_pick_takes_two_lines_of_a_thread_only_from_two_banks():
    for second, lines in ((0x1012, 1), (0x1020, 2)):
        cache = UopCache()
        cache.install_line(0x1000, 0)
        cache.install_line(second, 0)
        cache.request_buffer[0] = [0x1000, second]
        record = cache.step(Inputs())
        assert [line for _, line, _ in record.grants] == [0x1000, second][:lines]


def test_tag_entry_holds_the_entry_offset_under_its_parity():
    uops = default_uops(0x1012, 3)
    entry = tag_entry(0x1012, uops)
    assert entry & ((1 << 35) - 1) == 0x1012 >> 13
    assert (entry >> 35) & 0x7 == 3
    assert (entry >> 43) & 0x1F == 0x12
    assert entry >> 48 == 0
    assert bin(entry & ~(0xF << 38)).count("1") % 2 == 0
    assert tag_entry(0x1013, uops) >> 42 & 1 != entry >> 42 & 1


# order after a miss

@pytest.mark.parametrize("depth", (12, 16))
def test_requests_behind_a_miss_do_not_run_ahead_of_it(depth):
    cache = UopCache(queue_depth=depth)
    program = [line_of(0, index) for index in range(9)]
    older = [line_of(0, index) for index in range(60, 60 + depth // 4)]
    for line in program[1:]:
        cache.install_line(line, 0)
    cache.queue[0] = [uop for line in older for uop in default_uops(line)]
    stall_output(cache)

    # The full queue holds L0 in the buffer until rename runs in cycle 3. At the miss the lines
    # behind L0 that fill the queue are in flight (L1 and L2 at depth 12, L1 to L3 at 16), the
    # next four are buffered and the one after them is refused.
    behind = depth // 4
    position = 0
    delivered = []
    granted = []
    resume_cycle = 20
    for cycle in range(60):
        inputs = Inputs(ren_ready=cycle >= 3)
        ready = cache.lkp_ready[0]
        if cache.lkp_miss_valid[0]:
            assert cache.lkp_miss_addr[0] == program[0]
            in_flight = sorted(lookup.line for lookup in cache.c_stage + cache.d_stage + cache.x_stage)
            assert in_flight == program[1:behind]
            assert cache.request_buffer[0] == program[behind:behind + 4]
            assert not ready
            inputs.bld_valid = True
            inputs.bld_thread = 0
            inputs.bld_addr = cache.lkp_miss_addr[0]
        if cycle == resume_cycle:
            inputs.lkp_resume[0] = True
            position = 0
        elif position < len(program):
            inputs.lkp_valid[0] = True
            inputs.lkp_addr[0] = program[position]
            if ready:
                position += 1
        record = cache.step(inputs)
        granted += [(cycle, line) for _, line, _ in record.grants]
        if record.taken_thread == 0:
            delivered += record.taken_uops
        check_exact_occupancy(cache, 0)

    after_resume = [line for cycle, line in granted if cycle > resume_cycle]
    assert after_resume == program
    assert delivered == [uop for line in older + program for uop in default_uops(line)]


# short lines and exact occupancy

@pytest.mark.parametrize("depth", (12, 16))
def test_short_line_with_a_parity_error_keeps_occupancy_exact(depth):
    cache = UopCache(queue_depth=depth)
    older = [line_of(0, index) for index in range(60, 60 + depth // 4 - 1)]
    short = line_of(0, 5)
    cache.install_line(short, 0, uops=default_uops(short, 1))
    cache.corrupt_uop(short, 0, 0)
    cache.queue[0] = [uop for line in older for uop in default_uops(line)]
    stall_output(cache)
    cache.request_buffer[0] = [short]

    delivered = []
    resume_cycle = 14
    for cycle in range(40):
        inputs = Inputs(ren_ready=cycle >= resume_cycle + 2)
        if cache.lkp_miss_valid[0]:
            # the missed line holds its one slot until the squash at the end of this cycle
            assert cache.lkp_miss_addr[0] == short
            assert cache.occupancy(0) == depth - 3
            inputs.bld_valid = True
            inputs.bld_thread = 0
            inputs.bld_addr = short
            inputs.bld_uops = default_uops(short, 1)
        if cycle == resume_cycle:
            assert cache.occupancy(0) == depth - 4 and len(cache.queue[0]) == depth - 4
            inputs.lkp_resume[0] = True
        if cycle == resume_cycle + 1:
            inputs.lkp_valid[0] = True
            inputs.lkp_addr[0] = short
        record = cache.step(inputs)
        if record.taken_thread == 0:
            delivered += record.taken_uops
        check_exact_occupancy(cache, 0)

    assert delivered == [uop for line in older for uop in default_uops(line)] + [short << 2]
    assert cache.occupancy(0) == 0


@pytest.mark.parametrize("depth", (12, 16))
def test_short_line_squashed_by_an_older_miss_keeps_occupancy_exact(depth):
    cache = UopCache(queue_depth=depth)
    older = [line_of(0, index) for index in range(60, 60 + depth // 4 - 2)]
    missing, short = line_of(0, 4), line_of(0, 5)
    cache.install_line(short, 0, uops=default_uops(short, 1))
    cache.queue[0] = [uop for line in older for uop in default_uops(line)]
    stall_output(cache)
    cache.request_buffer[0] = [missing, short]

    # both lines are granted in cycle 0, and the short one returns three slots in D
    occupancy = []
    for cycle in range(8):
        record = cache.step(Inputs(ren_ready=False))
        if cycle == 0:
            assert len(record.grants) == 2
        occupancy.append(cache.occupancy(0))
        check_exact_occupancy(cache, 0)
    assert occupancy == [depth, depth, depth, depth - 3, depth - 3, depth - 8, depth - 8, depth - 8]
    assert len(cache.queue[0]) == depth - 8 and cache.halt[0]


# pseudo-LRU order

def full_set(cache):
    """Lines 0 to 3 of one bank and set in ways 0 to 3 with the bits at victim way 0, and a fifth
    line of that set."""
    lines = [0x1000 + 0x2000 * index for index in range(5)]
    for line in lines[:4]:
        cache.install_line(line, 0)
    assert [cache.find_way(line, 0) for line in lines[:4]] == [0, 1, 2, 3]
    assert cache.plru[line_bank(lines[0])].victim(line_set(lines[0])) == 0
    return lines


def hit_then_build(distance, built, flush_cycle=None):
    """A hit on line 0 picked in cycle 0 and a build of the given line picked in cycle distance.
    Returns the build's way, the set's victim once every use has landed, and the queue writes."""
    cache = UopCache()
    lines = full_set(cache)
    cache.request_buffer[0] = [lines[0]]
    writes = []
    for cycle in range(12):
        inputs = Inputs()
        if cycle == distance - 1:
            inputs.bld_valid = True
            inputs.bld_thread = 0
            inputs.bld_addr = lines[built]
        inputs.lkp_flush[0] = cycle == flush_cycle
        record = cache.step(inputs)
        if cycle == 0:
            assert record.grants == [(0, lines[0], 0)]
        if cycle == distance:
            assert record.build_grant.line == lines[built]
        writes += [lookup.line for lookup in record.queue_writes]
    bank, set_index = line_bank(lines[0]), line_set(lines[0])
    return cache.find_way(lines[built], 0), cache.plru[bank].victim(set_index), writes


# From 000 a hit on way 0 makes way 2 the victim. A fifth line takes it, and both that build and
# a rebuild of way 3 leave way 1 the victim.
@pytest.mark.parametrize("distance", (1, 2, 3, 4))
@pytest.mark.parametrize("built, way", [(4, 2), (3, 3)])
def test_build_picked_just_after_a_hit_of_its_set_sees_the_hit(distance, built, way):
    found, victim, writes = hit_then_build(distance, built)
    assert writes == [0x1000]
    assert found == way
    assert victim == 1


# The hit is in C in cycle 2, D in 3, X in 4 and Q in 5, and the build compares in cycle 3. A kill
# from the build's compare on still leaves the hit in its way choice, but only a hit delivered at
# X moves the bits.
@pytest.mark.parametrize("flush_cycle, way, victim", [(2, 0, 2), (3, 2, 0), (4, 2, 0), (5, 2, 1)])
def test_hit_flushed_near_a_build_of_its_set(flush_cycle, way, victim):
    found, final_victim, writes = hit_then_build(1, 4, flush_cycle)
    assert writes == []
    assert found == way
    assert final_victim == victim


def test_hit_with_a_parity_miss_steers_a_build_but_never_moves_the_bits():
    cache = UopCache()
    lines = full_set(cache)
    cache.corrupt_uop(lines[0], 0, 2)
    cache.request_buffer[0] = [lines[0]]
    bank, set_index = line_bank(lines[0]), line_set(lines[0])
    misses = []
    for cycle in range(12):
        if cache.lkp_miss_valid[0]:
            misses.append(cache.lkp_miss_addr[0])
        inputs = Inputs()
        if cycle == 1:
            inputs.bld_valid = True
            inputs.bld_thread = 0
            inputs.bld_addr = lines[4]
        cache.step(inputs)

    # built in C in cycle 4, the hit's X, and the parity clear of way 0 lands in cycle 5
    assert misses == [lines[0]]
    assert cache.find_way(lines[4], 0) == 2
    assert cache.find_way(lines[0], 0) is None
    assert cache.plru[bank].victim(set_index) == 0


# From 000 the hit on way 1 makes way 2 the victim, the first build takes way 2 and the second way
# 0. The second build compares while the hit's use is landing and the first build is in X.
def test_hit_and_two_builds_of_one_set_follow_compare_order():
    cache = UopCache()
    lines = full_set(cache)
    fifth, sixth = lines[4], lines[4] + 0x2000
    cache.request_buffer[0] = [lines[1]]
    for cycle in range(12):
        inputs = Inputs()
        if cycle in (0, 2):
            inputs.bld_valid = True
            inputs.bld_thread = 0
            inputs.bld_addr = fifth if cycle == 0 else sixth
        record = cache.step(inputs)
        if cycle in (1, 3):
            assert record.build_grant is not None
    assert cache.find_way(fifth, 0) == 2
    assert cache.find_way(sixth, 0) == 0
    assert cache.plru[line_bank(fifth)].victim(line_set(fifth)) == 3
