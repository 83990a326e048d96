Speed grade 1000, first whole sign-off run
==========================================

Run grade-2 is the second layout of the speed grade, with the floorplan repair held to the
don't-use list (commit b080792), taken to GDS by ``make grade-layout`` and judged by a whole
run of ``signoff run signoff/razgrad_uoc_1000.toml -j 8`` (about 80 minutes). Its picture is
``runs/grade-2.png``.

Layout
------

Every flop stayed LVT (14,499 ``SDFHx1``, and 183 sized up to ``x2`` to ``x4`` by repair). The
router's extraction gave +3.7 ps of setup and +6.5 ps of hold after the routed repair, and the
layout took 8 minutes on 8 threads.

Sign-off
--------

::

    PASS  lock, rebuilt, design, size, placement, structure, grid, bench, equiv, crossings,
          coverage, parasitics, electrical, slack 42 of 42, corners 14 of 14, lvs, macros, power,
          routing, ir, gatesim, rtl, drc, mutants, clocks, sdc, constrained, exceptions, goals
    ERROR faults       6 of 9 items passed, 225 s
    ERROR record       runs/signoff.csv has no row for razgrad_uoc_1000
    SIGNOFF FAIL razgrad_uoc_1000 (not signed off): 29 passed; failed: faults, record

==============================  =================  ==================================
Figure                          grade-2            Limit
==============================  =================  ==================================
Setup, func, SS                 +6.1 ps            0 at 1,000 ps
Setup, func, TT / FF            +89.2 / +130.6 ps
Hold, func, FF / TT / SS        +5.1 / +15.5 /     0
                                +25.2 ps
Static drop                     0.53%              1% at 3.53 and 1.77 mW a macro
Power                           77.4 mW
Placed cells, utilization       83,904, 57.2%
Clock skew, port skew           29.7 ps, 14.9 ps
DRC                             0, 72,975 stock    116 of 578 windows
                                markers in 14
                                rules
Throughput                      5.45 micro-ops     at least 5
                                per cycle
==============================  =================  ==================================

The hold slack at FF is thin. A top level that times the block flat can read hold a few ps worse
than the block alone, so this margin is listed as a weakness of the grade.

Project checks: floorplan 0 misses, no banned cell among 225,614 instances, scan shift through
all 32 chains, SLVT 3.91%. The grade's Liberty models, written with the fix of design review row
29, stay within 16.5 ps of flat timing (setup of ``lsu_l1_miss[3]`` at SS) against the 20 ps
tolerance.

What failed
-----------

Three fault entries failed because their checks failed on the undamaged build:

* The outline check found 694 differences from the released abstract. ``place_pin`` centres a
  pin on a whole database unit, so each 69 nm pin on the north edge came out 1 nm higher
  (166.521 to 166.591 um, released 166.521 to 166.590), and the abstract's outline grew with it.
  The abstract-against-DEF check failed on the same nanometre. The floorplan now makes each pin's
  shape from the released rectangle directly.
* The read-back of the netlist and parasitics stopped on two adder carry outputs that have no
  net at all in this netlist, which the script did not expect (``object 'NULL' not found``). It
  now passes over such pins, as it passed over outputs whose net has no load.

The record check needs a run with ``--record``, which the next run (grade-3) makes.
