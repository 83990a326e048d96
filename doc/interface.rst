=====================================
Razgrad-UOC interface specification
=====================================

Razgrad-UOC takes line lookups from the branch predictor for four threads,
finds the lines in its micro-op cache and hands their micro-ops to rename,
up to six a cycle from one thread. The decoders fill the cache through the
build port, the load-store unit reports each thread's outstanding data misses
and can clear one thread's lines, and configuration and event counters sit
behind an AHB-Lite slave. The L2 instruction fill bus passes through the
block unchanged.

Everything below is what can be seen at the ports and registers. The
internal design is in the Razgrad-UOC specification.

Conventions
===========

A signal presented in cycle *n* is sampled at the rising clock edge that ends
cycle *n*. A registered output that loads at that edge is visible in cycle
*n* + 1. Every output is driven straight from a flop, except ``lkp_ready``
and ``bld_ready``, which are also gated by the core's reset (section Resets).

Per-thread buses are packed vectors with thread *t*'s field at
``[W*t +: W]``. A line is named by its start address, the 48-bit fetch
address of its first instruction, and a micro-op is 64 bits. Threads are
numbered 0 to 3.

``QUEUE_DEPTH`` is the depth of each thread's micro-op queue, 12 in this build
and legal from 12 to 24. It changes no port.

Ports
=====

The budget is the external delay that the neighbouring block takes out of
the cycle, an input delay for inputs and an output delay for outputs. The
core clock ``clk`` has a period of 1,176 ps and the fabric clock ``hclk``
2,500 ps. In scan shift mode both clocks run at 10 ns and every port has a
budget of 4,000 ps.

==================  ===  =====  =====  =====  ======  =========================================
Port                Dir  Width  Edge   Clock  Budget  Use
                                              (ps)
==================  ===  =====  =====  =====  ======  =========================================
``clk``             in   1      west                  core clock
``rst_n``           in   1      west   async          core reset, active low
``hclk``            in   1      west                  fabric clock, asynchronous to ``clk``
``hresetn``         in   1      west   async          fabric reset, active low
``lkp_valid``       in   4      west   clk    470     lookup request, one per thread
``lkp_addr``        in   192    west   clk    470     4 x 48-bit start address
``lkp_flush``       in   4      west   clk    470     redirect of a thread
``lkp_resume``      in   4      west   clk    470     clears a thread's halt after a miss
``lkp_ready``       out  4      west   clk    590     request buffer can accept
``lkp_miss_valid``  out  4      west   clk    590     one-cycle miss report
``lkp_miss_addr``   out  192    west   clk    590     4 x 48-bit start address of the missed line
``bld_valid``       in   1      north  clk    530     build request
``bld_thread``      in   2      north  clk    530     owner thread of the line
``bld_addr``        in   48     north  clk    530     start address of the line
``bld_count``       in   3      north  clk    530     micro-ops in the line, 1 to 4
``bld_uops``        in   256    north  clk    530     micro-op *i* at ``[64*i +: 64]``
``bld_ready``       out  1      north  clk    590     build buffer can accept
``ren_valid``       out  6      east   clk    590     thermometer code, slot 0 first
``ren_thread``      out  2      east   clk    590     thread of the slots
``ren_uops``        out  384    east   clk    590     slot *i* at ``[64*i +: 64]``
``ren_ready``       in   1      east   clk    640     rename takes the slots
``lsu_l1_miss``     in   4      east   clk    640     level: outstanding L1 data miss
``lsu_l2_miss``     in   4      east   clk    640     level: outstanding L2 miss
``lsu_inv_valid``   in   1      east   clk    640     thread invalidate
``lsu_inv_thread``  in   2      east   clk    640     thread to invalidate
``fill_in_valid``   in   1      south  clk    470     fill bus, stage input
``fill_in_data``    in   512    south  clk    470
``fill_in_addr``    in   48     south  clk    470
``fill_in_ecc``     in   64     south  clk    470
``fill_out_valid``  out  1      north  clk    470     fill bus, two cycles later
``fill_out_data``   out  512    north  clk    470
``fill_out_addr``   out  48     north  clk    470
``fill_out_ecc``    out  64     north  clk    470
``hsel``            in   1      west   hclk   1,250   AHB-Lite slave select
``haddr``           in   12     west   hclk   1,250
``htrans``          in   2      west   hclk   1,250
``hwrite``          in   1      west   hclk   1,250
``hsize``           in   3      west   hclk   1,250
``hburst``          in   3      west   hclk   1,250   ignored
``hprot``           in   4      west   hclk   1,250   ignored
``hwdata``          in   32     west   hclk   1,250
``hready``          in   1      west   hclk   1,250
``hreadyout``       out  1      west   hclk   1,250
``hrdata``          out  32     west   hclk   1,250
``hresp``           out  1      west   hclk   1,250
``scan_en``         in   1      west          640     shift enable, 0 in functional mode
``scan_in``         in   32     west   both   640     chain inputs
``scan_out``        out  32     west   both   590     chain outputs
==================  ===  =====  =====  =====  ======  =========================================

