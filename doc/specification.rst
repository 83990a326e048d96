===========================
Razgrad-UOC specification
===========================

Razgrad-UOC is the micro-op cache of a four-thread server core together with
the per-thread micro-op queues that feed rename. Each cycle it picks up to
two threads, looks their next lines up in four banks, and writes the hits
into per-thread queues, from which one thread drains up to six micro-ops a
cycle to rename. The decoders fill the cache through a build port, the
load-store unit can clear one thread's lines, and AHB-Lite reaches
configuration and event counters. The core's L2 instruction fill bus passes
through the block in two flop stages.

The block runs at 850 MHz in ASAP7 and ships 64 times per die, once in each
core. It is laid out flat as one level, ``razgrad_uoc``, with eight SRAM
macros and about 67,000 standard cells from synthesis, against the 50,000
of the requirements (section Planned size). A hardened bank would add abstracts,
flat timing and a second ECO for no gain at this size.

What is seen at the ports, with every cycle count and ordering rule that
verification needs, is in the Razgrad-UOC interface specification. This
document explains how the block produces it.

Organization
============

A line is named by its start address, the 48-bit fetch address of its first
instruction. Bits 4:0 are the entry offset within the 32-byte window, bits
6:5 choose the bank, bits 12:7 the set and bits 47:13 are the tag. For
example start address ``0x2460`` is bank 3, set 8, tag 1, offset 0, and
``0x2470`` is a different line in the same bank and set, with offset 16.
Consecutive 32-byte windows sit in different banks.

A lookup hits only the line built from its own start address. A branch into
the middle of a window therefore misses on the line built from the window's
start and gets a line of its own, and a window that decodes to more than four
micro-ops is held as two or more lines. With the 43-bit window address that
the plan used, such a branch hit the line built from the window's start and
delivered micro-ops from before the branch target.

===============================  ==================================================
Item                             Size
===============================  ==================================================
threads, banks, ways, sets       4, 4, 4, 64
tag array, per bank              ``fakeram7_64x256``, row = set, four 64-bit entries
data array, per bank             ``fakeram7_256x256``, row = {set, way}, one line
line                             four 64-bit micro-ops, 4,096 micro-ops in all
valid, owner, replacement        flops, 1,024 valid bits, 2,048 owner bits,
                                 64 x 3 pseudo-LRU bits per bank
request buffer, per thread       4 start addresses
build buffer                     2 builds
micro-op queue, per thread       ``QUEUE_DEPTH`` = 12 entries in flops, legal 12 to 24
===============================  ==================================================

Way *w*'s tag entry sits at ``[64*w +: 64]`` of the tag row.

=======  =====================================================
Bits     Field
=======  =====================================================
34:0     tag
37:35    micro-op count, 1 to 4
41:38    even parity of micro-op 0 to 3, one bit each
42       even parity over bits 37:0 and 47:43
47:43    entry offset, bits 4:0 of the start address
63:48    zero
=======  =====================================================

Micro-op *i* of a line sits at ``[64*i +: 64]`` of the data row. An even
parity bit is the XOR of the bits it covers. The macros have no write mask,
so every tag write is a read-modify-write of the whole row.

Valid and owner bits live in flops so that a thread invalidate takes one
cycle. A line hits only for the thread that owns it, so two threads running
the same code hold separate copies. This keeps a thread invalidate exact.

Each set has a tree pseudo-LRU of three bits. Bit 0 points at the half that
is the next victim (0 for ways 0 and 1, 1 for ways 2 and 3), bit 1 at the way
within ways 0 and 1, and bit 2 within ways 2 and 3. A use of way *w* points
bit 0 at the other half and the bit of *w*'s half at the other way of that
half. The bits reset to zero, so the first victim of a full set is way 0.
From reset, a use of way 0 makes way 2 the victim, and a further use of way 2
makes way 1 the victim.

Pipeline
========

A request presented in cycle 0 and picked at its first chance runs as
follows.

=====  =====  ===================================================  ==============================
Stage  Cycle  Work                                                 Registered in
=====  =====  ===================================================  ==============================
R      0      request presented at ``lkp_*``                       thread request buffer
S      1      selection, line count, bank grant, occupancy         grant register, one per bank
T      2      tag macro read, the grant register driving the       tag macro
              address
C      3      tag, owner and valid compare, way select, data       data macro, short-line count
              address
D      4      data macro read, micro-op parity check, short-line   bank read register
              slots returned
X      5      crossbar to ports 0 and 1, miss decision             port and miss registers
Q      6      compacting write of up to eight micro-ops            queue flops
=====  =====  ===================================================  ==============================

Both macros sample the address at a rising edge and give the data after it,
so the tag row read at the end of T is compared in C, and the data row read
at the end of C is registered at the end of D.

Every cycle count of the design follows from this table.

* The micro-ops are in the queue at the end of cycle 6, 7 cycles after the
  request was presented. The drain reads them in cycle 7 and rename sees
  them in cycle 8.
* A miss is decided in X (cycle 5) and registered, so ``lkp_miss_valid``
  is high in cycle 6. The halt is set at the end of cycle 5, and in cycle 6
  the thread's lookups in T to X are killed and its request buffer emptied.
* A short line's unused slots are registered at the end of C and subtracted
  at the end of D. Taking them from the tag macro's output directly would put
  the macro's clock-to-output in the one-cycle occupancy loop.
* A build picked in S reads the tag row at the end of T and writes the tag
  and data rows at the end of C. A lookup picked in the build's S cycle would
  read the tag row on the same edge as the build, and one picked in the next
  cycle on the edge of the build's write, so the bank takes no lookup in
  those two cycles. A lookup picked before the build's S cycle reads the old
  tag and data rows, because its data read comes before the build's write.
  One picked two or more cycles after sees the new line.
* A thread invalidate presented in cycle *n* is registered and clears valid
  bits at the end of cycle *n* + 1. A lookup compares in C two cycles after
  its pick, so lookups picked in cycle *n* - 1 or earlier use the old valid
  bits.
* A parity miss decided in X clears the line's valid bit at the end of the
  next cycle, from a register.
* The pseudo-LRU use of a delivered hit is written at the end of the cycle
  after X, three cycles after its compare, from a register in the miss unit.
  A build's valid and owner bits are written at the end of D, and its
  pseudo-LRU use is held back in two registers so that it too lands three
  cycles after its compare. The uses of a bank therefore land one a cycle, in
  the order of their compares. All these updates are later than the compare
  that decided them because the compare in C already uses the macro's slow
  clock-to-output. Bypasses at T and C make every compare and way choice see
  the state as if the update had landed at once, so the late write is not
  visible at the ports. For a build's way choice that includes the hits still
  in D and X (section Builds).
* The micro-op parity of the data row is checked in D, straight after the
  macro, and travels to X as one bit. Checked after the crossbar it would
  add about 300 ps to X.

Selection
=========

Selection in S works on registered state only: the first two entries of each
request buffer, each thread's queued count and in-flight slots, the halt,
redirect and miss-level registers, the build bank-busy bits and the rotating
tie-break pointer. It must finish in one cycle, because occupancy feeds back
every cycle, and the registered grant then fans out to eight macro address
ports. We keep one copy of the grant register per bank for that fan-out.

The rule itself (eligibility, ranking, picks and port order) is given in the
interface specification, section Picks. The reasoning behind it is as
follows.

* Only eligible threads are ranked, so a full or halted thread never uses up
  a pick. Eligibility asks for room for a whole line, since every granted line
  reserves four slots.
* The miss level follows the multiple-fetch-priority policy (An Instruction
  Fetch Policy Based on Multiple Fetch Priorities for SMT Processors, section
  3). A thread is level 1 with no outstanding miss, level 2 with an
  outstanding L1 data miss and level 3 with an L2 miss, and threads of one
  level are then ordered by their queue count. Where the paper keeps miss
  counters per thread, the load-store unit gives us the two levels directly.
* The line count of a pick is capped by the instantaneous-IPC policy (An
  Instantaneous IPC Based Instruction Fetch Policy for SMT Processors,
  section 4.2), whose hardware form caps a thread's fetch at min(free
  queue entries, fetch width). With our width of eight micro-ops and lines
  of four, this is min(``QUEUE_DEPTH`` - occupancy, 8) / 4 lines, rounded
  down, which is 1 or 2 for an eligible thread. The cap uses every queue
  entry.
