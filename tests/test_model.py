"""Tests of the reference model against the specification's cycle counts and selection rules."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from uoc_model import THREADS, Inputs, UopCache, default_uops  # noqa: E402
import throughput  # noqa: E402


def line_of(thread, index):
    return 0x1000 * thread + index


def loaded_cache(queue_depth=16, lines=64):
    cache = UopCache(queue_depth=queue_depth)
    for thread in range(THREADS):
        for index in range(lines):
            cache.install_line(line_of(thread, index), thread)
    return cache


def stall_output(cache, thread=3):
    """Fill the rename output register so that nothing drains while ren_ready is low."""
    cache.ren_thread = thread
    cache.ren_uops = tuple(range(6))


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
    cache.queue[0] = list(range(16))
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
            assert all(cache.occupancy(t) <= depth for t in range(THREADS))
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


def test_second_pick_waits_when_its_bank_is_taken():
    cache = loaded_cache()
    stall_output(cache)
    cache.queue[0] = list(range(9))
    cache.queue[1] = list(range(10))
    cache.request_buffer[0] = [line_of(0, 0)]
    cache.request_buffer[1] = [line_of(1, 0)]
    record = cache.step(Inputs(ren_ready=False))
    assert [thread for thread, _, _ in record.grants] == [0]
    assert record.bank_conflict is True


# design review, finding 1

def test_review_finding_1_threads_at_11_and_12_with_rename_stalled():
    cache = loaded_cache()
    stall_output(cache, thread=2)
    cache.queue[0] = list(range(11))
    cache.queue[1] = list(range(12))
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
        assert cache.occupancy(0) <= 16 and cache.occupancy(1) <= 16

    # each gets exactly one line, and every granted micro-op is in its queue
    assert grants == {0: 1, 1: 1}
    assert len(cache.queue[0]) == 15 and len(cache.queue[1]) == 16


def test_review_finding_1_full_threads_use_no_pick():
    cache = loaded_cache()
    stall_output(cache)
    cache.queue[0] = list(range(16))
    cache.queue[1] = list(range(16))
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
            assert 0 <= probe.occupancy(0) <= 16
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