The resets are asserted asynchronously and pass through a synchronizer in
their own domain. ``scan_in[31]`` and ``scan_out[31]`` belong
to the chain of ``hclk`` flops and the other 31 chains to ``clk``.

Lookup port
===========

A thread's request is accepted at the end of a cycle in which
``lkp_valid[t]`` and ``lkp_ready[t]`` are both high. Each thread has a
request buffer of four lines. ``lkp_ready[t]`` is registered and is high in
cycle *n* + 1 when, after cycle *n*, the buffer holds fewer than four lines
and the thread is not halted. The front end may change or drop a request
that has not been accepted.

Accepted lines of one thread are looked up in order, and their micro-ops
reach rename in that order, each line giving its ``bld_count`` micro-ops.
Lines of different threads have no order between them. Every line belongs
to the thread that built it, so a thread hits only on lines built for it.
A lookup hits only a line built from the same start address. A branch into
the middle of a 32-byte window therefore misses on a line built from the
window's start (a lookup of ``0x1010`` does not hit the line built from
``0x1000``), and one window can hold several lines of a thread, for example
those from ``0x1000`` and ``0x1012``.

Picks
-----

Each cycle the block picks up to two threads and grants them up to two
lines. A thread's occupancy is its queued micro-ops plus its slots in
flight. A line granted in cycle *g* reserves four slots from the end of *g*.
A short line of *c* micro-ops gives its 4 - *c* unused slots back at the end
of *g* + 3, and its *c* micro-ops move from the slots to the queue at the end
of *g* + 5, when they are written. A line that misses on its tag gives nothing back then. For example, with rename stalled, 4
micro-ops queued and ``QUEUE_DEPTH`` 12, two one-micro-op lines granted in
*g* fill the thread to 12, the six unused slots come back at the end of
*g* + 3, and the thread can be granted again in *g* + 4. A thread is eligible when it has a buffered line, is not
halted, is enabled in CONTROL and has room for a whole line, that is
``QUEUE_DEPTH`` minus occupancy is at least 4. Eligible threads are ranked by
these keys, best first:

1. A pending redirect from a flush.
2. A pending redirect from a resume.
3. The lower miss level (section Load-store unit port).
4. The lower occupancy.
5. A tie-break in which thread (*r* + *k*) mod 4 has priority *k*, lower
   first, where *r* is 0 in the first cycle out of reset and advances by one
   every cycle.

For example, with no redirect pending, thread 2 at miss level 2 and threads
0, 1 and 3 at level 1 with occupancies 8, 4 and 4, threads 1 and 3 tie, and
in a cycle with *r* = 3 thread 3 (priority 0) is first, thread 1 second,
thread 0 third and thread 2 last.

A redirect is set by ``lkp_flush[t]`` or ``lkp_resume[t]`` and cleared at
the thread's next grant. A flush always leaves a flush redirect pending, and
a resume leaves a resume redirect unless a flush redirect is already
pending. A flush or resume in the cycle of a grant wins over the clear, and
a resume in that cycle keeps a pending flush redirect a flush redirect.

The first pick is the best eligible thread. It takes its head line, and its
second line as well when ``QUEUE_DEPTH`` minus occupancy is at least 8, the
two lines are in different banks, neither bank is held by a build and no
other eligible thread has a pending redirect. When
its head line's bank is held by a build it takes nothing. The second pick is
the next eligible thread, and it takes its head line when the first pick took
fewer than two lines and the bank is neither taken by the first pick nor held
by a build. The first line granted uses crossbar port 0 and the second
port 1, and port 0 is older when both belong to one thread.

Flush
-----

``lkp_flush[t]`` is a one-cycle redirect, accepted in any cycle out of
reset. A flush in cycle *n* acts at the end of cycle *n* as follows.

* Every request of the thread accepted before cycle *n* is dropped, whether
  buffered, in flight or queued, and none of them reports a miss after
  cycle *n*.