* A pending redirect ranks a thread that was just flushed or resumed above
  all others, so its first request meets the 7-cycle bound that the front
  end's redirect timing assumes. A redirect stays pending until the thread's
  next grant, so a resumed thread without room keeps it for a while. With a
  single redirect bit such a thread could later rank above a freshly flushed
  one with a worse miss level and take two lines, which put the flushed
  thread's first line one cycle late (8 cycles) with no bank conflict. We
  therefore keep the kind of the redirect, rank a flush above a resume, and
  let the first pick take only one line while another eligible thread has a
  redirect pending. Two redirected threads are then picked together.
* A build wins its bank and holds it for its S cycle and the next. A first
  pick whose head bank is held by a build waits, and the second pick is still
  tried, so a build costs at most one of the two lines.

The tie-break pointer advances by one every cycle, whatever was picked, to
keep its logic off the critical path.

A flush in cycle *n* (``lkp_flush[t]`` arrives 470 ps into the cycle) kills
thread *t*'s grant of that cycle at the grant register's load enable rather
than inside the ranking. The other pick is not redone, so the bank stays idle
for a cycle.

Occupancy
=========

Each thread keeps two registered counts, ``queued`` (micro-ops in its queue)
and ``inflight`` (slots reserved by its live lines). Occupancy is their sum
and never exceeds ``QUEUE_DEPTH``, which an assertion checks.

============================  ===========  =========================================
Event                         When         Change
============================  ===========  =========================================
line granted                  end of S     ``inflight`` + 4
short line (count *c* < 4)    end of D     ``inflight`` - (4 - *c*)
queue write of *c* micro-ops  end of Q     ``inflight`` - *c*, ``queued`` + *c*
drain of *d* micro-ops        load of the  ``queued`` - *d*
                              rename
                              register
squash after a miss           end of the   ``inflight`` = 0
                              cycle after
                              X
flush of the thread           end of the   ``inflight`` = 0, ``queued`` = 0
                              flush cycle
============================  ===========  =========================================

Clearing ``inflight`` to zero returns the reservations of every killed
lookup at once, and a killed lookup sends no later return. For example, a
thread with a 3-micro-op line granted in cycle 1 holds 4 slots in cycles 2 to
4, 3 slots in cycles 5 and 6, and 3 queued micro-ops from cycle 7. A clear
takes priority over every other change in the same cycle, so a short-line
return or grant that meets a flush or squash is dropped. The squash clears
``inflight`` in the cycle after X because the halt, set at the end of X,
stops further grants, and the only live lines of the thread left then are
older ones being written at Q.

The plan gave a missing line's four slots back at X, with no clear. For a
short line whose unused slots had already come back in D, that returned them
twice. With rename stalled and 12 micro-ops queued, a one-micro-op line that
fails its parity check would leave occupancy at 9 against a true 12, and
after the rebuild a full line could be granted into a queue without room for
it. The clear to zero returns exactly what is still
reserved, so a short line that misses or is squashed is counted once.

Misses, squash, halt and resume
===============================

Every miss is decided at X, with the tag result carried from C, so tag misses
and parity misses of one thread come out in age order. A lookup misses when no
valid way holds its tag for its thread, when the matching way fails its tag
parity, or when a micro-op below the line's count fails its parity. The two
parity checks are off when CONTROL[5] is 0.

For each thread the miss unit looks at port 0, then port 1. The oldest
missing line wins. Port 1 of the same thread is dropped, and the miss is
registered at the end of X into ``lkp_miss_valid``, ``lkp_miss_addr`` and the
thread's squash bit. The halt is set from the combinational decision at the
end of X, so the pick in the next cycle already passes the thread over. In
that next cycle the squash kills the thread's lookups in T to X as each stage
register loads and empties its request buffer. Up to two threads miss in one
cycle, each on its own outputs.

Emptying the buffer keeps the thread's order. Requests buffered behind the
missed line would otherwise be looked up as soon as the thread resumes, ahead
of the missed line presented again, and their micro-ops would reach rename
first. While the thread is halted ``lkp_ready`` is low, and after the resume
the front end presents the missed line and every later line again.

A micro-op parity error clears the way's valid bit in the cycle after X.
With two ports there can be two such clears in one cycle, always in
different banks. A tag parity failure leaves the valid bit alone. The tag and
owner still match, so the rebuild of that line lands in the same way and
rewrites the entry.

``lkp_resume[t]`` clears the halt at the end of the cycle it arrives and sets
a resume redirect. The queue holds only micro-ops older than the miss, so it
is kept. A killed or squashed lookup reports no miss, squashes nothing and
updates no replacement state.

Flush and epoch
===============

``lkp_flush[t]`` is the redirect. At the end of the flush cycle it empties
the thread's request buffer (keeping a request accepted in the same cycle)
and queue, kills its grant in S and its lookups in T to X, drops its Q write,
withdraws its slots from the rename output register unless rename takes them
in that cycle, clears occupancy and the halt, sets a flush redirect and
increments the thread's 3-bit epoch.

Each lookup carries the epoch of its grant. Q writes a port only when the
epochs match and the thread is not being flushed in that cycle, which is
the condition

``port_write[p] = port_valid[p] & (port_epoch[p] == epoch[port_thread[p]]) & !lkp_flush[port_thread[p]]``

computed once in the top level for the queues and the thread state. The kill
already drops every such lookup, so the epoch is a second guard, and an
assertion checks that it never catches one.

A flush wins over a halt and over a miss decided in the same cycle. The kill
reaches the miss unit at X, so the killed line reports nothing.

Builds
======

A build is a read-modify-write of one bank. It is picked in S, reads the tag
row in T, and in C chooses its way and writes both rows. The way is, in
order of preference:

1. the valid way whose entry matches its tag, offset and owner, so a line never
   sits in two ways
2. else the lowest invalid way
3. else the pseudo-LRU victim

It writes the chosen entry with the tag, count and parity bits that it
computes, rewrites the other three entries of the row as read, writes the
data row, sets the way's valid and owner bits and updates the pseudo-LRU
bits. The pseudo-LRU bits follow the uses of delivered hits and builds in the
order of their compares, at any spacing. For example, with the bits at 000, a
hit on way 0 followed one cycle later by a build of another line in the same
set gives the victim way 2, and a build that rewrites way 3 leaves the bits
at victim way 1.

A build's way choice counts every hit of its set that compared before it and
was not dropped before the build's C cycle. A hit that compared one or two
cycles earlier is still in D or X then, where a flush, a squash behind an
older miss of its thread or a parity miss can still drop it. Such a hit has
steered that one choice as if it were delivered, but its use never reaches
the bits. Waiting for the drop decision would put the kill input and the miss
unit in front of the macro write in C.

When a build sets a valid bit on the edge that
a parity clear or an invalidate of another thread would clear it, the build
wins, since the way then holds a new line.

The build buffer holds two builds, and ``bld_ready`` is registered from its
count. Builds win their bank over lookups, and a bank takes no lookup and no
other build in a build's S cycle and the next, so two builds of one bank are
at least two cycles apart. Builds of different banks can go in consecutive
cycles. An assertion checks that at most one valid way of a set matches a tag
and owner.

Thread invalidate
=================

``lsu_inv_valid`` and ``lsu_inv_thread`` presented in cycle *n* are
registered, and at the end of cycle *n* + 1 every valid bit whose owner is
that thread is cleared. Every build of the thread that is in the build
buffer, being picked or in the bank pipeline during cycle *n* + 1 is
cancelled. A cancelled
build in C holds the macros' write enables low, so it writes nothing and
sets no valid bit. A build accepted in cycle *n* + 1 is kept.

Queues and drain
================

Each thread's queue holds ``QUEUE_DEPTH`` micro-ops in flops. The depth is 12,
set by the size rule of the plan: the legal depth from 12 to 24 whose
netlist comes nearest the planned size, as long as the reference model keeps
the four-thread hit workload at 5 micro-ops per cycle or more. Every extra row
of four entries costs each queue about 1,000 cells, so 12 is nearest, and the
model gives 5.45 micro-ops per cycle there (section Throughput study).

