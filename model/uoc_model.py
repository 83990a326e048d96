"""Cycle-level reference model of the lookup pipeline, queues and drain."""

from dataclasses import dataclass, field

THREADS = 4
BANKS = 4
WAYS = 4
SETS = 64
LINE_UOPS = 4
BUFFER_DEPTH = 4
BUILD_DEPTH = 2
RENAME_WIDTH = 6
MAX_PICK_UOPS = 8
EPOCH_MODULO = 8

DRAIN_POLICY_STATED = "stated"
DRAIN_POLICY_ROUND_ROBIN = "round_robin"

REDIRECT_NONE = 0
REDIRECT_RESUME = 1
REDIRECT_FLUSH = 2


# start address split
def line_offset(address):
    return address & 0x1F


def line_bank(address):
    return (address >> 5) & 0x3


def line_set(address):
    return (address >> 7) & 0x3F


def line_tag(address):
    return address >> 13


def even_parity(value):
    return bin(value).count("1") & 1


def default_uops(line, count=LINE_UOPS):
    return tuple((line << 2) | index for index in range(count))


def tag_entry(line, uops, count=None):
    """The 64-bit tag entry that a build of this line writes. Every micro-op field that the
    build writes has its parity bit, whatever the count."""
    count = len(uops) if count is None else count
    entry = line_tag(line) | (count << 35) | (line_offset(line) << 43)
    for index, uop in enumerate(uops):
        entry |= even_parity(uop) << (38 + index)
    covered = (entry & ((1 << 38) - 1)) | (entry & (0x1F << 43))
    return entry | (even_parity(covered) << 42)


@dataclass
class Inputs:
    lkp_valid: list = field(default_factory=lambda: [False] * THREADS)
    lkp_addr: list = field(default_factory=lambda: [0] * THREADS)
    lkp_flush: list = field(default_factory=lambda: [False] * THREADS)
    lkp_resume: list = field(default_factory=lambda: [False] * THREADS)
    bld_valid: bool = False
    bld_thread: int = 0
    bld_addr: int = 0
    bld_uops: tuple = ()
    ren_ready: bool = True
    lsu_l1_miss: list = field(default_factory=lambda: [False] * THREADS)
    lsu_l2_miss: list = field(default_factory=lambda: [False] * THREADS)
    lsu_inv_valid: bool = False
    lsu_inv_thread: int = 0


@dataclass
class Lookup:
    thread: int
    line: int
    epoch: int
    port: int
    grant_cycle: int
    hit: bool = False
    way: int = 0
    count: int = 0
    uops: tuple = ()
    tag_parity_ok: bool = True
    uop_parity_ok: tuple = ()

    @property
    def bank(self):
        return line_bank(self.line)


@dataclass
class Build:
    thread: int
    line: int
    uops: tuple
    cancelled: bool = False

    @property
    def bank(self):
        return line_bank(self.line)


@dataclass
class Entry:
    valid: bool = False
    owner: int = 0
    tag: int = 0
    offset: int = 0
    count: int = 0
    uops: tuple = ()
    uop_parity: tuple = ()
    tag_parity_ok: bool = True


def matches(entry, line, thread):
    return (entry.valid and entry.owner == thread
            and entry.tag == line_tag(line) and entry.offset == line_offset(line))


@dataclass
class CycleRecord:
    """What happened at the end of one cycle, for tests and statistics."""
    cycle: int
    grants: list = field(default_factory=list)
    build_grant: object = None
    queue_writes: list = field(default_factory=list)
    misses: list = field(default_factory=list)
    drained_thread: int = None
    drained_count: int = 0
    taken_thread: int = None
    taken_uops: tuple = ()
    bank_conflict: bool = False


class PseudoLru:
    """Three-bit tree per set. The bits point at the side to replace next."""

    def __init__(self):
        self.bits = [[0, 0, 0] for _ in range(SETS)]

    @staticmethod
    def _touch(bits, way):
        if way < 2:
            bits[0] = 1
            bits[1] = 1 if way == 0 else 0
        else:
            bits[0] = 0
            bits[2] = 1 if way == 2 else 0

    def touch(self, set_index, way):
        self._touch(self.bits[set_index], way)

    def victim(self, set_index, uses=()):
        """The victim once the uses given, oldest first, are applied on top of the bits."""
        bits = list(self.bits[set_index])
        for way in uses:
            self._touch(bits, way)
        if bits[0] == 0:
            return bits[1]
        return 2 + bits[2]