* Micro-ops of the thread in the rename output register are withdrawn,
  unless ``ren_ready`` takes them in cycle *n*.
* The thread's halt is cleared and it gets a flush redirect, the first key
  of the ranking at its next pick (section Picks).
* A request accepted in cycle *n* itself is kept as the first request of
  the new path.

Miss report and resume
----------------------

A line misses when no valid way holds its start address for this thread, when the
matching way fails its tag parity check, or when one of the line's
micro-ops fails its parity check. For each thread the oldest missing line
is reported. ``lkp_miss_valid[t]`` is high for one cycle with the line in
``lkp_miss_addr[t]`` (its start address), which holds no meaning in other
cycles.

From the cycle of the report the thread is halted. Its ``lkp_ready`` is low,
every line after the missed one is dropped, and requests accepted before the
report and not yet looked up are discarded. Micro-ops of lines older than
the missed one are still delivered. A line with a micro-op parity error is
also invalidated.

``lkp_resume[t]`` in cycle *n* clears the halt at the end of cycle *n*, so
``lkp_ready[t]`` can be high in cycle *n* + 1, and it gives the thread a
resume redirect for its next pick. The queue is kept. The front end must
present the missed line and every line after it again, and must present the
resume no earlier than the cycle in which the missed line's build is
accepted, so that the second lookup sees the build (section Ordering). A
resume of a thread that is not halted only sets a resume redirect, and
changes nothing while a flush redirect is pending.

Build port
==========

A build is accepted at the end of a cycle in which ``bld_valid`` and
``bld_ready`` are both high. The build buffer holds two builds, and
``bld_ready`` is high in cycle *n* + 1 when, after cycle *n*, it holds fewer
than two. ``bld_count`` must be 1 to 4. All four micro-op fields are
written, but only the first ``bld_count`` are ever delivered.

A build at the head of the buffer is picked in the same way as a lookup,
and it wins its bank over lookups. It is picked in the cycle after it
reaches the head unless its bank took a build in the previous cycle, and it
holds its bank against lookups and other builds in its pick cycle and the
next. One build is picked per cycle.

A build writes the line for ``bld_thread``. If that thread's line with the
same start address is already present it is overwritten in place. Otherwise the build takes the lowest
invalid way of the set, or, with all four ways valid, the tree pseudo-LRU
victim, which may belong to any thread.

Rename port
===========

The rename output register holds up to six micro-ops of one thread.
``ren_valid`` is a thermometer code (``6'b000111`` is three micro-ops in
slots 0 to 2), slot 0 being the oldest. Rename takes the slots at the end of
a cycle in which ``ren_valid[0]`` and ``ren_ready`` are both high. Until
then ``ren_valid``, ``ren_thread`` and ``ren_uops`` hold, with one
exception. A flush of ``ren_thread`` in a cycle without ``ren_ready``
withdraws the slots, and ``ren_valid`` is zero in the next cycle. Rename
must accept that a valid output can disappear this way.

The register loads when it is empty or taken in that cycle. It takes
min(6, queued) micro-ops from one thread. Threads with at least six queued
micro-ops are served round robin. When no thread has six, the thread with
the most queued micro-ops is served, and ties go by the same round robin,
which starts after the last thread served, and at thread 0 after reset. If the chosen thread is flushed
in the same cycle, the register stays empty for a cycle.

Load-store unit port
====================

``lsu_l1_miss[t]`` and ``lsu_l2_miss[t]`` are levels, sampled every cycle.
A thread with an L2 miss has miss level 3, one with only an L1 data miss
level 2, and any other level 1. The level is the second key of the
ranking (section Picks), and a level sampled in cycle *n* is used from
cycle *n* + 1.

``lsu_inv_valid`` in cycle *n* invalidates every line of ``lsu_inv_thread``.
Lookups accepted from cycle *n* - 1 on miss on every line that the thread
held, and every build of that thread accepted in cycle *n* or earlier is
cancelled or cleared. A cancelled build still in the build buffer leaves it
at the end of cycle *n* + 1 without being picked, and holds no bank. Invalidates may come in consecutive cycles.

Fill bus
========

``fill_in_*`` presented in cycle *n* appears on ``fill_out_*`` in cycle
*n* + 2, unchanged, every cycle, with no flow control. The data, address
and ECC fields hold their last valid value while ``fill_out_valid`` is low.
Nothing is carried while the core is in reset.

AHB-Lite slave
==============