Depth 12 leaves three rows of four entries, and the queue's 5-bit pointers and
2-bit row indices can name states past the last entry that reset never
reaches. In those states the first RTL read outside its entry array, so a
proof that starts from free register values found an unknown value there and
gave no verdict (17,476 points undecided). The read side now covers every row
that a row index can name, and rows past the last read as zero. The
synthesized netlist is then proved equal to the RTL in 36 s. For a while the
design had gone back to depth 16 for that proof alone. That was the wrong
fix, because the depth follows the design's needs and a check that can't
decide is mended at its cause.

Q writes up to eight micro-ops, port 0's count then port 1's, and the two
ports may go to one thread or to two. The organization of the queue is free, as long as it
gives the drain the six oldest entries in order, keeps a registered count,
and asserts that it never overflows.

The drain loads the rename output register (``ren_valid``, ``ren_thread``,
``ren_uops``) when it is empty or taken in that cycle. It takes
min(6, ``queued``) micro-ops from one thread, round robin among threads with
at least six queued micro-ops, or else the thread with the most, with ties by
the same round robin. The pointer moves to the thread after the one served.
Preferring full loads keeps rename fed at six a cycle when two threads are
busy. The reference model measures the policy.

``ren_ready`` arrives 640 ps into the cycle and is the latest input that
reaches a large fan-out: the load enable of 392 output flops and the drain
count of the queue. We use it only as a late select, after the drain choice
has been made from registered counts. For the same reason a flush does not
change the drain's choice. If the chosen thread is flushed, the load is
suppressed and the register stays empty for one cycle.

Planned size
============

The requirements estimate 50,000 standard cells. The plan corrected that to
its trial synthesis at the depth the size rule picks, about 65,600 cells at
depth 12. Synthesis of the present RTL gives 65,837 cells, 14,730 of them
registers, in 26,761 um2 (the units' own report, ``units.txt`` in the
synthesis folder):

=========================  ======  =====  =========  ==========
Unit                       Count   Cells  Registers  Cells, all
=========================  ======  =====  =========  ==========
bank                       4       7,706  1,697      30,823
micro-op queue             4       4,524  783        18,097
request buffer             4       844    200        3,378
selector                   1       2,644  535        2,644
build buffer               1       2,201  621        2,201
miss unit                  1       2,102  772        2,102
drain                      1       1,663  394        1,663
crossbar                   1       1,325  0          1,325
fill stage                 1       1,256  1,250      1,256
counters                   1       1,215  271        1,215
thread state               1       509    52         509
configuration, AHB, rest   1       624    115        624
total                                     14,730     65,837
=========================  ======  =====  =========  ==========

The block is 16,000 cells, a third, above the requirements' figure, and 200
above the plan's. Most of the difference sits in flops that the first estimate
did not count. Each bank keeps 256 valid bits, 512 owner bits and 192
pseudo-LRU bits in flops (960 of its 1,697 registers) so that a thread
invalidate takes one cycle, and its pipeline registers, tag compare and
parity trees make up the rest of its 7,700 cells. The queues hold 4 x 12 micro-ops of 64 bits in
flops with their write rotation and six-wide read rotation. The fill bus
passes 625 bits through two flop stages without logic. The depth cannot take
the block below the plan's size, because the queues at the smallest legal
depth are already in the table. Scan, the clock tree, repair, taps and fill
add to the count in the layout (section Floorplan).

Fill bus
========

The 625-bit fill bus (``fill_in_valid``, 512 data, 48 address and 64 ECC
bits) is neither checked nor altered. Stage 1 loads it at the end of cycle
0 and stage 2 at the end of cycle 1, and ``fill_out_*`` is the stage 2
register. The data flops of each stage are clock-gated by that stage's input
valid bit, and the two valid flops are reset by the core reset.

Configuration, counters and the crossing
========================================

CONTROL lives on the fabric side and is sent to a core copy, and counter
reads come back as a snapshot. Both use one request and acknowledge channel
between the ``hclk`` and ``clk`` domains.

The fabric side holds a request toggle and a payload register: a kind
(configuration or counter read), a counter index of three bits and the seven
CONTROL bits. It starts a transfer by loading the payload and inverting the
toggle on the same edge. The core side passes the toggle through a two-flop
synchronizer, and when the synchronized toggle differs from its acknowledge
toggle it either loads its copy of CONTROL from the payload or loads the
snapshot register from the indexed counter, and sets the acknowledge toggle
equal to the synchronized request. The acknowledge crosses back through a
second synchronizer. A transfer is in flight while the request toggle
differs from the synchronized acknowledge, and the snapshot is captured on
the fabric side once they are equal.

Because the acknowledge copies the request instead of inverting itself, the
channel recovers from either reset alone. After a core reset the core side
sees any outstanding request as new and answers it. A fabric reset with no
transfer in flight returns the request toggle to zero and the payload to a
configuration transfer of the defaults. If the core's acknowledge is one at
that time, the core side sees a new request, applies the defaults and
answers, and the fabric side waits for that answer before it starts its own
transfer. Neither side can take a stale acknowledge for a new transfer.

A fabric reset that finds a transfer in flight to a running core leaves the
toggle and the payload alone, and the defaults, already marked pending, go
out once that transfer is answered. Changing them on the reset edge would let
the core, which may still be capturing the old payload one or two ``clk``
edges later, take a mix of old and new bits.

While the fabric side sees the core in reset, it drops the toggle to zero
and loads the payload with a configuration transfer of the defaults, the
same request that a fabric reset leaves, and starts nothing else. The core's
acknowledge holds through the core reset. If it was left at one, the core
takes the dropped toggle as a new request when it leaves reset, loads 0x7F,
the value that its reset already gave it, and answers. It therefore runs on
the defaults until the fabric side sends its copy again, and never loads the
payload of a transfer from before the reset. A counter read that was waiting
has ended in ERROR by then, and the snapshot is not loaded. A fabric reset
before the fabric side sees the core leave reset leaves the same request, so
it is harmless. At power-up both resets are asserted, so the fabric reset
acts at once and the channel starts in a defined state.

The fabric side starts a transfer whenever none is in flight and the core
is not seen in reset. A pending
CONTROL update goes first, so a counter read always follows a CONTROL write
that preceded it. An update is pending after a CONTROL write, after a fabric
reset and when the synchronized core-in-reset flag falls. It is cleared when
its transfer starts, and that transfer carries the fabric copy as it is
then, so the core ends on the latest value.

The core-in-reset flag is the inverted output of the core reset synchronizer,
synchronized into ``hclk``. While it is high, a CONTROL write or a counter
read gets ERROR and a counter read that is waiting ends in ERROR.

The payload and the snapshot are held stable while the toggles cross. Every
crossing path, the core-in-reset flag included, has a maximum delay of one
core period. The payload is stable at least two core cycles before the core side
uses it, and the snapshot at least one fabric cycle before it is captured.

The eight event counters in the core count as the interface specification,
section AHB-Lite slave, lists, while CONTROL[6] is 1. They clear with the
core reset.

Clocks
======

=======  ========  ============  ===========  ======================================
Clock    Mode      Period        Setup, hold  Sinks
                                 uncertainty
=======  ========  ============  ===========  ======================================
clk      func      1,176 ps      35, 8 ps     about 14,400 flops, 8 macros
hclk     func      2,500 ps      75, 8 ps     about 120 flops in the west strip
clk      shift     10 ns         35, 8 ps
hclk     shift     10 ns         75, 8 ps
=======  ========  ============  ===========  ======================================

The core clock is a quarter of the 3.4 GHz memory clock, the fixed
core-to-memory ratio. The two clocks are asynchronous, and the SDC names them
after their ports. Timing closes at SS, 0.63 V, 100 C with 5% OCV, and hold
also at FF.

Every crossing and asynchronous input has a maximum delay of one core period,
1,176 ps, instead of a false path, so the stable-data assumption above is
checked by timing. The reset inputs are asynchronous to both clocks.

The speed grade runs ``clk`` at 1,000 ps in ``func`` and keeps everything else
in the table. One SDC serves every build: it takes the core period from
``CORE_PERIOD`` (1,176 ps when unset), and the crossing bounds follow it, so
they are 1,000 ps in the grade. The port budgets stay in ps, because the
neighbours' own delays do not shrink with the clock.

