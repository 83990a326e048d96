=========================
Razgrad-UOC design review
=========================

The architecture plan was read against the requirements before any design
work. Each finding below gives the case that failed, its severity and the fix
now in the Razgrad-UOC specification, and names the testbench run or flow run
that covers it, with its result. The testbench runs passed in the sign-off
command's bench check at the RTL freeze (commit f78e99f) and in the whole
sign-off runs route-6 and route-8.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The second pick had no room check. With rename stalled and threads at
       occupancy 11 and 12, the second thread took the leftover line and went
       to 16, then 20, losing four micro-ops a cycle at Q. A full thread at
       the top of the ranking also used up a pick, and two full threads
       held the workload to 3.4 micro-ops per cycle.
     - serious
     - Only eligible threads are ranked, which asks for room for a whole
       line. Both picks are capped at min(``QUEUE_DEPTH`` - occupancy, 8)
       micro-ops in whole lines, so occupancy never exceeds ``QUEUE_DEPTH``.
     - ``+test=stall_full`` with the occupancy and overflow assertions,
       ``+test=workload``, the reference model's four-thread run: all pass
   * - 2
     - A flush was seen only at Q. A line granted in cycle 1 and a flush in
       cycle 2 let a later short-line return wrap occupancy to 29 and hang
       the thread. A wrong-path miss after the flush halted the new path,
       and micro-ops in the rename output register were delivered after the
       flush.
     - serious
     - A flush kills the thread's lookups in S to X and withdraws its
       micro-ops from the rename output register. Killed lookups return no
       slots later, report no miss, squash nothing and leave replacement
       alone. The flush wins over a halt in the same cycle, and a 3-bit
       epoch guards Q as well.
     - ``+test=flush_offsets``, the Murphi pipeline model: both pass
   * - 3
     - Recovering from a miss needed a flush, which empties the queue. With
       line A hit and A + 1 missing in one grant and two of A's micro-ops
       already at rename, the other two were lost, or a restart at A
       repeated the first two.
     - serious
     - ``lkp_resume`` clears the halt and keeps the queue, which holds only
       micro-ops older than the miss. ``lkp_flush`` stays the redirect.
     - ``+test=miss_resume``, the Murphi protocol model: both pass
   * - 4
     - Two builds to one bank in consecutive cycles met on the single-port
       tag macro. The second read the row on the edge at which the first
       wrote it, giving a duplicate way or a lost write.
     - serious
     - A build holds its bank against lookups and builds in its pick cycle
       and the next. Builds wait in a two-entry buffer with a registered
       ``bld_ready``.
     - ``+test=builds`` with the assertion of one way per tag and owner:
       passes
   * - 5
     - The core copy of the configuration was written only through the
       crossing. After power-on the core ran for some cycles on unknown
       values, and after a core reset alone it kept values that AHB no longer
       showed.
     - serious
     - The core copy resets to the defaults, and the fabric side sends
       CONTROL again when the core leaves reset.
     - ``+test=reset_core``, ``+test=reset_fabric``, the four-state
       simulation with no unknown control output after reset: all pass
   * - 6
     - With full scan the reset synchronizers sat in the chains, and shifting
       a 0 into the second stage reset the domain and cleared the chains.
     - serious
     - Scanned flops reset synchronously. The synchronizer flops stay out of
       the chains, and the reset wrapper holds the internal reset inactive
       while ``scan_en`` is 1.
     - scan shift simulation through every chain with both values in every
       position, also with both resets held low: passes on the routed
       netlist
   * - 7
     - Tag misses were found at C and parity misses at X. A parity error on
       A and a tag miss on A + 1 in one grant reported A + 1 first and
       skipped A. One miss port could also meet three misses in a cycle.
     - serious
     - Every miss is decided at X, oldest first within a thread, and each
       thread has its own miss output.
     - ``+test=parity``: passes. Parity errors can't be made at the ports, so
       the run covers the miss order, not the parity path itself
   * - 8
     - The 7-cycle bound failed when three threads presented at once, or when
       a redirected thread with an L1 miss sat behind two level-1 threads.
     - serious
     - The bound counts from a request's pick, and the interface
       specification lists every cause of waiting. A pending redirect ranks
       a redirected thread first, so its first request meets 7 cycles except
       in the few cases that the interface specification lists, such as two
       other redirected threads ranking above it, a bank conflict or a
       build.
     - ``+test=latency`` with the 7-cycle assertion and the demoted
       redirected thread: passes
   * - 9
     - The cap min(``QUEUE_DEPTH`` - 1 - occupancy, 8) left one entry of
       every queue unused and held depth 12 to 4.57 micro-ops per cycle.
     - minor
     - The cap is min(``QUEUE_DEPTH`` - occupancy, 8).
     - the reference model's throughput at ``QUEUE_DEPTH`` 12, 16, 20 and 24:
       5.45, 6.0, 6.0 and 6.0 micro-ops per cycle
   * - 10
     - Returning a short line's slots at C put the SRAM's derated
       clock-to-output in the one-cycle occupancy loop, about 1,130 to 1,180
       ps against the 1,176 ps period.
     - minor
     - The returned count is registered at the end of C and subtracted in D.
     - sign-off setup at SS on the routed layout: every path met, worst
       +94 ps (route-6)
   * - 11
     - The read buses were routed on M4 over the east pair, inside the
       macros' M1 to M4 obstruction.
     - minor
     - The buses cross the macros on M6 and use M4 only in the channels.
     - layer use after global route: M6 29% used, no edge over capacity,
       and detailed routing clean (route-1)