The slave accepts a transfer whose address phase ends with ``hsel``,
``hready`` and ``htrans[1]`` high (NONSEQ or SEQ). IDLE and BUSY get a
zero-wait OKAY. Only word accesses (``hsize`` = 2) to the mapped addresses
below are legal. Any other size, a write to a read-only register or an
unmapped address gets the two-cycle ERROR response (``hreadyout`` low with
``hresp`` high, then both high). ``hburst`` and ``hprot`` are ignored, and
every beat of a burst is treated alone. ``hrdata`` is zero except in the
data phase of an OKAY read.

ID, CONTROL and STATUS are answered with zero wait states. A counter read
crosses to the core and back, so it waits. It takes at most 8 wait states,
or at most 16 when a CONTROL update is still being sent when it arrives,
and the exact number depends on the phase of the two clocks.

=======  ========  ====  ==========  ============================================
Offset   Register  Type  Reset       Contents
=======  ========  ====  ==========  ============================================
0x000    ID        RO    0x554F4301  block identifier
0x004    CONTROL   RW    0x0000007F  [3:0] thread enable, [4] miss-level
                                     priority enable, [5] parity check enable,
                                     [6] counter enable, others read zero
0x008    STATUS    RO    see text    [0] core in reset, [1] configuration update
                                     in flight
0x010    CYCLES    RO    0           core cycles
0x014    GRANTED   RO    0           lines granted
0x018    HITS      RO    0           lines delivered
0x01C    TAGMISS   RO    0           tag misses reported
0x020    PARMISS   RO    0           parity misses reported
0x024    CONFLICT  RO    0           bank conflicts
0x028    BUILDS    RO    0           builds written
0x02C    TORENAME  RO    0           micro-ops taken by rename
=======  ========  ====  ==========  ============================================

CONTROL is held on the fabric side and sent to the core. A write completes
with zero wait states and updates the fabric copy at once, and a read returns
the fabric copy. STATUS[1] is high from a CONTROL write, or a reset that
makes the fabric side resend CONTROL, until the core has taken the latest
value. While several writes are in flight the core may skip the middle
values, but it always ends on the last one. The core takes a written value
within 8 ``hclk`` cycles of the write's data phase, or 16 while another
transfer is in flight. STATUS[0] is the core's reset
flag brought over to ``hclk``, and STATUS reads 1 while the core is in reset.

The CONTROL fields act as follows once the core has taken them. The counter
enable may act one cycle before or after the other fields.

* A disabled thread is never picked. Its requests are still accepted up to
  the buffer depth, its lookups in flight complete and its queue drains.
* With miss-level priority off, every thread ranks as level 1.
* With parity check off, no parity miss is reported and no line is
  invalidated for parity.
* With the counter enable off, the counters hold their values.

The counters are 32 bits wide and wrap. A read returns the counter's value
at the core clock edge at which the request arrives. They count as follows.

===========  ===============================================================
Counter      Increment
===========  ===============================================================
CYCLES       1 every core cycle
GRANTED      each line granted a bank, except the grants of a thread flushed
             in that cycle
HITS         each hit line that leaves the crossbar for the queues, even if
             a flush later drops it. A hit dropped there, behind an older
             miss of its thread or by a flush in that cycle, is not counted.
TAGMISS      each miss report whose cause is a tag miss
PARMISS      each miss report whose cause is a tag or micro-op parity error
CONFLICT     each cycle in which the second pick waits because its bank is
             taken by the first pick or held by a build
BUILDS       each build that writes the arrays (not the cancelled ones)
TORENAME     the micro-ops taken by rename in the cycle
===========  ===============================================================

Up to two misses can be reported in one cycle, and both are counted.

Latency
=======

The table counts cycles from the cycle *n* in which a request is presented
and accepted. A lookup is granted at the earliest in cycle *n* + 1, its
first-chance pick. A lookup granted in cycle *g* has its micro-ops written
into the queue at the end of cycle *g* + 5 and, if it misses, is reported in
cycle *g* + 5.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event in cycle *n*
     - Result
   * - lookup, picked at first chance
     - queue write at the end of *n* + 6, 7 cycles
   * - lookup, picked at first chance, rename ready and the drain choosing its thread
     - first slot at rename in *n* + 8
   * - lookup that misses, picked at first chance
     - ``lkp_miss_valid`` in *n* + 6, ``lkp_ready`` low from *n* + 6
   * - micro-ops written into the queue at the end of *n*
     - rename output register visible in *n* + 2 at the earliest
   * - flush
     - ``lkp_ready`` high in *n* + 1, a request accepted in *n* and picked at first chance written at the end of *n* + 6
   * - resume
     - ``lkp_ready`` high in *n* + 1
   * - build, with the build buffer empty and no build picked on its bank in *n*
     - arrays written at the end of *n* + 3, hit for lookups accepted after *n*
   * - invalidate
     - valid bits cleared at the end of *n* + 1
   * - miss level change
     - used by the pick in *n* + 1
   * - fill bus input
     - ``fill_out_*`` in *n* + 2