Resets
======

``rst_n`` and ``hresetn`` are active low and may fall at any time. Each
passes through a reset synchronizer (``uoc_reset_sync``) in its own domain.
Its first flop clears asynchronously and its second is a plain flop, so the
synchronized reset is asserted at the first clock edge after the input falls
and released at the second edge after it rises. Every other flop takes its
reset synchronously from the synchronized reset, because the kit's scan flops
have no asynchronous reset. Data-path flops that need no reset have none. The
synchronizer's output is ORed with ``scan_en``, so shifting never resets the
logic.

The synchronized reset changes only at clock edges and is timed as an
ordinary path of its clock, to every register and to the enable of every
clock gate it reaches. All of them therefore enter reset at one edge. A reset
that fell in the middle of a cycle could reach a clock gate's latch in its
setup window, or two registers that must agree (a valid bit and its data,
the acknowledge toggle and the snapshot) on different sides of an edge. The
second flop samples the first one's asynchronous fall, and the slack of the
reset's paths is its settling time.

``lkp_ready`` and ``bld_ready`` are registered and also ANDed with the
synchronized core reset and with a second synchronizer of ``rst_n``, whose
two flops both clear asynchronously. They fall as soon as ``rst_n`` is
asserted, so no transfer is accepted while the logic behind them is in reset
or about to enter it.

A core reset alone clears the valid bits (and the pseudo-LRU bits), the
request buffers, the build buffer, the queues, the thread state, the miss
registers, the rename output register, the fill valid flops, the counters
and the core copy of CONTROL, which returns to 0x7F. The fabric side keeps
running, answers with ERROR what needs the core, and sends CONTROL again when
the core leaves reset.

A fabric reset alone returns CONTROL to 0x7F and marks it pending, and the
defaults reach the core through the channel, after any transfer that was in
flight. The core keeps running on its old copy until they arrive.

What each reset does at the ports, and when each port accepts its first
transfer, is in the interface specification, section Resets.

Modes and scan
==============

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
and ``scan_en`` is 1. Scan is full. The flow stitches 32 chains by location,
each in one clock domain. Chains 0 to 30 share the ``clk`` flops, about 500
each, and chain 31 holds the ``hclk`` flops (65), so a load takes about 5 us at
100 MHz.

``scan_en`` forces every clock gate on through its test enable. The reset
synchronizers' first flops and both flops of the core's second chain clear
asynchronously, have no scan equivalent and stay out of the chains. The
synchronizers' second flops are plain and sit on the chains, and while
``scan_en`` is 1 the OR behind them keeps the internal resets inactive
whatever they shift. No chain ends on the first stage of a synchronizer.
In the RTL ``scan_out`` is tied low and ``scan_in`` is unused until the flow
stitches the chains.

Partition
=========

The RTL has one module per file, all under ``rtl/`` with the prefix
``uoc_``, and the top level ``razgrad_uoc`` connects them. Constants are in
``uoc_pkg``.

=======================  ======  =====================================================
Module                   Count   Contents
=======================  ======  =====================================================
``uoc_request_buffer``   4       four-line request buffer and ``lkp_ready``
``uoc_selector``         1       eligibility, ranking, picks, bank and build grants,
                                 grant registers
``uoc_thread_state``     1       in-flight slots, halt, redirect, epoch, miss level
``uoc_build_buffer``     1       two-entry build buffer and ``bld_ready``
``uoc_bank``             4       tag and data macros, valid, owner and pseudo-LRU
                                 flops, compare, build read-modify-write, bank read
                                 register
``uoc_crossbar``         1       pair-level and port-level multiplexers
``uoc_miss_unit``        1       miss decision, port and miss registers (the parity
                                 checks sit in each bank's D stage)
``uoc_queue``            4       micro-op queue
``uoc_drain``            1       drain choice and rename output register
``uoc_fill_stage``       1       two fill bus stages with gated data
``uoc_ahb_slave``        1       AHB-Lite, fabric CONTROL, request side of the channel
``uoc_config_core``      1       acknowledge side, core CONTROL, snapshot register
``uoc_counters``         1       event counters
``uoc_tag_sram``,        4 each  wrappers of the tag and data macros
``uoc_data_sram``
``uoc_clock_gate``       2       wrapper of the kit's LVT clock gate
``uoc_sync``             3       two-flop synchronizer
``uoc_reset_sync``       2       reset synchronizer
=======================  ======  =====================================================

The macros ship no usable simulation model at this size, so ``rtl/sram/``
holds our own behavioural models under the macro names. On a rising edge
with ``ce_in`` high they write the row when ``we_in`` is high and otherwise
read it into ``rd_out``, which holds in every other cycle. The design never
uses ``rd_out`` after a write or an idle cycle.

Floorplan
=========

The four data macros take 4 x 33.25 x 84.0 = 11,172 um2 and the four tag
macros 4 x 33.25 x 46.8 = 6,224 um2, 17,396 um2 together. We estimate about
14,500 flops, most of them in the queues (4,096), the valid, owner and
pseudo-LRU bits (3,840), the bank read registers and the fill stages. As scan
flops of 0.36 um2 they take about 5,300 um2, and with the logic, clock tree
and repair the standard cells come to about 9,000 um2. This is an estimate
until trial synthesis. At 53% utilization, macros included, the core needs
(17,396 + 9,000) / 0.53 = 49,800 um2, and a 2:1 rectangle of that area is
315.6 by 157.8 um. We use 316 by 158 um (52.9%). The outline is fixed at RTL
freeze from the trial numbers.

Synthesis came out larger than this estimate, so the die was sized from the
netlist of the RTL freeze at 53% utilization with the macros and a 2:1
aspect. At depth 12 that gave 333.18 by 166.59 um, and the columns below keep
their order and widen with it. Every build of the repaired RTL takes that
outline and its 2,531 signal pins from the released abstract
(``views/frozen``), so the block keeps its place in the core's floorplan. The layout of run route-12, which release 1.0 (run
route-15) rebuilt to the same DEF, holds 84,438 placed
cells besides taps and fill (67,030 from synthesis, plus the clock tree and
repair buffers) in 12,372 um2, 56% of the core with the macros.

From west to east the core is cut into five columns. The table gives the
plan's widths at the trial size, and section As built below gives those of
the layout that ships.

===================  =====  ==========================================================
Column               Width  Contents
===================  =====  ==========================================================
west strip           20 um  request buffers, miss registers, AHB-Lite, configuration,
                            counters, reset synchronizers
bank pair 0 and 1    92 um  D0 mirrored (pins east), 25 um channel, D1 (pins west),
                            T0 and T1 above their data macros
centre channel       40 um  fill stage 1 in the south half and stage 2 in the north
                            half, selector, thread state, grant registers
bank pair 2 and 3    92 um  as pair 0 and 1
east region          72 um  port multiplexers, port registers, four queues, drain,
                            rename and load-store registers
===================  =====  ==========================================================

A pair is 33.25 + 25 + 33.25 = 91.5 um wide, and the columns add up to 316
um. Both macros of a pair face their pins into the channel, where the bank
logic sits: the bank read and C-stage registers, the valid, owner and
pseudo-LRU flops, the compare and the pair-level multiplexer. That is about
2,600 flops per pair, roughly 1,400 um2 with their logic, in a channel of
25 x 130.8 = 3,270 um2, so the channel fills to about 45%.

The data macros sit flush with the south core edge and the tags directly
above them, with a placement blockage in the gap between them, so each macro
column leaves no short rows. The macros take 84.0 + 46.8 = 130.8 um of the
158 um height, and with a 2 um halo above the tags about 25 um of rows remain
along the north edge. They hold the build buffer and the build input
registers next to the ``bld_`` pins.

The read buses leave each pair channel after the pair-level multiplexer, as
two 256-bit buses per pair, and run east. Over the macros they use M6,
because the macros block M1 to M4. At the M6 pitch of 64 nm a macro column
130.8 um high offers about 2,040 tracks. Pair 0 and 1 sends 512 wires over
D1 and T1 (25%), and over D3 and T3 both pairs' 1,024 wires cross (50%). In
the channels they use M4. The selector sits in the centre channel so that
the grant wires to the two pair channels have the same length.