Second review
=============

A second reading of the plan against the requirements gave four more cases.
Each was turned into a testbench run and a unit test of the reference model
and run on the design as it stood at the freeze (commit f78e99f). Two of
them held for the design as well and were fixed in commit 1293676. The other
two held for the plan only, because the specification had already departed
from it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The plan empties a thread's request buffer only on a flush. After a
       miss of L0, lines L5 to L8 still in the buffer would be looked up as
       soon as the thread resumed, ahead of L0 presented again, and reach
       rename first.
     - serious
     - Already in the specification (section Misses, squash, halt and
       resume): the squash in the cycle after X empties the request buffer,
       ``lkp_ready`` is low while the thread is halted, and the front end
       presents the missed line and every later line again.
     - ``+test=miss_order``: passed at the freeze and after the fix; the
       model's order tests fail on a copy that keeps the buffer
   * - 13
     - The ports carried the 43-bit window address. A branch into the middle
       of a 32-byte window hit the line built from the window's start and
       delivered micro-ops from before the target, and a window of more
       than four micro-ops needed two builds of one address, the second
       overwriting the first.
     - serious
     - Lookups, miss reports and builds carry the 48-bit start address. The
       tag entry holds the entry offset, which hits and a build's way match
       compare. Two lines of one thread may share a bank, which the first
       pick already checks.
     - ``+test=entry_offset`` after the fix; the model's offset tests fail on
       a copy without the offset compare
   * - 14
     - The plan gives a missing line's four slots back at X. A one-micro-op
       line that had already returned three slots in D and then failed
       parity left occupancy at 9 against a true 12, and a later full line
       overfilled the queue.
     - serious
     - Already in the specification (section Occupancy): a squash or flush
       clears the thread's in-flight count to zero, which returns exactly
       what is still reserved.
     - ``+test=short_parity`` with the occupancy assertion: passed at the
       freeze and after the fix; the model's tests fail on a copy that
       returns four slots at X
   * - 15
     - A resumed thread without room kept its redirect bit. When a drain
       gave it room in the cycle in which a flushed thread at miss level 3
       presented its target, the resumed thread ranked first and took two
       lines, and the flushed thread's line took 8 cycles with no bank
       conflict.
     - serious
     - A pending redirect has a kind, a flush ranks above a resume, and the
       first pick takes one line while another eligible thread has a
       redirect pending.
     - ``+test=redirect_rank``: failed at the freeze (flushed in cycle 77, at
       rename in cycle 86 against 85), passes after the fix; the Murphi
       pipeline model's redirect check

Review of the landed design
===========================