class UopCache:

    def __init__(self, queue_depth=12, drain_policy=DRAIN_POLICY_STATED):
        if not 12 <= queue_depth <= 24:
            raise ValueError("QUEUE_DEPTH must be 12 to 24")
        self.queue_depth = queue_depth
        self.drain_policy = drain_policy
        self.cycle = 0

        # configuration
        self.thread_enable = [True] * THREADS
        self.miss_priority_enable = True
        self.parity_check_enable = True

        # arrays
        self.entries = [[[Entry() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(BANKS)]
        self.plru = [PseudoLru() for _ in range(BANKS)]

        # uses on their way to the bits, as (landing cycle, bank, set, way)
        self.plru_uses = []

        # per-thread state
        self.request_buffer = [[] for _ in range(THREADS)]
        self.lkp_ready = [True] * THREADS
        self.queue = [[] for _ in range(THREADS)]
        self.inflight = [0] * THREADS
        self.halt = [False] * THREADS
        self.redirect = [REDIRECT_NONE] * THREADS
        self.epoch = [0] * THREADS
        self.miss_level = [1] * THREADS
        self.squash = [False] * THREADS
        self.lkp_miss_valid = [False] * THREADS
        self.lkp_miss_addr = [0] * THREADS

        # selection
        self.tie_pointer = 0
        self.build_bank_last = None

        # build buffer and invalidate register
        self.build_buffer = []
        self.bld_ready = True
        self.invalidate = None

        # stage registers
        self.t_stage = []
        self.c_stage = []
        self.d_stage = []
        self.x_stage = []
        self.port_stage = []
        self.build_t = None
        self.build_c = None
        self.parity_invalidate = None

        # rename output register
        self.ren_thread = None
        self.ren_uops = ()
        self.drain_pointer = 0

        self.max_occupancy = 0

    def occupancy(self, thread):
        return len(self.queue[thread]) + self.inflight[thread]

    def install_line(self, line, thread, uops=None):
        """Place a valid line directly in the arrays, as a completed build would."""
        uops = default_uops(line) if uops is None else tuple(uops)
        way = self._write_line(line, thread, uops)
        self.plru[line_bank(line)].touch(line_set(line), way)

    def corrupt_uop(self, line, thread, index):
        """Flip one bit of a stored micro-op so that its parity check fails."""
        entry = self._entry(line, thread)
        uops = list(entry.uops)
        uops[index] ^= 1
        entry.uops = tuple(uops)

    def corrupt_tag_parity(self, line, thread):
        self._entry(line, thread).tag_parity_ok = False

    def find_way(self, line, thread):
        for way, entry in enumerate(self.entries[line_bank(line)][line_set(line)]):
            if matches(entry, line, thread):
                return way
        return None

    def _entry(self, line, thread):
        way = self.find_way(line, thread)
        if way is None:
            raise KeyError("line not present")
        return self.entries[line_bank(line)][line_set(line)][way]

    def _build_way(self, line, thread, uses=()):
        bank, set_index = line_bank(line), line_set(line)
        ways = self.entries[bank][set_index]
        own = self.find_way(line, thread)
        if own is not None:
            return own
        for way, entry in enumerate(ways):
            if not entry.valid:
                return way
        return self.plru[bank].victim(set_index, uses)

    def _uses_ahead_of_build(self, bank, set_index):
        """Ways of the set used by the compares ahead of a build's, oldest first. A hit still in
        D or X counts even if a kill or the miss decision drops it later, because the bank
        chooses the way before that is known."""
        pending = sorted(self.plru_uses, key=lambda use: use[0])
        ways = [way for _, use_bank, use_set, way in pending if (use_bank, use_set) == (bank, set_index)]
        for lookup in self.x_stage + self.d_stage:
            if lookup.hit and lookup.bank == bank and line_set(lookup.line) == set_index:
                ways.append(lookup.way)
        return ways

    def _write_line(self, line, thread, uops, uses=()):
        bank, set_index = line_bank(line), line_set(line)
        way = self._build_way(line, thread, uses)
        self.entries[bank][set_index][way] = Entry(
            valid=True,
            owner=thread,
            tag=line_tag(line),
            offset=line_offset(line),
            count=len(uops),
            uops=tuple(uops),
            uop_parity=tuple(even_parity(uop) for uop in uops),
            tag_parity_ok=True,
        )
        self._check_unique(bank, set_index)
        return way

    def _check_unique(self, bank, set_index):
        seen = set()
        for entry in self.entries[bank][set_index]:
            if entry.valid:
                key = (entry.tag, entry.offset, entry.owner)
                assert key not in seen, "two ways hold one start address and owner"
                seen.add(key)

    def _rank(self, eligible):
        def key(thread):
            level = self.miss_level[thread] if self.miss_priority_enable else 1
            tie = (thread - self.tie_pointer) % THREADS
            return (REDIRECT_FLUSH - self.redirect[thread], level, self.occupancy(thread), tie)
        return sorted(eligible, key=key)

    def allowed_lines(self, thread):
        return min(self.queue_depth - self.occupancy(thread), MAX_PICK_UOPS) // LINE_UOPS

    def _select(self, build_bank):
        """Return (grants as (thread, line, port), bank_conflict) for this S cycle."""
        held = set()
        if self.build_bank_last is not None:
            held.add(self.build_bank_last)
        if build_bank is not None:
            held.add(build_bank)

        eligible = [
            thread for thread in range(THREADS)
            if self.request_buffer[thread]
            and not self.halt[thread]
            and self.thread_enable[thread]
            and self.queue_depth - self.occupancy(thread) >= LINE_UOPS
        ]
        ranked = self._rank(eligible)
        grants = []
        conflict = False
        if not ranked:
            return grants, conflict

        first = ranked[0]
        buffer = self.request_buffer[first]
        head = buffer[0]
        other_redirect = any(self.redirect[thread] != REDIRECT_NONE for thread in ranked[1:])
        if line_bank(head) not in held:
            grants.append((first, head, 0))
            if (self.allowed_lines(first) >= 2
                    and len(buffer) >= 2
                    and line_bank(buffer[1]) != line_bank(head)
                    and line_bank(buffer[1]) not in held
                    and not other_redirect):
                grants.append((first, buffer[1], 1))

        if len(grants) < 2 and len(ranked) > 1:
            second = ranked[1]
            head = self.request_buffer[second][0]
            taken = held | {line_bank(line) for _, line, _ in grants}
            if line_bank(head) in taken:
                conflict = True
            else:
                grants.append((second, head, len(grants)))
        return grants, conflict

    def _pick_drain(self, candidates):
        counts = {thread: len(self.queue[thread]) for thread in candidates if self.queue[thread]}
        if not counts:
            return None
        order = [(self.drain_pointer + k) % THREADS for k in range(THREADS)]
        if self.drain_policy == DRAIN_POLICY_ROUND_ROBIN:
            return next(thread for thread in order if thread in counts)
        full = [thread for thread in order if counts.get(thread, 0) >= RENAME_WIDTH]
        if full:
            return full[0]
        most = max(counts.values())
        return next(thread for thread in order if counts.get(thread, 0) == most)

    def step(self, inputs=None):
        """One core cycle. Everything reads the registers left by the last cycle, and every
        register loads at the end, as at the clock edge."""
        inputs = inputs or Inputs()
        record = CycleRecord(cycle=self.cycle)
        flush = list(inputs.lkp_flush)
        kill = [flush[t] or self.squash[t] for t in range(THREADS)]

        inflight = list(self.inflight)
        queued_delta = [[] for _ in range(THREADS)]

        # rename output register seen this cycle
        taken = self.ren_thread is not None and inputs.ren_ready
        if taken:
            record.taken_thread = self.ren_thread
            record.taken_uops = self.ren_uops

        # Q: compacting write
        for lookup in self.port_stage:
            thread = lookup.thread
            if lookup.epoch != self.epoch[thread] or flush[thread]:
                continue
            queued_delta[thread].extend(lookup.uops[:lookup.count])
            inflight[thread] -= lookup.count
            record.queue_writes.append(lookup)

        # drain into the rename output register
        next_ren_thread, next_ren_uops = self.ren_thread, self.ren_uops
        drained = [0] * THREADS
        if self.ren_thread is None or taken:
            next_ren_thread, next_ren_uops = None, ()
            # The choice ignores the flush, which only cancels the load of a flushed winner
            chosen = self._pick_drain(range(THREADS))
            if chosen is not None and not flush[chosen]:
                count = min(RENAME_WIDTH, len(self.queue[chosen]))
                drained[chosen] = count
                next_ren_thread = chosen
                next_ren_uops = tuple(self.queue[chosen][:count])
                record.drained_thread, record.drained_count = chosen, count
        elif flush[self.ren_thread]:
            next_ren_thread, next_ren_uops = None, ()

        # X: miss decision, oldest first within a thread
        next_port_stage = []
        next_miss_valid = [False] * THREADS
        next_miss_addr = list(self.lkp_miss_addr)
        miss_decided = [False] * THREADS
        hit_uses = []
        parity_invalidate = None
        for lookup in sorted(self.x_stage, key=lambda item: item.port):
            thread = lookup.thread
            if kill[thread] or miss_decided[thread]:
                continue
            parity_bad = self.parity_check_enable and (
                not lookup.tag_parity_ok
                or not all(lookup.uop_parity_ok[:lookup.count]))
            data_parity_bad = self.parity_check_enable and lookup.hit and not all(
                lookup.uop_parity_ok[:lookup.count])
            if not lookup.hit or parity_bad:
                miss_decided[thread] = True
                next_miss_valid[thread] = True
                next_miss_addr[thread] = lookup.line
                record.misses.append(lookup)
                if data_parity_bad and lookup.tag_parity_ok:
                    parity_invalidate = (lookup.bank, line_set(lookup.line), lookup.way)
                continue
            next_port_stage.append(lookup)
            hit_uses.append((self.cycle + 1, lookup.bank, line_set(lookup.line), lookup.way))

        # D: short-line slot return, then on to X
        for lookup in self.d_stage:
            if lookup.hit and lookup.count < LINE_UOPS:
                inflight[lookup.thread] -= LINE_UOPS - lookup.count
        next_x_stage = [lookup for lookup in self.d_stage if not kill[lookup.thread]]

        # C: compare and data read, and the build's read-modify-write
        next_d_stage = []
        for lookup in self.c_stage:
            if kill[lookup.thread]:
                continue
            bank, set_index = lookup.bank, line_set(lookup.line)
            for way, entry in enumerate(self.entries[bank][set_index]):
                if matches(entry, lookup.line, lookup.thread):
                    lookup.hit = True
                    lookup.way = way
                    lookup.count = entry.count
                    lookup.uops = entry.uops
                    lookup.tag_parity_ok = entry.tag_parity_ok
                    lookup.uop_parity_ok = tuple(
                        even_parity(uop) == parity for uop, parity in zip(entry.uops, entry.uop_parity))
                    break
            next_d_stage.append(lookup)

        # T: on to C
        next_c_stage = [lookup for lookup in self.t_stage if not kill[lookup.thread]]

        # registered invalidate cancels that thread's builds
        invalidate_thread = self.invalidate
        build_buffer = list(self.build_buffer)
        build_t, build_c = self.build_t, self.build_c
        if invalidate_thread is not None:
            build_buffer = [build for build in build_buffer if build.thread != invalidate_thread]
            for build in (build_t, build_c):
                if build is not None and build.thread == invalidate_thread:
                    build.cancelled = True

        # S: build grant first, then the two picks
        build_grant = None
        if build_buffer and build_buffer[0].bank != self.build_bank_last:
            build_grant = build_buffer.pop(0)
        record.build_grant = build_grant
        grants, conflict = self._select(build_grant.bank if build_grant else None)
        record.bank_conflict = conflict
        next_t_stage = []
        popped = [0] * THREADS
        next_redirect = list(self.redirect)
        for thread, line, port in grants:
            if kill[thread]:
                continue
            next_t_stage.append(Lookup(thread, line, self.epoch[thread], port, self.cycle))
            inflight[thread] += LINE_UOPS
            popped[thread] += 1
            next_redirect[thread] = REDIRECT_NONE
            record.grants.append((thread, line, port))

        # request buffers and ready
        next_halt = list(self.halt)
        next_epoch = list(self.epoch)
        for thread in range(THREADS):
            buffer = self.request_buffer[thread][popped[thread]:]
            accepted = inputs.lkp_valid[thread] and self.lkp_ready[thread]
            if accepted:
                buffer.append(inputs.lkp_addr[thread])
            if flush[thread]:
                buffer = [inputs.lkp_addr[thread]] if accepted else []
            elif self.squash[thread]:
                buffer = []
            assert len(buffer) <= BUFFER_DEPTH
            self.request_buffer[thread] = buffer

            # A resume in the cycle of the miss decision comes before the report, so the thread
            # still halts. A pending flush redirect stays a flush, even against a grant's clear.
            if inputs.lkp_resume[thread]:
                next_halt[thread] = False
                if self.redirect[thread] == REDIRECT_FLUSH:
                    next_redirect[thread] = REDIRECT_FLUSH
                else:
                    next_redirect[thread] = REDIRECT_RESUME
            if miss_decided[thread]:
                next_halt[thread] = True
            if flush[thread]:
                next_halt[thread] = False
                next_redirect[thread] = REDIRECT_FLUSH
                next_epoch[thread] = (self.epoch[thread] + 1) % EPOCH_MODULO
            if flush[thread] or self.squash[thread]:
                inflight[thread] = 0

        # queues
        for thread in range(THREADS):
            if flush[thread]:
                self.queue[thread] = []
                continue
            self.queue[thread] = self.queue[thread][drained[thread]:] + queued_delta[thread]
            assert len(self.queue[thread]) <= self.queue_depth, "queue overflow"

        # arrays: invalidate, parity invalidate, then the build write
        if invalidate_thread is not None:
            for bank in range(BANKS):
                for ways in self.entries[bank]:
                    for entry in ways:
                        if entry.owner == invalidate_thread:
                            entry.valid = False
        if self.parity_invalidate is not None:
            bank, set_index, way = self.parity_invalidate
            self.entries[bank][set_index][way].valid = False
        build_uses = []
        if build_c is not None and not build_c.cancelled:
            bank, set_index = build_c.bank, line_set(build_c.line)
            uses = self._uses_ahead_of_build(bank, set_index)
            way = self._write_line(build_c.line, build_c.thread, build_c.uops, uses)
            build_uses.append((self.cycle + 3, bank, set_index, way))

        # pseudo-LRU uses land three cycles after their compares
        landed_banks = set()
        for landing, bank, set_index, way in self.plru_uses:
            if landing == self.cycle:
                assert bank not in landed_banks, "two pseudo-LRU uses of one bank land in one cycle"
                landed_banks.add(bank)
                self.plru[bank].touch(set_index, way)
        self.plru_uses = [use for use in self.plru_uses if use[0] > self.cycle] + hit_uses + build_uses

        # build buffer push and ready
        if inputs.bld_valid and self.bld_ready:
            uops = tuple(inputs.bld_uops) or default_uops(inputs.bld_addr)
            assert 1 <= len(uops) <= LINE_UOPS
            build_buffer.append(Build(inputs.bld_thread, inputs.bld_addr, uops))
        assert len(build_buffer) <= BUILD_DEPTH
        self.build_buffer = build_buffer
        self.bld_ready = len(build_buffer) < BUILD_DEPTH

        # register everything
        self.build_c = build_t
        self.build_t = build_grant
        self.build_bank_last = build_grant.bank if build_grant else None
        self.invalidate = inputs.lsu_inv_thread if inputs.lsu_inv_valid else None
        self.parity_invalidate = parity_invalidate

        self.port_stage = next_port_stage
        self.x_stage = next_x_stage
        self.d_stage = next_d_stage
        self.c_stage = next_c_stage
        self.t_stage = next_t_stage

        if next_ren_thread is not None and drained[next_ren_thread]:
            self.drain_pointer = (next_ren_thread + 1) % THREADS
        self.ren_thread, self.ren_uops = next_ren_thread, next_ren_uops

        self.squash = miss_decided
        self.lkp_miss_valid = next_miss_valid
        self.lkp_miss_addr = next_miss_addr
        self.inflight = inflight
        self.halt = next_halt
        self.redirect = next_redirect
        self.epoch = next_epoch
        self.miss_level = [
            3 if inputs.lsu_l2_miss[t] else 2 if inputs.lsu_l1_miss[t] else 1 for t in range(THREADS)]
        self.lkp_ready = [
            not self.halt[t] and len(self.request_buffer[t]) < BUFFER_DEPTH for t in range(THREADS)]
        self.tie_pointer = (self.tie_pointer + 1) % THREADS

        for thread in range(THREADS):
            assert self.inflight[thread] >= 0
            occupancy = self.occupancy(thread)
            assert occupancy <= self.queue_depth, "occupancy above QUEUE_DEPTH"
            self.max_occupancy = max(self.max_occupancy, occupancy)

        self.cycle += 1
        return record
