=========================
Razgrad-UOC design review
=========================

The architecture plan was read against the requirements before any design
work. Each finding below gives the case that failed, its severity and the fix
now in the Razgrad-UOC specification, and names the testbench run or flow run
that covers it, with its result. Rows 37 to 39 are faults of release 1.1's RTL
against the interface specification and the specification. The testbench runs passed in the sign-off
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
     - Scanned flops reset synchronously. The synchronizer flops that clear
       asynchronously stay out of the chains, and the reset wrapper holds the
       internal reset inactive while ``scan_en`` is 1, also when the plain
       second flop of row 39 shifts a 0.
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

Review of release 1.0 and the speed grade plan
==============================================

Release 1.0 was read against the requirements, and the plan for the 1,000 MHz
speed grade was reviewed before the grade was built. Rows 27 to 31 come from
the reading of the release and rows 32 to 36 from the review of the plan. Each
was then turned into a check, a flow run or a change to the documents.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - The specification's floorplan gave the plan's columns (20, 92, 40, 92
       and 72 um, 316 um in all) on a die 333.18 um wide, so nobody could
       check the centre channel against the 625 fill wires, or a pair
       channel's fill, on the layout that ships.
     - minor
     - The floorplan check prints the as-built width and cell fill of every
       column, and with the routed DEF the nets and wires that cross each
       channel and macro column against their tracks and the plan. The
       specification gives them for release 1.0 and for the grade.
     - the floorplan check on route-15 and eco-5 (centre channel 44.08 um,
       733 to 1,223 nets a line, M7 71% used at the busiest line) and on
       grade-3 (the same columns, M7 74.9%); it fails on a routed DEF that
       it can't read (unit test)
   * - 28
     - The README's picture drew every routed wire over the cells, which
       hid the macros, the channels and the units' regions.
     - minor
     - A placement picture with cells coloured by unit, macros and channels
       named and routing hidden (``make placement-picture``, also in ``make
       signoff``). The routed pictures stay in runs/.
     - the README's picture, drawn from route-15's placed DEF
   * - 29
     - The hand-off Liberty came within 1.2 ps of its 23.5 ps tolerance
       (+22.3 ps of hold at ``bld_uops[23]``, SS), and the error does not
       shrink with the period: the four worst differences of release 1.0
       (21.66 and 22.30 ps frozen, 20.01 and 21.83 ps ECO) all exceed the
       grade's 20 ps.
     - serious
     - The model session timed the inputs of a gate that carry one signal as
       switching together, where sign-off times each input alone (an AO32
       with one signal on A2 and A3 on the ``bld_uops[23]`` path). The
       models are now written input by input, the model check takes
       sign-off's driver, load and derates on both sides, and its tolerance
       is 2% of each build's period. The rest, up to about 20 ps, came from
       the views' parasitics: the router's extraction gave about 9% more
       wire capacitance per net than sign-off's. The hand-off SPEF is now
       extracted from the hand-off DEF as sign-off extracts it.
     - the model read-back of every build at 2% of its period: frozen 6.57
       ps of 23.52 and ECO 7.31 ps (setup of ``fill_in_data[287]``, SS) on
       release 1.0's databases, grade 3.33 ps of 20 on grade-3; route-16's
       frozen netlist read-back within 0.15 ps of sign-off (was 3.5 ps);
       release 1.1 from a clean clone: frozen 6.57 ps, ECO 7.31 ps and
       grade 3.33 ps, netlists within 0.15, 0.32 and 2.49 ps of sign-off
       (route-18, eco-6, grade-5); it fails on a model of another corner and
       on a SPEF with a net dropped (fault entries)
   * - 30
     - The hand-off GDS carries 74,786 DRC markers (75,362 in the ECO build)
       in rules that stock blocks break too, and the deck ran on 116 of the
       die's 578 windows of 10 um, which no document said. An integrator
       who runs DRC on the core sees the markers unexplained.
     - minor
     - The integration notes list the markers by rule class for each build,
       say why the command accepts them and how many windows were checked,
       and so does the README. Two further seeds on both released layouts
       widened the sample, each recorded with the windows it drew.
     - the sign-off drc check at seeds 0, 1 and 2 on route-15 and eco-5:
       PASS six times, stock rules only, 246 of 578 windows of each build
       checked in all (``runs/drc-seeds.rst``); grade-3 at the command's own
       draw: 73,312 markers in 14 stock rules
   * - 31
     - A fresh clone of main shows no tag ``v1.0``, so the release can be
       found only through the README's text.
     - minor
     - A release table in the README gives the release, its commit and its
       record.
     - the README's release table, with releases 1.0 and 1.1
   * - 32
     - The plan scaled the port budgets with the period (470 to 400 ps in,
       590 to 500 ps out), which handed the block 70 to 95 ps of the
       neighbours' time. Only that turned the worst input path
       (``bld_valid``, +137.2 ps at 1,176 ps on eco-5) from -38.8 ps into
       +41 ps.
     - serious
     - The budgets stay the requirements' figures in ps in the plan, the
       grade's limits and the one SDC, which takes only the period and the
       crossing bound from the build.
     - sign-off sdc and slack of the grade: grade-3 passes with the
       requirements' budgets, worst input path +5.7 ps (``ren_ready``, SS)
   * - 33
     - The plan's starting slacks came from the frozen layout under the old
       kit. Under the updated kit (eco-5) register to register is -16.1 ps
       at 1,000 ps on a path whose logic is already SLVT and whose largest
       stage is an LVT ``SDFHx1`` (121 ps), which no Vt change reaches.
     - serious
     - The plan quotes eco-5. The grade lets repair size scan flops within
       LVT, and is synthesized and repaired at 1,000 ps from the start.
     - sign-off slack of the grade: grade-3, register to register +68.4 ps
       at SS, 254 scan flops sized up within LVT
   * - 34
     - Keeping the block's 1% while every current rises by 1,000/850: a core
       grid that drops 2% at 850 MHz drops 2.35% at 1,000 MHz, and 1% plus
       2.35% exceeds 3%.
     - serious
     - The split holds at each grade's own currents, and the core's grid is
       sized for the fastest grade that ships. The grade's limits count 3.53
       mW per data macro and 1.77 mW per tag macro.
     - sign-off ir of the grade: grade-3, 0.62% per rail at 3.53 and 1.77 mW a macro, against 1%
   * - 35
     - Budgets rounded down to 5 ps took up to 1.7 ps from a neighbour.
     - minor
     - No longer applies, because the budgets stay in ps (row 32).
     - row 32
   * - 36
     - At 1,000 ps the upper end of the SRAM clock lead window at SS is set
       by setup into the SRAMs (232.2 - 176 = 56 ps, about 53 ps under the
       updated kit), not by read hold, so the flow's 30 to 50 ps target
       leaves only a few ps.
     - minor
     - The grade aims the lead at 20 to 40 ps at SS, and its window is
       derived again on its own layout (specification, section Speed grade
       1000). Input setup does set the upper end at SS there, at 139.1 ps
       after repair.
     - the clock arrival check of the grade: grade-3's leads keep 5.6 ps or
       more inside the derived windows (FF, bank 0 tag macro)
   * - 37
     - A lookup hit and a build of the same set picked one or two cycles
       apart (all four ways valid, bits 000, hit on way 0). The build's way
       choice did not see the hit, which was still in D or X, and the hit's
       pseudo-LRU use landed after the build's or was dropped. A fifth line
       replaced the line just hit (way 0) instead of way 2, and a rewrite
       of way 3 left way 0 or way 2 as the victim instead of way 1. The
       Builds section said that the build's update wins, against the
       Pipeline section's bypass rule.
     - moderate
     - A build's use is held back to land three cycles after its compare,
       as a hit's does, so every use lands in compare order. The way choice
       applies the hits in D and X and the use landing in C. A hit dropped
       after the choice has steered it but never changes the bits
       (specification, Pipeline and Builds).
     - ``+test=plru_order``: fails on release 1.1's RTL at one and two
       cycles apart in cases A and B (the fifth line replaced L2 where L1
       was expected), passes after the fix at -3, -2 and 1 to 5 cycles
       apart, with and without an earlier hit, and with a flush of the hit's
       thread in and before the build's compare; the reference model's unit
       tests of the same cases; sign-off bench of route-21, eco-8 and grade-8 (release 1.2)
   * - 38
     - After CONTROL writes that leave the request and acknowledge toggles
       at one, a core reset made the core load the last payload (0x7D,
       thread 1 disabled, or a write sent just before the reset) within two
       cycles of leaving reset, instead of running on 0x7F until the fabric
       side sends its copy again. The acknowledge holds through the core
       reset, and the fabric side dropped the toggle to zero but left the
       payload.
     - serious
     - While the fabric side sees the core in reset it drops the toggle with
       the defaults as payload, the same request that a fabric reset
       leaves. The core then answers it by loading 0x7F. A counter read that
       is waiting still ends in ERROR, because the acknowledge only moves
       when the core answers (specification, Configuration, counters and
       the crossing).
     - ``+test=control_after_reset``: fails on release 1.1's RTL (thread 1's
       lookup in the first ready cycle after a 12 ns core reset is never
       picked), passes after the fix (miss reported 6 cycles after it was
       presented); ``+test=reset_core`` now also checks that the counter
       read in flight at the core reset ends in ERROR or in OKAY with a
       count from before the reset; sign-off bench of route-21, eco-8 and grade-8 (release 1.2)
   * - 39
     - The core reset synchronizer's output fell as soon as ``rst_n`` fell,
       at any point of the cycle. It is part of the fill stage 2 clock
       gate's enable, so the latch could close on a changing input and give
       the 624 payload flops a runt pulse, while ``fill_out_valid`` took
       the same net through a synchronous reset and could resolve the other
       way. The configuration acknowledge and the counter snapshot were
       separate loads of the same net. Only the maximum delay from the
       ``rst_n`` port bounded these paths.
     - serious
     - The synchronizer's second flop has no asynchronous clear, so the
       reset reaches every register and clock gate enable at a clock edge,
       as a timed path of ``clk`` (``hclk`` for the fabric reset). A second
       chain that clears at once keeps ``lkp_ready`` and ``bld_ready`` low
       from the moment ``rst_n`` falls. The logic enters reset at the
       second edge after the input falls (interface specification, Resets).
     - the sign-off slack check of route-21, eco-8 and grade-8 (release 1.2) times the paths from
       ``u_core_reset.second_stage`` to every load, the fill gate's enable
       included, at every corner (excerpts in ``runs/release-1.2.rst``); a zero-delay run
       can't show the split, and ``+test=reset_core`` checks the new edge