The landed RTL, testbench, specification, constraints, flow scripts and run
records were read against the requirements and the plan at the commit that
the README named for route-11 and eco-2. Nothing was simulated or run for
the reading itself. It gave eleven more cases, and each was then turned into
a testbench run, a unit test or a flow run, run on the design as it stood,
and fixed where it held. The RTL fixes are in commit 99a323f and the tests in
commit 4402a6a and after.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - ``QUEUE_DEPTH`` had been set by what the equivalence job could prove.
       Depth 12 comes nearest the planned size and keeps 5.45 micro-ops per
       cycle, but its netlist gave no verdict against the RTL, so the design
       had gone back to 16. The queue's pointers have states at or above the
       entry count in which the RTL read outside its entry array, a value
       that a proof from free registers can't know.
     - serious
     - The queue's read side covers every row that its index can name, and
       rows past the last read as zero. The depth is 12.
     - equivalence of the synthesized netlist at depth 12: EQUIVALENT in
       36 s (inconclusive with 17,476 points undecided before the fix);
       the bench, coverage and mutants at 12 (all pass); both builds at 12:
       every check but two of the project's fault entries in route-13 and
       eco-3 from a clean clone, and SIGNOFF PASS after their fix (route-14,
       eco-4) and under the release bars from a clean clone (release 1.0,
       route-15 and eco-5)
   * - 17
     - Fill stage 2 loaded in the cycle the core reset asserted, so the
       fill fields changed while ``fill_out_valid`` was low. The bench's fill
       image copied the RTL and stopped comparing in reset.
     - serious
     - Stage 2 loads only outside reset. The bench compares the fields with
       the last valid value through and after every reset.
     - ``+test=reset_core`` with a fill in the cycle before each core reset:
       failed before the fix ("cycle 356: fill_out data, address or ECC
       differ from the last valid value"), passes after it
   * - 18
     - A fabric reset with a configuration or counter transfer in flight
       returned the toggle to 0 and changed the payload on the same edge,
       while the core could still be capturing the old payload.
     - serious
     - A transfer in flight to a running core keeps its toggle and payload
       through the reset, and the defaults follow once it is answered. While
       the fabric side sees the core in reset it drops the toggle to the
       core's reset value and launches nothing.
     - ``+test=fabric_offsets``, ``hresetn`` at 32 offsets after a launch:
       passes at the ports before and after the fix, because a zero-delay
       simulation can't show a mix of bits. A payload-stability assertion in
       a scratch copy of the slave fired in all 32 cases before the fix and
       stayed quiet after it. Sign-off's mutant that undoes the fix survived
       that run, so each write case now turns the counters off and must lose
       CYCLES counts before the defaults land, which kills it (control
       mutants 20 of 20). The crossings check passes.
   * - 19
     - No run observed the core's CONTROL defaults after a core reset, so a
       core copy that kept its old value through reset would pass.
     - serious
     - A run disables thread 0 and the counters before the core reset and
       keeps thread 0 requesting through the release.
     - ``+test=reset_control``: passes. A reset value of 0x3F in a scratch
       copy fails it ("CYCLES reads 0 after the resend"), and a core copy
       kept through reset fails it too.
   * - 20
     - The interface counted four slots for every line in flight until its
       write, while the RTL and the bench give a short line's unused slots
       back in D, two cycles earlier.
     - serious
     - The interface states the return at the end of *g* + 3 for a line
       granted in *g*, with an example at depth 12.
     - ``+test=short_return``: the next grant in *g* + 4 (the old text gave
       *g* + 6): passes. Holding the slots until the write fails it.
   * - 21
     - Parity faults were injected only in bit 0 of micro-op 0 and in tag bit
       42.
     - minor
     - The fault hook chooses the slot and the bit.
     - ``+test=fault_slots``: bad micro-ops in slots 1 to 3, a bad unused
       slot that must hit, and flipped count and offset bits of a tag entry:
       passes. Checking slot 0 only, checking unused slots, or forcing the
       tag parity good fails it.
   * - 22
     - Resets changed only 10 ps after a clock edge, and the build in the
       first cycle after a core reset came with 80% probability.
     - minor
     - Every core reset falls at a random point inside a cycle, with
       ``lkp_ready`` and ``bld_ready`` checked 1 ps later, and a build is
       always presented in the first ready cycle after it.
     - the reset runs: pass. Dropping the reset gate on ``lkp_ready`` fails
       them ("not low 1 ps after rst_n fell").
   * - 23
     - The specification said that the Python model gives the bench its
       expected streams, but the bench uses its own model and nothing
       compared the two.
     - minor
     - A unit test replays a recorded bench run in the reference model. It
       found a fault in the reference model, which left a flushed thread out
       of the drain's choice, and the model now follows the specification.
       The specification describes the two models as they are.
     - ``tests/test_bench_model.py``: failed at cycle 319 before the model
       fix, passes after it
   * - 24
     - The specification held the block's static drop to the whole 3% and
       left the top level's drop to the core's own share, while the drops of
       the levels add.
     - minor
     - The block takes 1% (``ir_drop_pct``), and the core's grid and the
       levels above it take 2%. The specification and the integration notes
       say so.
     - sign-off ir against 1%: 0.57% on the frozen build (route-13) and
       0.58% on the ECO build (eco-3)
   * - 25
     - The SRAM clock lead passed its 30 to 50 ps window by 0.6 to 0.8 ps at
       TT, and nothing said what the window protected.
     - minor
     - Each corner's window is derived from the slacks at the SRAM pins
       (input hold and read setup below, input setup and read hold above),
       in the specification, section SRAM clock lead window.
     - the clock arrival check at every corner: route-12's leads keep 8.6 ps
       or more inside the derived windows (35.1 ps at TT)
   * - 26
     - The records of the signed-off runs showed no timing paths.
     - minor
     - Each record of a whole run carries the worst setup path of each group
       at SS, the worst hold path at FF and the congestion summary, written
       by ``scripts/timing_excerpts.py``.
     - the records of route-12, route-13 and eco-3