The fill bus runs straight up the centre channel on M5 and M7. The channel
offers 833 M5 and 625 M7 tracks, so the 625 wires take about 43% of them. Its
pins sit in a 40 um window of the south and north edges over the channel,
on every second track of M5 and M7, which gives 416 + 312 = 728 sites for
625 pins on each edge.

=====  =====  ===================================================================
Edge   Pins   Ports
=====  =====  ===================================================================
west   526    ``lkp_*``, AHB-Lite, clocks and resets, scan
north  931    ``fill_out_*`` in the centre window, ``bld_*`` along the rest
east   404    ``ren_*``, ``lsu_*``
south  625    ``fill_in_*`` in the centre window
=====  =====  ===================================================================

Signals use M1 to M7, and M8 and M9 carry power only.

As built
--------

Release 1.0 has the wider die, and the floorplan check (``make layout-check``)
measures its columns between the core edges and the outlines of the placed
macros. Given the routed DEF as well (``--routed-def``), it counts the wires
that cross each channel from south to north and each macro column from west to
east. A wire is counted where a straight routed segment crosses a line drawn
across the channel or column. The lines are 1 um apart, and in a channel they
run from the data macros' south edge to the tops of the tags (2.16 to
133.20 um). The figures below come from release 1.0: the placed and routed DEF
of run route-15, and the routed DEF of run eco-5, which keeps the frozen
floorplan.

====================  =====  =========  =====
Column                Plan   As built   Cells
====================  =====  =========  =====
west strip            20     22.03      25.2%
bank pair 0 and 1     92     91.57
pair channel 0 and 1  25     25.07      40.1%
centre channel        40     44.08      29.1%
bank pair 2 and 3     92     91.57
pair channel 2 and 3  25     25.07      31.3%
east region           72     79.61      35.6%
core                  316    328.86
====================  =====  =========  =====

Widths are in um. Every macro column is 33.25 um wide, and the core keeps
2.16 um from each die edge. Cells is the standard cell area, taps included,
over the column's area from 2.16 to 133.20 um, on the placed DEF before the
clock tree. The pair channels come out at 40% and 31% against the plan's
estimate of 45%.

=====================  =======  ==============  ==============  ====================================
Region                 Planned  Nets a line,    Nets a line,    Busiest line on route-15, wires
                                route-15        eco-5           against tracks
=====================  =======  ==============  ==============  ====================================
centre channel         625      733 to 1,223    735 to 1,219    M3 369 of 1,224 (30%), M5 405 of
                                                                918 (44%), M7 488 of 689 (71%)
pair channel 0 and 1            62 to 740       62 to 738       M3 337 of 696 (48%), M5 323 of 522
                                                                (62%), M7 116 of 392 (30%)
pair channel 2 and 3            89 to 834       88 to 801       M3 368 of 696 (53%), M5 304 of 522
                                                                (58%), M7 192 of 392 (49%)
over D1 and T1         512      1,064 to 1,187  1,063 to 1,184  M6 1,180 of 2,048 (58%)
over D2 and T2         512      895 to 908      876 to 893      M6 904 of 2,048 (44%)
over D3 and T3         1,024    510 to 525      497 to 516      M6 524 of 2,048 (26%)
=====================  =======  ==============  ==============  ====================================

Nets a line gives the fewest and the most nets that cross one line. Planned
is the fill bus for the centre channel and the read buses for the macro
columns. The channels' wires run on M3, M5 and M7. West to east, M6 is the
only signal layer over the macros that they leave free, since they block M1
to M4.

The fill bus crosses each line of the centre channel with 477 to 644 of its
nets (470 to 640 on eco-5) against its 625 bits. Each bit is cut into
several nets by its two stage registers and its port buffers, so a line
through the band where those cells sit can miss a bit or cross two of its
nets. The wider channel offers 918 M5 and 689 M7 tracks instead of the
plan's 833 and 625. Its busiest line lies just below the tops of the tags
(y = 132.66 um), and there M7 is 71% used.

The read buses differ from the plan. The placer put 1,021 of the crossbar's
1,280 cells in pair channel 2 and 3, where both pairs' buses meet, so only
about 512 nets cross D3 and T3 rather than 1,024, and M6 over them is 26%
used. Over D1 and T1 up to 1,187 nets cross, twice the read buses of pair 0
and 1, and they take 58% of the M6 tracks.

Power grid and clock trees
==========================

M1 and M2 carry the cell rails. M5 carries vertical straps, which also cross
the macros' supply pins, horizontal M4 stripes every 0.768 um across each
macro. M8 and M9 carry the mesh, and the M9 straps are the block's supply
pins. M6 and M7 carry no straps, which leaves them to the read buses and the
fill bus.

The requirements allow 3% of static drop per rail from the bumps to any cell,
and the drops of the levels add up. The block takes 1% of that inside its own
grid, from its M9 pins to the cell rails, and the core's grid and the levels
above it take the other 2%. The sign-off command holds the block to 1%
(``ir_drop_pct``), fed over every M9 strap, counted with 3 mW for each data
macro and 1.5 mW for each tag macro, each active every cycle, and with the
standard cells' activity from the workload run.

Registers, clock gates and clock buffers are LVT. SLVT is used only where
repair needs it, and a project script holds it to 35% of the cells.

Every fakeram input needs 50 ps of hold. Repairing that with hold buffers
would take thousands of cells on the 2,120 macro inputs, so the macro clock
pins get their own branch of the ``clk`` tree, which the flow aims at 30 to
50 ps ahead of the mean arrival at the register sinks at the slow and typical
corners. The tree is faster at the fast corner, where the lead shrinks with
it (to about 0.6 times its slow-corner value) and is aimed at 15 ps or more.
The hold buffers at the macro inputs cover the rest of the 50 ps. The limits
that the lead must keep are derived in the next section. The register-to-macro paths (grant register to tag
address, compare to data address) pay for that, and the read paths from the
macros gain it. The ``hclk`` tree stays in the west strip.

The typical lead comes to about 0.35 of the slow lead plus 0.65 of the fast
one, so keeping it above 30 ps leaves the slow lead a window of only about
42 to 50 ps. Each SRAM clock pin therefore gets its own buffer, whose tap
and size are chosen after the tree for the best margin to all three windows,
and the size is chosen again on the routed database. The router's extraction
reads the leads up to 2.2 ps longer than the sign-off parasitics, so that
last choice aims 2.5 ps above the lower end of each window.

SRAM clock lead window
======================

The lead moves the SRAM clock edge and nothing else, so every path between a
register and an SRAM pin gains or loses exactly the change in lead, to first
order. A longer lead adds to the hold slack at the SRAM inputs and to the
setup slack of the read paths. It takes from the setup slack at the SRAM
inputs (grant to tag address, compare to data address, build data to write
data) and from the hold slack of the read paths. Each corner's window is
therefore found by moving each macro's lead until the worst of its pins
reaches zero slack. For example, at FF the bank 2 data macro leads by 28.1 ps
with 16.6 ps of hold slack at its inputs, so its lead may fall to
28.1 - 16.6 = 11.5 ps. Paths from an SRAM back into an SRAM (the tag
read-modify-write) are left out, because the lead moves both of their ends.

The kit's fakeram7 Liberty is one typical view, which sign-off reads at
every corner with a 10% derate. It asks 50 ps of setup and of hold at every
input and gives 218 ps from clock to output. With the 8 ps hold uncertainty
the inputs need 58 ps of hold in all, and the lead and the hold buffers
share it. The bounds therefore rest on a typical-only SRAM model and are
estimates at SS and FF.

The slacks are those of the depth-12 layout's sign-off netlist, constraints
and parasitics in run route-12 (``scripts/timing_excerpts.py --sram-corners
SS TT FF``), and the worst setup and hold slacks of that session equal the
sign-off reports' within 0.03 ps. ASAP7 has one set of RC rules, and the
three corners' parasitics are the same. All figures are in ps.

======  ==================  ==================  ==================  ==================  ==============
Corner  Hold at inputs      Read setup          Input setup         Read hold           Window
        (lower end)         (lower end)         (upper end)         (upper end)
