"""The testbench's own model against the Python reference model, on a recorded bench run."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from uoc_model import THREADS, Inputs, UopCache  # noqa: E402

TRACE = Path(__file__).resolve().parent / "cases" / "bench_replay_random.txt"
MASK = (1 << 64) - 1


def bits(field, width=THREADS):
    value = int(field, 16)
    return [bool(value >> index & 1) for index in range(width)]


def fold(uops):
    """The bench's fold of the micro-ops that rename takes in one cycle."""
    value = 0
    for uop in uops:
        value = (((value << 1) | (value >> 63)) & MASK) ^ uop
    return value


def parse(text):
    """One record per active core cycle: the inputs, lkp_ready, and what the bench's model
    expects rename to take and the queues to write in that cycle."""
    header = {}
    records = []
    for line in text.splitlines():
        if line.startswith("#"):
            if ":" in line:
                key, value = line[1:].split(":", 1)
                header[key.strip()] = value.strip()
            continue
        words = line.split()
        if not words:
            continue
        if words[0] != "replay":
            raise ValueError(f"unparsed line: {line}")
        record = {"cycle": int(words[1]), "addr": [0] * THREADS, "build": None, "invalidate": None,
                  "taken": None, "writes": []}
        for word in words[2:]:
            kind, rest = word[0], word[1:]
            if kind in "kvfrlm":
                record[kind] = bits(rest)
            elif kind == "y":
                record["y"] = rest == "1"
            elif kind == "a":
                thread, addr = rest.split(":")
                record["addr"][int(thread)] = int(addr, 16)
            elif kind == "b":
                thread, addr, count, *uops = rest.split(":")
                if len(uops) != int(count):
                    raise ValueError(f"build with {len(uops)} micro-ops for count {count}: {line}")
                record["build"] = (int(thread), int(addr, 16), tuple(int(uop, 16) for uop in uops))
            elif kind == "i":
                record["invalidate"] = int(rest)
            elif kind == "t":
                thread, count, value = rest.split(":")
                record["taken"] = (int(thread), int(count), int(value, 16))
            elif kind == "w":
                thread, count = rest.split(":")
                record["writes"].append((int(thread), int(count)))
            else:
                raise ValueError(f"unparsed field {word}: {line}")
        for key in "kvfrlmy":
            if key not in record:
                raise ValueError(f"record without field {key}: {line}")
        records.append(record)
    return header, records


def replay(header, records):
    """Steps the Python model through the recorded inputs and returns the first difference."""
    cache = UopCache(queue_depth=int(header["QUEUE_DEPTH"]))
    # lkp_ready and bld_ready rise one cycle after the logic leaves reset
    cache.lkp_ready = [False] * THREADS
    cache.bld_ready = False
    for index, record in enumerate(records):
        cycle = record["cycle"]
        if cycle != index:
            return f"record {index} is for cycle {cycle}; the trace must hold every cycle from reset"
        if cache.lkp_ready != record["k"]:
            return f"cycle {cycle}: lkp_ready is {cache.lkp_ready} in the Python model, {record['k']} in the bench"
        inputs = Inputs(
            lkp_valid=record["v"], lkp_addr=record["addr"], lkp_flush=record["f"], lkp_resume=record["r"],
            ren_ready=record["y"], lsu_l1_miss=record["l"], lsu_l2_miss=record["m"])
        if record["build"] is not None:
            if not cache.bld_ready:
                return f"cycle {cycle}: the bench accepted a build while the Python model's bld_ready is low"
            inputs.bld_valid = True
            inputs.bld_thread, inputs.bld_addr, inputs.bld_uops = record["build"]
        if record["invalidate"] is not None:
            inputs.lsu_inv_valid = True
            inputs.lsu_inv_thread = record["invalidate"]
        result = cache.step(inputs)

        taken = None
        if result.taken_thread is not None:
            taken = (result.taken_thread, len(result.taken_uops), fold(result.taken_uops))
        if taken != record["taken"]:
            return f"cycle {cycle}: rename takes {taken} in the Python model, {record['taken']} in the bench"
        writes = sorted((lookup.thread, lookup.count) for lookup in result.queue_writes)
        if writes != sorted(record["writes"]):
            return f"cycle {cycle}: queue writes {writes} in the Python model, {sorted(record['writes'])} in the bench"
    return None


def test_trace_is_a_whole_random_run():
    header, records = parse(TRACE.read_text())
    assert header.get("run") == "+test=random +seed=1 +replay_trace"
    assert header.get("result") == "BENCH PASS"
    assert len(records) > 2000
    assert sum(1 for record in records if record["taken"]) > 500
    assert any(any(record["f"]) for record in records)
    assert any(record["invalidate"] is not None for record in records)


def test_python_model_follows_the_bench_model():
    header, records = parse(TRACE.read_text())
    difference = replay(header, records)
    assert difference is None, difference


def test_replay_sees_a_changed_rename_stream():
    header, records = parse(TRACE.read_text())
    for record in records:
        if record["taken"]:
            thread, count, value = record["taken"]
            record["taken"] = (thread, count, value ^ 1)
            break
    difference = replay(header, records)
    assert difference is not None and "rename takes" in difference


def test_replay_sees_a_moved_queue_write():
    header, records = parse(TRACE.read_text())
    for index, record in enumerate(records):
        if record["writes"]:
            records[index + 1]["writes"].extend(record["writes"])
            record["writes"] = []
            break
    difference = replay(header, records)
    assert difference is not None and "queue writes" in difference


def test_parse_refuses_an_unknown_field():
    with pytest.raises(ValueError):
        parse("replay 0 k0 v0 f0 r0 y1 l0 m0 z5\n")