Causes of waiting
-----------------

A lookup that is not picked at its first chance waits whole cycles before
the pick and then runs the same 7 cycles from there. Each cycle a buffered
line waits for one of these causes:

* older lines of the same thread are still waiting, or the line is second
  in its buffer and its thread takes only one line this cycle
* the thread is halted
* the thread is disabled in CONTROL
* the thread's queue has no room for a whole line
* two eligible threads rank above it, or one ranks above it and takes two
  lines
* it is the second pick and its bank is taken by the first pick's line
  (bank conflict)
* a build holds its bank, in the cycle the build is picked and the next

The first request after a flush or a resume is therefore picked at first
chance, and meets 7 cycles, unless two other eligible threads with a pending
redirect rank above it, it meets a bank conflict or a build, or its thread is
disabled or, after a resume, has no room in its queue.

Resets
======

Each reset is asserted asynchronously and acts at the edges of its own
clock. A port's logic enters reset at the second rising edge of its clock
after the reset input falls, and leaves reset at the second rising edge after
it rises, when the input changes away from an edge as it does in simulation.
In silicon one more edge can pass in either case while the synchronizer
settles. The first edge after the input falls is an ordinary edge. Both
clocks must run during reset, and ``rst_n`` must stay low for at least 10 ns
(four ``hclk`` cycles) so that STATUS[0] sees it.

Core reset alone
----------------

``lkp_ready`` and ``bld_ready`` are low from the moment ``rst_n`` falls,
so no lookup or build is accepted in that cycle. At the next edge a flush,
a resume and the rename, load-store and fill ports still act as usual. At
the first ``clk`` edge in reset, the second after ``rst_n`` falls,
``ren_valid``, ``lkp_miss_valid`` and ``fill_out_valid`` fall, and from then
on the ports accept nothing until the logic leaves reset. A fill beat
presented in either of the two cycles before that edge never appears on
``fill_out_*``. The reset empties every request buffer, the build buffer, every queue and the rename output
register, invalidates every line, clears the counters and returns the
core's copy of CONTROL to 0x7F.

``lkp_ready`` and ``bld_ready`` rise one cycle after the logic leaves reset,
and a request in that first cycle is accepted. Lookups run on the default
CONTROL until the fabric side sees STATUS[0] fall and sends its copy again.

The fabric side keeps running. While STATUS[0] is high, a CONTROL write or a
counter read gets ERROR, the write leaving CONTROL unchanged, and a counter
read that is waiting when STATUS[0]
rises also ends in ERROR. ID, CONTROL and STATUS reads are answered as usual.

Fabric reset alone
------------------

From the first ``hclk`` edge in reset, the second after ``hresetn`` falls,
until the reset ends, the slave drives ``hreadyout`` high, ``hresp`` OKAY
and ``hrdata`` zero, and ignores the bus. The reset returns the fabric copy
of CONTROL to 0x7F and sets STATUS[1], and the defaults reach the core
through the crossing within 16 ``hclk`` cycles of the end of the reset.
Until then the core keeps its old configuration. A CONTROL write or counter
read whose transfer to the core has started by the first ``hclk`` edge after
``hresetn`` falls is completed first, so such a write reaches the core
before the defaults, and the core never sees the payload change under a
transfer. A write's transfer starts at the first ``hclk`` rising edge after
its data phase, unless an earlier CONTROL update or counter read is still in
flight. The lookup, build, rename, load-store and fill ports are not
affected.

The first transfer may have its address phase in the first ``hclk`` cycle
after the logic leaves reset. It is answered at once if it addresses ID,
CONTROL or STATUS, and a counter read waits until the defaults have reached
the core.

Ordering
========