======  ==================  ==================  ==================  ==================  ==============
SS      50.5 - 87.8         46.3 - 229.0        42.9 + 189.4        46.5 + 105.8        -37.3 to 152.3
        = -37.4, bank 3 D   = -182.7, bank 1 T  = 232.2, bank 0 T   = 152.3, bank 1 D
TT      36.0 - 41.9         33.0 - 445.1        29.2 + 476.8        36.0 + 123.6        -5.9 to 159.5
        = -6.0, bank 3 D    = -412.1, bank 0 D  = 506.0, bank 0 T   = 159.6, bank 3 D
FF      27.6 - 14.9         25.0 - 551.0        33.5 + 661.4        27.6 + 136.0        12.8 to 163.6
        = 12.8, bank 3 D    = -526.0, bank 0 D  = 694.9, bank 2 T   = 163.6, bank 3 D
======  ==================  ==================  ==================  ==================  ==============

Each entry is the binding macro's lead and slack (D for the data macro, T for
the tag macro). The window is rounded inward to 0.1 ps, and the clock arrival
check holds every SRAM clock pin to it at each corner. At FF the lower end
is hold at the data macros' write-data inputs, where the hold repair padded
the paths for the lead that it saw. At SS and TT the inputs have enough hold
without any lead, so the lower end lies below zero. At every corner the
upper end is hold on the read path: the SRAM's early clock-to-output of
218 x 0.9 = 196 ps into the bank read registers. The setup into the SRAMs
is far from binding. Its worst case at SS is build data into a tag macro
(185.3 ps).

======  ==============  ==============  =============
Corner  Window          route-12 leads  Margin
                                        (lower/upper)
======  ==============  ==============  =============
SS      -37.3 to 152.3  42.9 to 51.1    80.2 / 101.2
TT      -5.9 to 159.5   29.2 to 39.3    35.1 / 120.2
FF      12.8 to 163.6   21.4 to 33.5    8.6 / 130.1
======  ==============  ==============  =============

The leads are the clock arrival check's on the run's sign-off parasitics. The
flow's targets (30 to 50 ps, and 15 to 50 ps at FF) lie inside the windows,
and were left as they are. The thinnest margin, 8.6 ps at FF on the bank 0
tag macro, is larger than the 2.2 ps by which the router's extraction and
sign-off differ.

The windows hold for one layout's data paths, hold buffers included. Another
layout, or hold repair on this one, moves the lower end at FF, so the windows
are derived again from that layout's slacks before its leads are judged. The
same derivation on route-11's depth-16 layout gave -31.1 to 149.5 at SS, -4.9
to 161.6 at TT and 11.6 to 166.7 at FF.

Release 1.2's layouts were derived again the same way (``runs/release-1.2.rst``).
Route-21 gives -31.3 to 154.7 at SS, -5.3 to 161.1 at TT and 11.6 to 165.4 at
FF, and its leads (42.3 to 48.3, 29.6 to 35.4 and 22.3 to 29.0) keep 10.7 ps at
least. Eco-8 gives -35.6 to 152.9, -7.8 to 159.8 and 10.5 to 164.2, and its
leads keep 12.6 ps. The clock arrival check still holds every build to the
windows in the table above. They lie inside these except at the lower end at
SS, which is 6.0 ps below route-21's and far from any lead.

ECO readiness
=============

After the block is frozen, a late kit update bans the minimum-drive
inverters and buffers of all three Vt flavours and every SLVT sequential
cell, and raises wire capacitance on M1 to M7 by 10%. It is taken by an ECO
on the frozen database that keeps the outline, pins, macros and power grid.

The frozen block keeps setup margin at SS for the 10% rise in wire
capacitance and keeps local density below about 70%, so the ECO can be done
by cell swaps and local repair. The depth-12 layout (route-12, rebuilt to the
same DEF by release 1.0) has +137.7 ps
of setup at SS, and its standard cells fill at most 61.4% of the free area of
any 10 um bin (99th percentile 60.3%, mean 32.9%, ``scripts/local_density.py``
with filler and decap cells left out). After the ECO the densest bin holds
64.1%. Since registers and clock gates are LVT, the
SLVT sequential ban should touch only cells that repair chose. The ECO has
its own sign-off configuration, ``razgrad_uoc_eco``, with the same limits,
and reports every instance it changed.

The kit-update script writes the updated kit as a copy of the installed
platform, outside the repository, and the frozen build keeps reading the
installed one. The platform already keeps the tools off every fractional
drive (``INVxp33``, ``INVxp67`` and the hold buffers ``HB1xp67`` to
``HB4xp67``). We therefore take as minimum drive, in each inverter and buffer
family and in each of LVT, RVT and SLVT, the weakest drive that the tools
could still use and every weaker one: ``INVx1``, ``BUFx2`` and
``CKINVDCx5p33`` together with the fractional cells. With the 42 SLVT flops,
latches and clock gates that makes 69 banned cells. In the extraction rules
the coupling and fringe capacitance of every M1 to M7 wire rises by 10%, and
so does the capacitance of M1 to M7 and of the wire estimates in the layer
RC. Resistance and M8 and M9 stay as they were.

In the frozen layout at depth 12 (route-12, and release 1.0) the ban hits
21,210 instances:
13,973 ``INVx1``, 7,080 ``BUFx2`` (5,030 of them hold buffers) and 157 ``HB``
hold buffers. No SLVT sequential cell is placed. Each banned inverter or buffer becomes the smallest
allowed cell of its family and flavour (``INVx1`` becomes ``INVx2`` and
``BUFx2`` becomes ``BUFx3``), and a hold buffer becomes the smallest allowed
buffer. Slew, capacitance, setup and hold are then repaired on the frozen
wires extracted with the updated rules. Only the swapped and new cells are
legalized, and only the nets of changed cells are routed again. The report of
changed instances gives the instance, its old and new master and the reason,
and a project script holds it to the two layouts.

Verification
============

We verify in this order: the reference model, the Murphi models of the
protocol and the pipeline, then the RTL against a self-checking testbench
written from the interface specification independently of the RTL.

The reference model in ``model/`` is a cycle-level Python model of the
selection, occupancy, pipeline and drain, and measures throughput. The
testbench has its own cycle model in SystemVerilog, written from the
interface specification, which predicts every micro-op stream and grant. The
two are held to each other by a unit test (``tests/test_bench_model.py``)
that replays a recorded testbench run (``+replay_trace``, 2,785 cycles of the
random run) in the reference model and compares the micro-op stream at
rename, the cycle of every queue write, ``lkp_ready`` and the builds taken.

