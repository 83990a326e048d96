Model checking of the lookup protocol and the S to Q pipeline
=============================================================

We wrote two Murphi models before the RTL and checked them with Rumur, using
two checker threads. ``make model`` generates each checker, compiles it with
``cc -O2 -mcx16``, and fails on any error or on a run longer than five minutes.
Both models pass.

========================  ==========================================  ==========  ======  ========
Model                     Size                                        States      Time    Result
========================  ==========================================  ==========  ======  ========
``uoc_protocol.m``        2 threads, 2 lines sharing one set of        1,173,976   32 s    no error
                          2 ways, 2 pending requests per thread,
                          2-entry build buffer
``uoc_pipeline.m``        2 threads, 2 banks of one set of 2 ways,     4,421,376   134 s   no error
                          3 lines (two of them in one 32-byte
                          window), 2 micro-ops a line, queues of 4,
                          rename width 2, 2-entry request and build
                          buffers
========================  ==========================================  ==========  ======  ========

The figures are from Rumur v2025.02.02 with ``make model`` run with
``MURPHI_BUILD`` pointed outside the checkout, on the models as they stand
after the start-address and redirect-rank changes described below. The
checker's closing lines were::

    uoc_pipeline:  4421376 states, 8875094 rules fired in 134s.
    uoc_protocol:  1173976 states, 10641916 rules fired in 32s.

Start address and redirect kinds
--------------------------------

Two design changes affect the models. A line is now named by its
48-bit start address, and a lookup hits only a way whose tag and entry offset
both match, so two lines of one thread can start in one 32-byte window and
sit in one bank. A pending redirect now has a kind (resume or flush), a flush
redirect ranks above a resume redirect, and the first pick takes only one line
while the other eligible thread has a redirect pending.

The protocol model needed no change. Its lines are abstract, every way holds
the whole line identity, and it has no ranking, so a start address is simply a
line there, and two lines in one window are two lines competing for one set,
which the model already has.

The pipeline model changed in three places. The redirect register holds the
kind and the rank key and first pick follow the new rule. Lines 1 and 2 now
start in one window (as ``0x1020`` and ``0x1032`` would), so they share bank 1
and differ only in the entry offset, and each way holds the line instead of a
tag. Before the change, consecutive lines of a thread always sat in different
banks, so the rule that keeps two lines of one bank out of one pick was never
exercised. The data parity error moved to bank 1, so that it can hit short
line 2.

=====================  ===========================  ===========================
Model                  Before                       After
=====================  ===========================  ===========================
``uoc_protocol.m``     1,173,976 states, 33 s       1,173,976 states, 32 s
``uoc_pipeline.m``     4,362,339 states, 118 s      4,421,376 states, 134 s
=====================  ===========================  ===========================

The "before" figures are a run of the previous models on the same machine and
checker version. The record's earlier figures (34 s and 121 s) came from
another run of the same models.

The protocol model
------------------

This model has one rule per message: a request accepted under ``lkp_ready``,
the miss report, the build from the decoders, the resume, the flush and the
thread invalidate. The front end is a state machine (running, waiting for the
build of a missed line, build accepted), and any message that its state does not
expect is an error. So is a miss report for any line other than the oldest one
not yet delivered, a resume to a thread that is not halted, a delivery out of
request order, and a line delivered to a thread that does not own it. Two ways
must never hold the same line for one owner. A liveness property asks that each
thread can always deliver again. A ghost bit lets the front end stop flushing
for good, so every state is also checked for progress without a flush to rescue
it.

Granting moves nothing that another agent sees, so a thread's request buffer
and its lookups in flight are one queue of pending requests here. A build
completes in one step, and the victim is any way.

The pipeline model
------------------

One rule firing is one core cycle, with every table of the plan: request
buffers, per-bank grant and stage registers for T, C, D and X, the two port
registers, valid, owner and start address of every way, replacement state,
occupancy (queued and in flight), queues, the rename output register and its
round-robin pointer, halt, redirect kind, epoch, the squash register, the miss
registers, the build buffer and the build's T and C registers, the registered
invalidate and the parity-invalidate register. Builds hold their bank for their S cycle and the
next. No stall or bypass beyond the plan's is modelled.

Each cycle the front end presents its next line whenever it is running and has
one left. The decoders build a missed line as soon as ``bld_ready`` allows, and
one event may be chosen: a flush of either thread, a resume of a thread whose
build was accepted, a thread invalidate, or a data parity error on the line at X
in bank 1. The checks are:

- every queue write is the line that thread's request order expects next, after
  flushes, misses and resumes,
- a hit returns the count of its own line, from a way that the thread owns,
- occupancy never exceeds the queue depth and never goes below zero,
- occupancy equals the slots of the thread's live lookups exactly (the line
  that missed keeps its slots until the squash in the next cycle),
- no lookup meets a build of its bank in T or C,
- the epoch check at Q never drops a write that a kill had not already
  dropped,
- a thread that is eligible at S goes at most four cycles in a row without a
  grant,