The table gives the outcome wherever two requests meet on one thread, set,
bank or register, including the same cycle. "Free" means that the outcome
depends on the state of the pipeline and the front end must not rely on
either order.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests that meet
     - Outcome
   * - two lookups of one thread
     - Looked up and delivered in acceptance order, at most two lines a cycle.
   * - lookup and flush of its thread, same cycle
     - The request is kept as the first of the new path, if ``lkp_ready``
       was high.
   * - lookup accepted before a flush in cycle *n*
     - Dropped wherever it is. No micro-op of it reaches rename after cycle
       *n*, and it reports no miss after cycle *n*. A miss report in cycle
       *n* itself stands and the front end treats it as stale.
   * - lookup and resume of its thread, same cycle
     - A halted thread has ``lkp_ready`` low, so the request is not accepted.
       Otherwise it is accepted and the thread ranks first.
   * - miss and resume
     - A resume acts on a halt only in or after the cycle of the miss
       report. A resume in an earlier cycle only changes the rank, and the
       thread still halts.
   * - resume and the build of the missed line
     - A resume in or after the cycle in which the build is accepted makes
       the second lookup see the build. With an earlier resume the order is
       free.
   * - miss and flush
     - A flush in the cycle before the report, or earlier, suppresses the
       report and the halt. A flush in the report cycle clears the halt.
   * - flush and resume of one thread, same cycle
     - The flush acts and leaves a flush redirect pending. The resume adds
       nothing.
   * - flushed and resumed threads, both with a redirect pending
     - The flushed thread ranks first. While another eligible thread has a
       redirect pending, the first pick takes one line, so two redirected
       threads are both picked in one cycle unless their lines meet in one
       bank or a build holds a bank.
   * - flush and build of one thread
     - Independent. The build is written.
   * - flush or resume and invalidate of one thread
     - Independent.
   * - lookup and build of the same line
     - A lookup accepted in a later cycle than the build sees it. A lookup
       accepted in the same cycle or earlier is free.
   * - lookup and build of one bank, same pick cycle
     - The build wins. The bank takes no lookup in the build's pick cycle
       and the next one.
   * - lookup reading a way that a build replaces
     - A lookup picked before the build gets the old line whole. One picked
       after it gets the new line, or misses.
   * - lookup and invalidate of its thread in cycle *n*
     - Lookups accepted in cycle *n* - 1 or later miss on the old lines.
       Earlier lookups are free.
   * - build and invalidate of one thread in cycle *n*
     - Builds accepted in cycle *n* or earlier are cancelled or cleared.
       Builds accepted from cycle *n* + 1 on are kept.
   * - build of one thread and invalidate of another, same way
     - If the build writes the way in the cycle the invalidate clears, the
       way holds the new line, valid.
   * - two builds of the same line and thread
     - The second overwrites the first in the same way. One way never holds
       a line twice.
   * - two builds of one set, different lines
     - Written in acceptance order into different ways. Each takes the
       lowest invalid way, else the victim, which the first build has moved
       on.
   * - builds of one line for two threads
     - Two ways, one for each thread.
   * - two start addresses in one 32-byte window
     - Two lines of one bank and set, in two ways. Two such lines of one
       thread are never granted in one cycle, so the second is picked at
       least a cycle after the first.
   * - two builds of one bank in consecutive cycles
     - The second is picked at least two cycles after the first.
   * - two picks on one bank
     - The second pick waits and a bank conflict is counted. The two lines
       granted in one cycle are always in different banks.
   * - several misses in one cycle, different threads
     - Each is reported on its own thread's outputs in the same cycle.
   * - two misses of one thread in one cycle
     - The older line is reported and the younger is dropped with no report.
   * - parity miss and build of the same way
     - A build that writes the way before the parity invalidate can lose its
       valid bit, which costs one more miss and build. On the same edge the
       build wins.
   * - flush of the thread in the rename output register
     - Taken if ``ren_ready`` is high in the flush cycle, withdrawn otherwise.
   * - AHB access while STATUS[0] is high
     - ID, CONTROL and STATUS reads get OKAY. A CONTROL write or a counter
       read gets ERROR, and so does a counter read waiting when STATUS[0]
       rises.
   * - CONTROL write while an update is in flight
     - OKAY at once. The core ends on the last value written.
   * - counter read after a CONTROL write
     - The read reaches the core after the written value has.
   * - counter read and a counted event in the same cycle
     - Free.
   * - first cycle after the core reset ends
     - A lookup or build presented when ``lkp_ready`` or ``bld_ready`` first
       rises is accepted. A counter read before STATUS[0] falls gets ERROR,
       and one after it waits until CONTROL has been sent again.
   * - first cycle after the fabric reset ends
     - ID, CONTROL (0x7F) and STATUS reads get OKAY at once. A counter read
       waits until the defaults have reached the core.