Two Murphi models check the lookup protocol before its RTL, at the smallest
size at which requests collide. The protocol model has the messages between
front end, block, decoders and load-store unit (lookup, miss report, resume,
flush, build, invalidate), and a message that a state does not expect is an
error. The pipeline model steps S to Q cycle by cycle with the request
buffers, occupancy, halt, redirect, epoch and valid tables, and has only the
stalls and bypasses given here. Both check ownership (one way per tag and
owner), data (a hit returns the micro-ops of the owner's last build), order
(each thread's micro-ops reach rename in request order, with no gap or
repeat) and deadlock. ``make model`` runs them outside CI. Their findings,
the decisions they forced, the size they ran at and what they leave out are
recorded in this section when they have run, and each counterexample becomes
a testbench run.

The testbench prints ``FIGURE uops_per_cycle`` in its workload run and has
these runs. Several runs share one simulation where the bench lists them
together, because the sign-off command takes twelve. The parity runs need
``+sram_fault``, which makes the macro models store a marked micro-op or tag
with a wrong bit, because no port can cause a parity error. The marker also
chooses the slot and the bit, so a fault can sit in any micro-op slot, in an
unused slot, or in a count or offset bit of a tag entry. Every core reset in
the bench is asserted at a random point inside a cycle, and ``lkp_ready`` and
``bld_ready`` are checked 1 ps later. A fill is presented in the cycle before
it, which must appear, and in the cycle of the fall and the next, which must
not, and a build in the first ready cycle after the reset.

===============================  ==========================================================
Run                              Checks
===============================  ==========================================================
``+test=workload``               four-thread hit workload, micro-ops per cycle to rename,
                                 activity for power
``+test=stall_full``             rename stalled with four threads requesting, occupancy and
                                 overflow assertions
``+test=flush_offsets``          a flush at every offset from grant to drain
``+test=miss_resume``            a miss behind a queued line with rename stalled, build,
                                 resume and second lookup, exact micro-op sequence
``+test=builds``                 back-to-back builds to one bank, one set and one line
``+test=reset_core``             core reset alone in mid-traffic, access in the first cycle
                                 after, fill fields held through the reset
``+test=reset_fabric``           fabric reset alone in mid-traffic, access in the first
                                 cycle after
``+test=parity``                 parity error on line A and tag miss on A + 1 in one grant,
                                 two threads missing in one cycle
``+test=latency``                7 cycles on every first-chance pick and after each flush
                                 and resume, a demoted thread redirected behind two level-1
                                 threads
``+test=ahb``                    registers, counters, error responses
``+test=random``                 random mix with invalidates and fill traffic
``+test=sweep``                  builds into every way of every set over four rounds,
                                 replacement order against the tree pseudo-LRU
``+test=miss_order``             a miss with younger lines in flight and buffered, resume
                                 and second pass, rename order L0 to L8
``+test=entry_offset``           lines from several start addresses of one window, a
                                 branch into a window, two lines of one bank in one pick
``+test=short_parity``           a short line failing parity with rename stalled and 12
                                 queued, a short line squashed by an older miss
``+test=redirect_rank``          a flushed thread's target against a resumed thread with
                                 a stale redirect that regains room in the same cycle
``+test=short_return``           rename stalled, two one-micro-op lines granted in cycle
                                 *g*, the next grant in *g* + 4 after the D-stage return
``+test=reset_control``          thread 0 and the counters disabled before a core reset,
                                 thread 0 served and CYCLES counting on the defaults
                                 until the fabric's resend
``+test=fabric_offsets``         ``hresetn`` at 64 offsets from one ``hclk`` cycle before
                                 a launch to three core cycles after it, with the
                                 ``hclk`` phase shifted; a CONTROL
                                 write in flight with the counters off must reach the
                                 core before the defaults (CYCLES loses counts)
``+test=fault_slots``            parity faults in slots 1 to 3, in an unused slot (no
                                 miss), and in the count and offset bits of a tag entry
``+test=plru_order``             a hit and a build of one full set picked -3 to 5 cycles
                                 apart, a rewrite of the hit's set or a fifth line, with
                                 and without an earlier hit, and with the hit's thread
                                 flushed in and before the build's compare; the replaced
                                 line found by lookups
``+test=control_after_reset``    writes that leave both toggles at one, then a 12 ns core
                                 reset from mid-cycle; the first lookup after it must be
                                 picked at first chance on 0x7F
===============================  ==========================================================

The sign-off command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in both modes, the
layout and the power grid. Our own scripts add a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, and the targets that the command does not measure.

Throughput study
================

The requirement is at least 5 micro-ops per cycle to rename on the
four-thread hit workload. In that workload all four threads are enabled and
at miss level 1, rename is ready every cycle, and no flush, build or
invalidate happens during the measurement. Thread *t* requests start
addresses 0x20000 x *t* + 0x20 x *i* for *i* = 0 to 63, over and over, and
presents the next one whenever ``lkp_ready`` is high. These 256 lines fill
sets 0 to 15 of every bank exactly, one way per thread, and are built with
four micro-ops each before the measurement, so every lookup hits. The figure
is the number of micro-ops that rename takes in 2,000 cycles, starting 300
cycles after the first lookup, divided by 2,000.

The reference model runs the workload at ``QUEUE_DEPTH`` 12, 16, 20 and 24
and reports the figure together with the share of cycles lost to bank
conflicts, to full queues and to an empty rename register
(``python3 model/throughput.py``, recorded in runs/model_throughput.rst).

===========  ==================  ==================
Depth        Rename ready 100%   Rename ready 90%
===========  ==================  ==================
12           5.454               5.114
16           6.000               5.403
20           6.000               5.403
24           6.000               5.403
===========  ==================  ==================

At 12 the workload keeps 9% above the required 5 micro-ops per cycle, and 2%
when rename is ready on 90% of cycles (seed 1; seeds 2 to 4 give 5.063 to
5.116). The loss at 12 is in short drains: in 27% of cycles the thread drained
has only one line queued. From 16 up the figure is the drain width of 6. The
size rule takes the depth nearest the planned size that keeps 5, which is 12
(section Queues and drain).

The pipeline model also runs at the design's own sizes (``make model
PIPELINE_SIZE=design MURPHI_THREADS=3 MURPHI_TIME_LIMIT=1500``): four
micro-ops a line, ``QUEUE_DEPTH`` 12, a pick of at most 8, a drain of 6 and
four lines a thread. It explored 15,480,091 states in 305 s with no error,
and the protocol model, which has no queue, 1,173,976 states in 26 s. At that
size a thread holding one line takes two more and fills its 12 slots, and
room for one line stops a second line in a free bank, but a queue holding 12
written micro-ops is never reached, because rename drains six on alternate
cycles. A full queue is reached only at the default scaled size (``make
model``, 4,421,376 states in 130 s), and the testbench's ``+test=stall_full``
fills every queue. The models count micro-ops and have no queue pointers, so
the pointer states of a depth that is not a power of two are left to the
testbench and the equivalence proof.

RTL freeze
==========

The RTL was first frozen at commit f78e99f with ``QUEUE_DEPTH`` 16, and
changed once after that, at commit 1293676, for two cases of the second plan
review (48-bit start addresses and redirect kinds).

It was frozen again at commit 4402a6a, which carries the review of the landed
design (Razgrad-UOC design review, section Review of the landed design). The
RTL of that commit, first committed as 99a323f, sets ``QUEUE_DEPTH`` to 12 by
the size rule with every queue pointer state defined, holds fill stage 2
through a core reset, and keeps a configuration or counter transfer in flight
through a fabric reset. The same commit brings the testbench runs of rows 17
to 23. Synthesis gives 67,038 cells, 14,696 of them registers, and 53%
utilization with the macros gives a die of 333.18 by 166.59 um (55,504 um2).
From the freeze on, a change to the RTL needs a reason from a report, a review
or a failing test.

Release 1.0
===========

Release 1.0 is commit a34c0e7, tagged ``v1.0``. ``make signoff`` with the
sign-off command's release bars, from a clean clone of that commit with an
empty ``HOME`` and an empty build folder, gave SIGNOFF PASS for the frozen
build (run route-15, 31 checks passed) and for the ECO build (run eco-5, 32
passed), with an empty pending list and every project check passing, and
``make handoff eco-handoff`` wrote and read back both builds' views. The
frozen DEF is the one of route-12 and route-13, byte for byte, and every
figure equals the recorded baseline of route-13 and eco-3: setup +137.7 and
+137.2 ps at SS, hold +7.8 and +12.9 ps at FF, static drop 0.57% and 0.58%,
64.5 and 65.4 mW, 84,438 and 86,305 placed cells. The committed abstracts
and Liberty models equalled the ones that this run built. The models were
written again afterwards from the release's databases, with sign-off's way
of extracting parasitics and of timing inputs (design review row 29). The record, with the
report excerpts and the weaknesses that no check fails, is
``runs/release-1.0.rst``.

Speed grade 1000
================

The core ships in a second speed grade for DDR5-8000, whose 4.0 GHz memory
clock keeps the core-to-memory ratio of four at a core clock of 1,000 MHz.
The block gets a third build for it, ``razgrad_uoc_1000``, from the frozen RTL
of release 1.0. Cycle counts, throughput and the 7-cycle lookup latency are the
released block's, and only the implementation changes. The grade has its own
sign-off configuration and limits, and ``make signoff`` builds it beside the
frozen and ECO builds.

Build
-----

Every layout made after the late kit update uses the updated kit, so the grade
is synthesized against the updated Liberty with the 69 banned cells barred,
and laid out with the updated copy of the platform (10% more capacitance on M1
to M7 in placement, routing and extraction). Synthesis at 1,000 ps gives
65,781 cells, 14,696 of them registers, against 67,038 for the frozen build,
and meets the period by its own layout estimate with 4 ps to spare.

The grade keeps the released block's outline, 333.18 by 166.59 um, and takes
it, and every one of the 2,531 signal pins (name, layer, edge and rectangle),
from the released abstract in ``views/frozen``. The macro columns and the power
grid follow from the outline by the same scripts, so they land where the
released block has them, and the core's floorplan takes either grade without
change. The grade's abstract is compared with the released one after every
build (``make grade-outline``).