- an eligible thread with a redirect pending is passed over only when a build
  holds its head line's bank or the other thread's head line takes that bank,
  and
- the front end never gets a miss report that it does not expect or that is
  out of order.

What the models leave out
-------------------------

A first pipeline model, with free inputs in every cycle and looping programs,
did not finish within five minutes (more than 14 million states, and growing).
These cuts brought it down, and each one leaves something unchecked:

- Each thread runs lines 0, 1 and 2 once, restarted only by a resume or by the
  one flush. Line 2 is short, with one micro-op.
- At most one flush (always to line 0), one invalidate and one parity error
  happen in a run, so two flushes are never in flight together and the epoch
  never wraps.
- Rename is ready on alternate cycles instead of freely. A free choice tripled
  the states.
- Miss levels, thread enable, tag parity errors, AHB-Lite, counters and the fill
  bus are not modelled. The tie-break and drain pointers are modelled, but the
  throughput they give is measured only in the reference model. Without miss
  levels the redirect rank is checked against occupancy and the tie-break
  only.
- Only one event happens per cycle, so a flush and a resume of one thread in
  the same cycle, and a resume in the cycle of a grant, are not modelled.
- The data check is by line count and owner. With a content version compared
  against the last completed build as well, the cut-down model ran past five
  minutes. Builds of one line complete in order, and the assertions on bank
  sharing cover reads racing writes, which leaves a stale way as the main case
  that only the version check would catch.
- Progress in the pipeline model is checked by the exact occupancy invariant and
  the four-cycle bound on grants. A liveness property was tried, but its pass
  did not finish in time. The protocol model does keep its liveness check.

The protocol model stays at 2 lines. With 3 lines it explored 35 million states
in five minutes and would still have had its liveness pass to run.

Findings
--------

Two counterexamples came from the design itself.

**A miss report crosses a flush.** Thread 0 presents line 0, which misses at X.
In the next cycle ``lkp_miss_valid[0]`` is high, and in that same cycle the
front end flushes thread 0 to line 1. The model's front end then took the miss
report for the new path and saw a miss for line 0 where it expected line 1. We
decided that a miss report seen in the cycle of a flush of the same thread
belongs to the old path, and the front end ignores it. After the flush cycle the
block reports no miss for any lookup accepted before the flush, because the
flush kills S to X and wins over a miss decided at X in the same cycle. This
becomes specification text on the lookup interface and a case of the
``flush_offsets`` testbench run (a flush in the cycle of ``lkp_miss_valid``).

The reference model gave one more. **A request presented with a flush needs
lkp_ready.** ``lkp_ready`` is registered, so in the flush cycle it still
reflects the old path's buffer. When the old path had filled the buffer, the
request that comes with the flush is not accepted, and the front end must
present it again in the next cycle, when ``lkp_ready`` is high. The 7-cycle
bound after a redirect then counts from that cycle. The ``latency`` run has to
drive the flush this way as well.

**A redirected thread can wait four cycles.** The four-cycle bound is tight. In
the longest wait of the earlier model, thread 1 is flushed to line 0 in bank 0.
The build of thread 1's missed line and then the build of thread 0's line, both
in bank 0, are granted two cycles apart and hold the bank for four cycles. In
the next cycle thread 0, resumed and redirected too, wins the tie-break for bank
0, so thread 1 waits a fourth cycle. Every cause is in the plan's list. Note
that builds to one bank, granted every other cycle, keep lookups off that bank
for as long as they keep coming. The specification should say so, and the
``latency`` run should include this case.

With the redirect kinds, the flushed thread in that trace now ranks above the
resumed one. The bound is still tight, though, as a copy of the model with a
three-cycle limit showed (it failed after 2,586 states). Thread 0 waits with
lines 1 and 2 buffered, both in bank 1. A build of thread 1's missed line
holds bank 1 for two cycles, the resumed thread 1 then takes bank 1 with its
redirect, and in the next cycle thread 1 wins the tie-break for bank 1 with
line 2.

**Two redirected threads were not picked together.** With a single redirect
bit, a resumed thread that could not be granted kept its redirect, and when
another thread was flushed the two tied on the first key. The next keys then
chose one of them, and it took two lines, one of them in the other thread's
bank. With miss levels, a resumed thread at level 1 went ahead of a flushed
thread at level 3, whose first line came a cycle late. A copy of the model
with the old rank and first pick fails the new redirect check after 96,995
states, here with the flushed thread first. Thread 0 is flushed to line 0
while a build holds bank 0, so its buffer fills with lines 0 and 1, and thread
1 is resumed with its missed line 1. In the next cycle thread 0 wins the
tie-break and takes lines 0 and 1, and thread 1's line 1 waits for bank 1.
With the new rule thread 0 takes line 0 only and thread 1 gets bank 1 in the
same cycle. The reference model's test of a resumed thread that regains room
while a thread at miss level 3 is flushed covers the case with miss levels.

Three traces were faults of the models (an undefined field after a flush, a tag
range too small for three lines, and a build request lost on a flush) and were
fixed in the models.

Decisions
---------

These points were not settled by the plan, and the models follow them.

========================================================  ==============================================
Decision                                                  Reason
========================================================  ==============================================
A build cancelled by a thread invalidate writes nothing:  A tag-row write that left valid and owner
no tag or data write, and valid, owner and replacement    alone would give the victim way a tag of the
state stay as they are.                                   cancelled line under the old owner.
The short-line return register, loaded at the end of C,   Otherwise the return lands after the flush has
is dropped with its lookup by a flush or squash in C.     set occupancy to zero, and wraps it.
A build at the head of the buffer whose thread has an     The build buffer drops it in that cycle, so a
invalidate acting in this cycle is not granted.           grant would leave a cancelled build holding a
                                                          bank.
When an invalidate or parity clear and a build hit one    The build writes new contents, and the clear
way in one cycle, the build wins and the way is valid.    refers to the old ones.
A grant to a thread flushed in the S cycle is dropped,    Selection ranks from registered state, and
and its pick is lost for that cycle.                      ``lkp_flush`` arrives too late to re-rank.
The drain's round-robin pointer moves to the thread       The usual round-robin arbiter. It does not
after the one drained, only when the output register      move when nothing is drained.
loads.
A thread flushed in a cycle is not a drain candidate in   Its queue is emptied at the end of that cycle.
that cycle.
A build requested for a missed line is still made when    Builds do not depend on the path, and the line
the front end flushes before it is sent.                  is correct either way.
A resume leaves a pending flush redirect as a flush,      The flush's target is the request that the
also in the cycle of a grant of that thread.              front end waits on, so it keeps the first rank.
========================================================  ==============================================

Checks of the checks
--------------------

To see that the checks can fail, we ran changed copies of the pipeline model.
Each was caught: a second pick without the room check (occupancy went out of
range), a flush that kills nothing (the occupancy invariant), a build that holds
its bank for one cycle (a lookup met the build write), and a miss on port 0 that
does not squash port 1 (miss reported out of order). In the protocol model, a
resume that leaves the thread halted ends in a deadlock. Negated probes showed
that the pipeline model reaches both threads finishing their programs (also
after a flush, an invalidate and a parity error), a full queue, a full thread
with another thread requesting, a grant to each thread in one cycle, a short
line returning slots in D, a cancelled build in C, and a build evicting the
other thread's line.

After the start-address and redirect changes we ran these changed copies of
the pipeline model, one at a time.

================================================  ==========  ===============================================
Change to the model                               States      Result
================================================  ==========  ===============================================
old rank and first pick (one redirect bit)        96,995      caught: a redirected thread is passed over
flush above resume, but no one-line limit         86,451      caught: a redirected thread is passed over
lookup compare without the entry offset           3,033       caught: hit delivers another line's micro-ops
build way choice without the entry offset         2,774,011   not caught, no error
probe: the one-line limit stops a second line     436         reached
probe: two lines of one bank, one taken           5,078       reached
probe: flush redirect ranked over resume          1,417       reached
probe: short line with a data parity error        154,343     reached
================================================  ==========  ===============================================

The build way choice without the offset is not an error that these checks can
see. A build of line 2 then overwrites the way of line 1, which costs a later
miss and build but delivers nothing wrong. The reference model's test of two
builds from one window checks that they take two ways.

What was not checked
--------------------

Everything listed as left out above. The 7-cycle latency and the drain policy's
throughput are checked only by the reference model's tests and throughput run,
not by these models. The ranking by miss level, and with it the case of a
flushed thread at miss level 3 against a resumed thread at level 1, is checked
only by the reference model's tests.

At the design's sizes
---------------------

With ``QUEUE_DEPTH`` 12 the pipeline model also runs with the design's own sizes: four
micro-ops a line, a pick of at most 8, a drain of 6 and four lines a thread, the fourth line in
the next window. ``model.mk`` writes that copy of the model and refuses it unless every constant
was replaced exactly once::

    make model PIPELINE_SIZE=design MURPHI_THREADS=3 MURPHI_TIME_LIMIT=1500

==========================  ============  ============  ========  ======
Model                       States        Rules fired   Time      Result
==========================  ============  ============  ========  ======
pipeline, design sizes      15,480,091    30,181,152    305 s     no error
protocol                    1,173,976     10,641,916    26 s      no error
pipeline, scaled (default)  4,421,376     8,875,094     130 s     no error
==========================  ============  ============  ========  ======

Probes on copies with one invariant negated, at the design's sizes: a thread holding one line
takes two more and fills its 12 slots (reached after 3,248 states), and room for one line stops a
second line that wanted a free bank (41 states). A queue holding 12 written micro-ops is never
reached in the 15.48 million states, because rename drains six micro-ops on alternate cycles
faster than four lines a thread can fill a queue. The overflow check therefore meets a full queue
only in the scaled model. The design-size run exceeds the five minutes of the default limit, so
``make model`` keeps the scaled size.