Two settings differ from the released builds. Repair may size the LVT scan
flops (``SDFHx1`` to ``x4``), because at 1,000 ps a flop's own clock-to-output
dominates some paths and no Vt swap reaches a flop. The SRAM clock lead aims
at 20 to 40 ps at SS instead of 30 to 50 ps, for the reason given below.

Closure
-------

The starting point was the ECO build under the updated kit (run eco-5). Less
the 176 ps that the shorter period takes, its worst paths were register to
register -16.1 ps, inputs -38.8 ps, into the SRAMs +10.8 ps, out of the SRAMs
+47.1 ps and outputs +31.5 ps. The grade closed on its first complete layout,
because synthesis and repair aim at 1,000 ps from the start. Repair sized 254
scan flops up within LVT. The worst path of each group at SS on run grade-3 is:

========================  ========  ============================================
Group                     Slack     Path
========================  ========  ============================================
Inputs to registers       +5.7 ps   ``ren_ready`` to a rename event counter
Register to register      +68.4 ps  request buffer read pointer to a grant
                                    event counter
Into the SRAMs            +105.7    build line register to tag write data
                          ps        (bank 3)
Out of the SRAMs          +106.3    data macro read to the parity check
                          ps        (bank 2)
Registers to outputs      +123.5    core reset to ``lkp_ready[3]``
                          ps
========================  ========  ============================================

The worst hold is +7.9 ps at FF, from ``lkp_addr[91]`` into a request buffer
entry. Both margins are thin, and a top level that times the block flat can
read hold a few ps worse than the block alone.

SRAM clock lead window at 1,000 ps
----------------------------------

The window is derived as in section SRAM clock lead window, from the SRAM pin
slacks of the grade's own layout and sign-off parasitics (run grade-3,
``scripts/timing_excerpts.py --sram-corners SS TT FF``). At SS the upper end
is now setup into the SRAMs (build data into the bank 3 tag macro), not read
hold, as the shorter period predicts. The repair kept it at 139 ps, well above
the 53 ps that the released layout would have left, because it repaired those
paths at the chosen lead.

======  ===============  =================  ==============  ================
Corner  Lower end        Upper end          Window          grade-3 leads
======  ===============  =================  ==============  ================
SS      -34.1, hold      139.1, input       -34.0 to 139.0  28.2 to 34.4
        (bank 2 D)       setup (bank 3 T)
TT      -6.1, hold       158.5, read        -6.0 to 158.5   22.0 to 28.8
        (bank 2 D)       hold (bank 2 D)
FF      13.1, hold       163.3, read        13.1 to 163.3   18.7 to 26.2
        (bank 2 D)       hold (bank 2 D)
======  ===============  =================  ==============  ================

The thinnest margin is 5.6 ps at FF on the bank 0 tag macro, more than the
2.2 ps by which the router's extraction and sign-off differ. The windows rest
on the typical-only SRAM model and are estimates at SS and FF.

On grade-8's layout, in release 1.2, the same derivation gives -32.9 to 117.8
at SS, -9.1 to 152.7 at TT and 8.6 to 155.2 at FF, and its leads (22.9 to 37.0,
17.4 to 25.8 and 14.4 to 21.0) keep 5.9 ps at FF on the bank 0 data macro. The
clock arrival check holds the grade to the table above, whose lower end at FF
the leads clear by only 1.3 ps, and whose upper ends at SS and FF lie 21.2 and
8.1 ps above this layout's.

Results
-------

Run grade-3, a whole run of the grade's sign-off configuration at commit
9d1126e, gave SIGNOFF PASS with 30 checks passed, the fault entries of the
grade's own checks 9 of 9 (record ``runs/grade-3.rst``). Run grade-5, the
grade's part of release 1.1, gave SIGNOFF PASS under the release bars with 31
checks passed, and each of its recorded figures equals grade-3's (the sign-off
command's record check, 16 of 16). The table and the channel figures below are
grade-3's. Run grade-8, the grade's part of release 1.2, is a new layout of the
repaired RTL in the same outline. It gave SIGNOFF PASS under the release bars
with setup +48.9 ps at SS, hold +7.4 ps at FF, 0.52% of static drop, 76.9 mW,
82,382 placed cells and 2.57% SLVT (``runs/release-1.2.rst``).

==============================  =========================  ======================
Figure                          grade-3                    Limit
==============================  =========================  ======================
Setup, func, SS / TT / FF       +5.7 / +93.2 / +136.2 ps   0 at 1,000 ps
Hold, func, FF / TT / SS        +7.9 / +15.9 / +25.9 ps    0
Static drop                     0.62%                      1% at 3.53 and 1.77 mW
                                                           a macro
Power, workload run             77.2 mW
Placed cells, utilization       82,707, 56.9%
SLVT share                      3.56% of cells             at most 35%
Clock skew, port skew           22.2 ps, 13.2 ps
Throughput                      5.45 micro-ops per cycle   at least 5
Hand-off models                 3.3 ps from flat timing    20 ps
Banned cells                    none                       none
==============================  =========================  ======================

The grade's columns are the released block's to the hundredth of a um, since
the outline and the macros are. On grade-3's placed DEF the cells fill the
west strip to 32.0%, the pair channels to 28.9% and 32.0%, the centre channel
to 36.6% and the east region to 36.5%. In its routed DEF 690 to 1,283 nets
cross a line of the centre channel, 408 to 631 of them the fill bus, and at
the busiest line M7 is 74.9% used. Over D1 and T1, D2 and T2 and D3 and T3,
961 to 1,011, 907 to 921 and 527 to 554 nets cross, on 49.7%, 44.8% and 26.9%
of the M6 tracks.

Release 1.1
===========

Release 1.1 is commit e4798aa, tagged ``v1.1``. ``make signoff`` with the
sign-off command's release bars, from a clean clone of that commit with an
empty ``HOME`` and an empty build folder, gave SIGNOFF PASS for the frozen
build (run route-18, 31 checks passed), the ECO build (run eco-6, 32
passed) and the speed grade (run grade-5, 31 passed), with an empty pending
list and every project check passing, and ``make handoff``, ``make
eco-handoff`` and ``make grade-handoff`` wrote and read back every build's
views. The frozen and ECO DEFs are release 1.0's byte for byte, and every
recorded figure of the three builds equals its baseline: setup +137.7, +137.2
and +5.7 ps at SS, hold +7.8, +12.9 and +7.9 ps at FF, static drop 0.57%,
0.58% and 0.62%, 64.5, 65.4 and 77.2 mW. The committed abstracts and Liberty
models equal the ones that this run built. The record, with the report
excerpts and the weaknesses that no check fails, is ``runs/release-1.1.rst``.

Release 1.2
===========

Release 1.2 is commit 4975f9f, tagged ``v1.2``, the first release of the
repaired RTL (design review rows 37 to 39). ``make signoff`` with the sign-off
command's release bars, from a clean clone of that commit with an empty
``HOME`` and an empty build folder, gave SIGNOFF PASS for the frozen build (run
route-21, 31 checks passed), the ECO build (run eco-8, 32 passed) and the speed
grade (run grade-8, 31 passed), with an empty pending list and every project
check passing, and wrote and read back every build's views in the same call.
All three layouts are new and keep release 1.1's outline and pins: setup
+150.4, +135.4 and +48.9 ps at SS, hold +7.2, +11.7 and +7.4 ps at FF, static
drop 0.44%, 0.44% and 0.52%, 64.6, 65.4 and 76.9 mW. The committed abstracts
and Liberty models equal the ones that this run built, and the abstracts are
release 1.1's byte for byte. The record, with the report excerpts, the core
reset paths that cover row 39 and the weaknesses that no check fails, is
``runs/release-1.2.rst``.

References
==========

* An Instruction Fetch Policy Based on Multiple Fetch Priorities for SMT
  Processors, section 3 (miss levels from per-thread L1 and L2 miss
  counters).
* An Instantaneous IPC Based Instruction Fetch Policy for SMT Processors,
  section 4.2 (the cap on a thread's fetch by its free queue entries).
