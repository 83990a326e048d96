Release 1.2: the repaired RTL, all three builds signed off under the release bars
=================================================================================

Runs route-21 (frozen build), eco-8 (ECO build) and grade-8 (speed grade 1000) are release 1.2,
the first release of the RTL repairs of design review rows 37 to 39. They come from one call of
``make signoff`` with the sign-off command's release bars, from a clean clone of commit 4975f9f,
with an empty ``HOME`` and an empty build folder::

    git clone <repository> rel12 && cd rel12          # at 4975f9f, working tree clean
    ln -s <empty folder> build
    HOME=<empty folder> make signoff SIGNOFF_FLAGS=--release     # 01:04 to 02:48, exit 0

The call ran synthesis, the frozen layout to GDS and its views, the frozen sign-off run, the view
read-back, the floorplan, four-state, scan shift, SLVT share and SRAM clock lead checks, the ECO
of the late kit update with its changed-instance check, the ECO build's views, the ECO sign-off
run, its view read-back and its checks; and beside them, in a second stream, the grade's
synthesis, layout, views and sign-off run, followed by the grade's view read-back, outline,
floorplan, banned-cell, scan, SLVT and clock lead checks. Sign-off ran at 8 threads, with at most
two runs at once. Every build's views were written and read back inside this call, so unlike
release 1.1 no separate hand-off call followed, and no GDS was merged a second time. The clone's
working tree was still clean afterwards. All three sign-off runs were under ``--release``, with
an empty pending list, compared the lock, and compared their figures with ``runs/signoff.csv``,
the record of route-20, eco-7 and grade-7.

The routed DEF of each build equals, byte for byte, the one built in the working checkout before
the release from the same inputs (route-20, eco-7 and grade-7), so the record and the excerpts
below describe the same layouts.

The repairs
-----------

Release 1.1's RTL had three faults against the interface specification and the specification.

*Replacement order (row 37).* A build's pseudo-LRU use landed at the end of D and a delivered
hit's a cycle after X. A hit compared one or two cycles before a build of its set was still in D
or X when the build chose its way, and its use then landed after the build's (one cycle apart)
or on the same edge, where the build's won (two). Now a build's use is held back two registers,
so every use lands three cycles after its compare, and the way choice applies the hits still in
D and X and the use landing in C. A hit dropped after it steered a choice never reaches the bits.

*CONTROL after a core reset (row 38).* The core's acknowledge holds through a core reset, and the
fabric side dropped the request toggle to zero but left the payload. With the acknowledge left at
one, the core took the drop as a request on leaving reset and loaded the last payload. The fabric
side now loads the defaults where it drops the toggle, so the core answers with 0x7F.

*Reset assertion edge (row 39).* The reset synchronizer's output fell with ``rst_n`` at any point
of the cycle and fed the fill stage 2 clock gate's enable and the configuration acknowledge beside
loads that had to agree with them. The synchronizer's second flop is now a plain flop, so the
reset reaches every register and gate enable at a clock edge on a timed path, and a second chain
keeps ``lkp_ready`` and ``bld_ready`` low from the moment ``rst_n`` falls.

Testbench runs of the two zero-delay faults, on release 1.1's RTL (commit 0c2c79b) and on the
repaired RTL (commit 83e38a0), each alone::

    +test=plru_order           release 1.1 RTL: BENCH FAIL cycle 264: case A, d = 1, no earlier hit, L1
                               expected to be replaced: the lookup of L2 missed, so the fifth line replaced
                               L2 (lkp_miss_valid[0] is 1 in cycle 264)
                               repaired RTL:    BENCH PASS
    +test=control_after_reset  release 1.1 RTL: BENCH FAIL cycle 140: thread 1's lookup presented in cycle
                               134, the first with lkp_ready[1] high after the core reset, was not picked at
                               first chance on the default CONTROL 0x7F (lkp_miss_valid[1] is 0 in cycle 140)
                               repaired RTL:    BENCH PASS

A scratch copy of the run that takes one case at a time (not kept) failed on the release 1.1 RTL
at one and two cycles apart in all four combinations of cases A and B with and without the
earlier hit, and passed at -3, -2, 3, 4 and 5 cycles apart. The third fault can't show in a zero-delay run. Its mend is shown by timing:
the sign-off slack check of each build times the paths from ``u_core_reset.second_stage`` to every
load at every corner, and the excerpts at the end give the worst of them, with the fill stage 2
clock gate's enable, on each build. The mutation check of the repaired RTL first left one
survivor (``hold_transfer`` stuck at 0 in the logic of ``request_data``), because with the new
edge a launch can come on the first ``hclk`` edge after ``hresetn`` falls. ``+test=fabric_offsets``
now also drops ``hresetn`` up to one ``hclk`` cycle before a launch, and all 30 mutants are caught
(20 of 20 control mutants), here and in each run of this release.

Before and after, at the release bars (release 1.1 against release 1.2):

=======================================  ==================  ==================
Figure                                   release 1.1         release 1.2
=======================================  ==================  ==================
setup at SS, frozen / ECO / grade        +137.7 / +137.2 /   +150.4 / +135.4 /
                                         +5.7 ps             +48.9 ps
hold at FF, frozen / ECO / grade         +7.8 / +12.9 /      +7.2 / +11.7 /
                                         +7.9 ps             +7.4 ps
cells from synthesis (grade)             67,030 (65,773)     65,829 (64,225)
registers                                14,696              14,730
power, frozen / ECO / grade              64.5 / 65.4 /       64.6 / 65.4 /
                                         77.2 mW             76.9 mW
static drop, frozen / ECO / grade        0.57 / 0.58 /       0.44 / 0.44 /
                                         0.62%               0.52%
=======================================  ==================  ==================

Verdicts
--------

::

    SIGNOFF PASS razgrad_uoc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS razgrad_uoc_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS razgrad_uoc_1000: 31 passed; not applicable: frozen, antenna, levels

    every level: lock, rebuilt 4 of 4, placement, size, structure, design 14 of 14, grid, equiv,
    crossings 8 of 8, coverage, bench 16 of 16, macros, lvs, parasitics, electrical, slack 42 of 42,
    corners, rtl, routing, power, gatesim 24 of 24, ir, drc, mutants, exceptions, clocks 16 of 16,
    constrained, sdc, goals 2 of 2, record 16 of 16 PASS; faults 8 of 8 (frozen, ECO) and 9 of 9
    (grade); ECO level also frozen 10 of 10

``frozen`` has nothing to hold at the frozen level or in the grade, ASAP7 has no antenna rules,
and ``levels`` needs a hardened block among the macros. Each run's report is
``build/signoff/razgrad_uoc/report.json``, ``build/signoff/razgrad_uoc_eco/report.json`` and
``build/signoff/razgrad_uoc_1000/report.json`` of the clone (version 1.6d, ``"release": true``,
nothing in ``not_run``).

The project's own checks, from the same call::

    frozen build (route-21)
      floorplan check: 0 misses, with the routed DEF's channel fills
      XPROP PASS: 552 core and 260 fabric cycles with every control output known
      SCAN PASS: 32 chains shifted over 2886 cycles
      VT PASS: SLVT share 1.49% (limit 35%)
      CLOCKS PASS: every SRAM clock pin within its window, FF 12.8 to 163.6 ps, SS -37.3 to 152.3 ps, TT -5.9 to 159.5 ps
      VIEWS PASS: abstract, GDS, models, netlist
    ECO build (eco-8)
      ECO CHANGES PASS: 22920 changed instances, all listed; no banned cell left; fixed cells and 227044 supply shapes as frozen
      SCAN PASS: 32 chains shifted over 2886 cycles
      VT PASS: SLVT share 1.46% (limit 35%)
      CLOCKS PASS: every SRAM clock pin within its window, FF 12.8 to 163.6 ps, SS -37.3 to 152.3 ps, TT -5.9 to 159.5 ps
      VIEWS PASS: abstract, GDS, models, netlist
    speed grade (grade-8)
      OUTLINE PASS: outline, pin names, directions, layers and places equal the released block's
      floorplan check: 0 misses
      BANNED PASS: none of the 69 banned cells among 223939 instances
      SCAN PASS: 32 chains shifted over 2886 cycles
      VT PASS: SLVT share 2.57% (limit 35%)
      CLOCKS PASS: every SRAM clock pin within its window, FF 13.1 to 163.3 ps, SS -34 to 139 ps, TT -6 to 158.5 ps
      VIEWS PASS: abstract, GDS, models, netlist

Figures
-------

.. table:: Worst slack by mode and corner, release 1.2

   ======  ======  =========  =========  =========  =========  =========  =========
   Mode    Corner  Setup,     Setup,     Setup,     Hold,      Hold,      Hold,
                   frozen     ECO        grade      frozen     ECO        grade
   ======  ======  =========  =========  =========  =========  =========  =========
   func    SS      +150.4 ps  +135.4 ps  +48.9 ps   +23.6 ps   +34.6 ps   +19.1 ps
   func    TT      +253.2 ps  +248.4 ps  +125.6 ps  +13.6 ps   +20.6 ps   +15.8 ps
   func    FF      +304.7 ps  +299.9 ps  +158.5 ps  +7.2 ps    +11.7 ps   +7.4 ps
   shift   SS      +660.8 ps  +682.7 ps  +399.5 ps  +23.6 ps   +34.6 ps   +19.1 ps
   shift   TT      +825.2 ps  +838.6 ps  +590.0 ps  +13.6 ps   +20.6 ps   +15.8 ps
   shift   FF      +914.3 ps  +923.5 ps  +694.3 ps  +7.2 ps    +11.7 ps   +7.4 ps
   ======  ======  =========  =========  =========  =========  =========  =========

The grade's period is 1,000 ps and the released builds' 1,176 ps, so the setup columns are not
comparable across builds.

.. table:: Main figures, release 1.2

   ==========================  =================  =================  =================
   Figure                      route-21 (frozen)  eco-8 (ECO)        grade-8 (grade)
   ==========================  =================  =================  =================
   period                      1,176 ps           1,176 ps           1,000 ps
   cells from synthesis        65,829             (same netlist)     64,225
   registers                   14,730             14,730             14,730
   die (um)                    333.18 x 166.59    kept               333.18 x 166.59
   placed cells                83,551             85,457             82,382
   standard cell area          12,257 um2         12,744 um2         12,755 um2
   utilization with macros     55.6%              56.5%              56.5%
   wire length                 0.9415 m           0.9455 m           0.9176 m
   power, workload run         64.6 mW            65.4 mW            76.9 mW
   static drop, worst rail     0.44% (limit 1%)   0.44%              0.52%
   port skew                   13.9 ps            14.2 ps            21.9 ps
   clock skew                  30.8 ps            31.4 ps            34.7 ps
   clock slew                  27.0 ps            27.8 ps            27.9 ps
   throughput (bench)          5.45               5.45               5.45
   lines, branches, mutants    100%, 100%, 100%   100%, 100%, 100%   100%, 100%, 100%
   DRC, 116 windows            74,535 stock       75,725 stock       70,887 stock
                               markers, 0 judged  markers, 0 judged  markers, 0 judged
   banned instances            21,014             0                  0
   ==========================  =================  =================  =================

The frozen build's outline and its 2,531 signal pins are release 1.1's, read from the committed
abstract, and the new abstracts of all three builds equal release 1.1's byte for byte. The ECO
swapped 21,014 banned instances and added 1,906 hold buffers. Every figure of the three runs is
within 2% of ``runs/signoff.csv``, which holds route-20, eco-7 and grade-7, the same layouts.

SRAM clock leads ahead of the mean register arrival, eight pins each, against each build's
windows (specification, sections SRAM clock lead window and Speed grade 1000)::

    corner  frozen window    frozen leads   ECO leads      grade window     grade leads
    SS      -37.3 to 152.3   42.3 to 48.3   43.7 to 48.6   -34.0 to 139.0   22.9 to 37.0
    TT       -5.9 to 159.5   29.6 to 35.4   30.8 to 35.9    -6.0 to 158.5   17.4 to 25.8
    FF       12.8 to 163.6   22.3 to 29.0   23.1 to 29.7    13.1 to 163.3   14.4 to 21.0

The thinnest margins are 9.5 ps (frozen), 10.3 ps (ECO) and 1.3 ps (grade), all at the lower end
at FF. The windows were derived again on these layouts' own pin slacks (``scripts/timing_excerpts.py
--sram-corners SS TT FF`` on each run's sign-off outputs), as the specification asks before a new
layout's leads are judged::

    corner  route-21 derived   eco-8 derived     grade-8 derived
    SS      -31.34 to 154.65   -35.59 to 152.91  -32.94 to 117.76
    TT       -5.34 to 161.06    -7.83 to 159.75   -9.06 to 152.67
    FF       11.59 to 165.41    10.52 to 164.21    8.55 to 155.20

On them the leads keep 10.7, 12.6 and 5.9 ps. The clock arrival check kept the windows in the
specification's tables, which for the grade were derived on grade-3's layout. On grade-8 the
worst hold into an SRAM at FF is +9.38 ps (bank 1 data macro), which the sign-off slack check
holds directly.

Views
-----

The views of each build were written inside the call and read back against that build's sign-off
run (tolerances: Liberty 2% of the build's period, 23.52 ps for the released builds and 20.00 ps
for the grade; netlist 10 ps setup and 5 ps hold). The abstract LEF and the three Liberty files of
each build are equal, byte for byte, to those committed in ``views/frozen``, ``views/eco`` and
``views/grade`` (the command's ``rebuilt`` check, 4 of 4 at each level)::

    Liberty against flat timing, largest difference   frozen                  ECO                     grade
      SS setup                                         +6.63 fill_in_data[476]  +7.00 bld_uops[85]      +6.81 fill_in_addr[6]
      SS hold                                          -5.89 bld_uops[85]       -6.20 bld_uops[85]      -6.04 fill_in_addr[6]
      SS clock-to-output                               -5.08 bld_ready          +1.04 fill_out_ecc[31]  +1.11 ren_uops[152]
      TT setup                                         +6.64 bld_uops[55]       +6.78 bld_uops[85]      +6.79 fill_in_addr[6]
      FF setup                                         +5.22 bld_uops[55]       +5.34 bld_uops[102]     +5.10 fill_in_addr[6]
      FF hold                                          -4.56 bld_uops[55]       -4.69 bld_uops[102]     -4.76 fill_in_addr[6]
      FF clock-to-output                               -1.89 bld_ready          +0.63 ren_uops[319]     +0.53 hrdata[14]
    Netlist, SPEF and SDC against sign-off
      SS worst setup (views / sign-off)                151.07 / 150.41          135.38 / 135.38         48.87 / 48.89
      FF worst hold (views / sign-off)                 7.22 / 7.22              10.96 / 11.70           5.18 / 7.37

The frozen build's largest clock-to-output difference, -5.08 ps at ``bld_ready`` at SS, is on
the path from the second reset chain's flop (registers to outputs in the excerpts below). Its
cause was not traced; it is inside the 23.52 ps allowed.

The hand-off files of this run, with their sha256 (the GDS carries a time stamp, so only its
content, not its hash, repeats from run to run; the three SPEF files of a build are one
extraction, since ASAP7 has one set of RC rules, the updated kit's for the ECO build and the
grade)::

    build/handoff/razgrad_uoc/
      razgrad_uoc.gds                139,831,352  209d70cbbc8857b1ad3a5236f5c2babbcce728e85f0dd8c50364be2e1ec25520
      razgrad_uoc.lef                    409,108  37668e51b74dbe7b2d10f2fbb29da51ca46351b766b2498c4fef8ecfea69c2e3
      razgrad_uoc.v                   16,461,704  a53a700da68e44acc3bbf0620ee70723bc0d61e499c9e7d1b878df4d864f8a11
      razgrad_uoc_SS.lib               6,620,530  2ea18bb3680352e38c18f1fb73cc196c607573fa618b4da5b6e9b599ad69838b
      razgrad_uoc_TT.lib               6,679,193  16b066cb13b08c0ff37015f805c2c37263b4fac69a85a8643b6f779e64915ac5
      razgrad_uoc_FF.lib               6,631,289  26ca23faf7b707d3be8b2d2497de0440731a8e508f0903604d02bffd7840bf33
      razgrad_uoc_{SS,TT,FF}.spef    159,445,660  a2c18f640578401bef58456c1235bd6b184e19ce602fa47f737e9fced0d5d02f
      razgrad_uoc_func.sdc             1,106,570  881c5e128a4606dc2252396c54bc1c0d8c0f7ddff9faddac1e9aac167e235c6f
      razgrad_uoc_shift.sdc            1,109,006  f330331b36c611b86e5637f18fc33163dd8cb16679f3b654201c00e751ba4037
    build/eco/handoff/razgrad_uoc/
      razgrad_uoc.gds                143,267,602  4c2e7d35369af4d3f00e124efa26b3e54b20da7b360b0db3def0753cc7ceac18
      razgrad_uoc.lef                    409,112  d1c5e19befc1842f17f3686252587ecaf589bc2c6a2ddd4275a56a91774f7422
      razgrad_uoc.v                   16,611,529  df41c4a0e9352db8acaee77308c18848e09d1c890d386ef9085a387bf2e68023
      razgrad_uoc_SS.lib               6,669,069  a3f5a509b3a054b7f3e2e2a63e66508417cb178bb1a14442e6ed157eac7b78f4
      razgrad_uoc_TT.lib               6,748,717  703415d13c275c96fd6c2f8ef19287a57db901f0aecbe8ced1df552070f11e0a
      razgrad_uoc_FF.lib               6,589,980  d3a959d89bb55656c3e6c0b57a7917e04102880add72a06e6a4bc2688c59609a
      razgrad_uoc_{SS,TT,FF}.spef    163,752,504  94660564fed6a2edd502986a399808b9cf52e73350033e5feaafcd6dd518c415
      razgrad_uoc_func.sdc             1,111,814  b730a1af0a49778772be86c880698cc3c3e99d04f9ff319a0cc3ff9ed8dfe369
      razgrad_uoc_shift.sdc            1,114,250  bab65078c4fcd6172017d2e3f98a0ff89ed1d7b6537cc64d30e7f3e89a71ebad
    build/grade/handoff/razgrad_uoc/
      razgrad_uoc.gds                134,235,310  85803ac5fea5e7062bc8358b881814d0b8f8bb5ec26f308b254fc95b0f38eef1
      razgrad_uoc.lef                    409,114  199aaf70c7e6b3ce42c527e3e2cc5864add69cf7f14b55274d09c664dea8b18d
      razgrad_uoc.v                   15,937,130  c21a681a4e59e9c098fe320efe9303095bd35a52e286df3662f296ed3540f2ce
      razgrad_uoc_SS.lib               6,604,591  5c2672ceb6be95641e049079b9317392fb210fad10ee0ddefc738e4f33b8006e
      razgrad_uoc_TT.lib               6,697,447  318e3679ecee4b71da2121c90d651eeaba64cebe19b28f323d12f832ee223e0f
      razgrad_uoc_FF.lib               6,583,070  983e1679d7018a2f4cf069a4114036ab4c9a435221ec4500a521f215ba46e4c1
      razgrad_uoc_{SS,TT,FF}.spef    151,193,219  fe6e6ffbe5df03458cf2f4981294ab60fe4e5838bc4640664c4829844eec2467
      razgrad_uoc_func.sdc             1,086,354  0bc6e563a466eaf411c50c556e558b462f8d07c967c14895295e14042083d72d
      razgrad_uoc_shift.sdc            1,088,790  dde5ff4a68b6dd80e1d24cceb7bde890350501ae4ea8830b42029f455e7e8b8b

The abstracts' hashes equal release 1.1's (37668e51..., d1c5e19b... and 199aaf70...). The routed
DEFs (``build/*/final/6_final.def``) have the sha256 c7e0fd73... (frozen), ce29e8fb... (ECO) and
57fc48b2... (grade).

What release 1.2 leaves open
----------------------------

Nothing is on the pending list. These weaknesses stand, with their figures, and none of them
fails a check:

- The grade's SRAM clock leads keep 1.3 ps inside the FF window derived on grade-3's layout
  (bank 0 data macro at 14.4 ps against 13.1 ps). On this layout's own pin slacks they keep
  5.9 ps, and the worst hold into an SRAM at FF is +9.38 ps. Hold at FF is +7.2 ps (frozen),
  +11.7 ps (ECO) and +7.4 ps (grade), and the grade's views read hold 2.19 ps under sign-off.
- ``+test=plru_order`` runs at ``QUEUE_DEPTH`` 12 only. The bench has no build at 24, where the
  fault was also reported.
- ``+test=control_after_reset`` starts with a fabric reset, because the bench's own power-up
  sends CONTROL twice and leaves both toggles at zero, where the fault does not show. The toggle
  values after the two writes were read on internal signals in a scratch copy, not by the run.
- A build's way choice counts a hit that a kill or the miss unit drops afterwards (specification,
  Builds). The bench checks the flush case; a hit dropped at X for parity or behind an older miss
  of its thread, and a build in X counting for the next build, are reached by the random and
  parity runs only, with no measure of how often.
- The new ``fabric_offsets`` cases catch the payload's survivor in about 87% of write cases each,
  by the clock phase, over 16 write cases.
- Found by reasoning and not mended: a parity clear lands three cycles after its compare, so a
  rebuild of the same way compared one cycle after the parity miss sets its valid bit an edge
  before the clear, and the new line is lost (one more miss, no wrong data). A build's way choice
  also does not see a parity clear or an invalidate of another thread that lands at the end of
  its C cycle. The Python reference model differs from the RTL in both timings.
- The synchronizer's second flop samples the first one's asynchronous fall, and its settling time
  is the slack of the reset's paths (+231.8 ps at SS on the frozen build), not a second flop.
- Carried over: the models' clock-to-output arcs carry no derate; the lead windows rest on the
  fakeram7 model's single typical view; DRC is checked on samples of 116 of the 578 windows in each
  run here (seeds 1 and 2 on these layouts passed too, after the release, with their distinct
  windows not counted, ``runs/drc-seeds.rst``); design review row
  18 is checked at the ports only; the Murphi models have no queue pointers; the reading of
  "minimum drive" awaits the customer; parity errors come from a test hook (``+sram_fault``).

Timing and congestion excerpts
------------------------------

Written by ``scripts/timing_excerpts.py`` from each run's sign-off netlist, constraints and
parasitics, on the clone (its worst slacks agree with the sign-off reports within 0.03 ps)::

    python3 scripts/timing_excerpts.py --signoff build/signoff/razgrad_uoc --layout build/layout \
      --out frozen.txt --title "release 1.2 frozen (route-21)" --threads 2 --jobs 2
    python3 scripts/timing_excerpts.py --signoff build/signoff/razgrad_uoc_eco --layout build/layout \
      --out eco.txt --title "release 1.2 ECO (eco-8)" --threads 2 --jobs 2
    python3 scripts/timing_excerpts.py --signoff build/signoff/razgrad_uoc_1000 --layout build/grade \
      --out grade.txt --title "release 1.2 grade (grade-8)" --threads 2 --jobs 2

The section Core reset paths is the covering run of design review row 39: every path from the
synchronizer's plain second flop is timed as a ``clk`` path, setup at SS and hold at FF, to any
load and to the fill stage 2 clock gate's enable. The ECO routes incrementally and writes no
global-route log of its own, so the congestion table under the ECO build is the frozen layout's
global route, which the ECO started from. The pictures are ``runs/route-21.png``,
``runs/eco-8.png`` and ``runs/grade-8.png``, drawn from these DEFs by the project's picture
script.

Frozen build (route-21)::

    Mode func, sign-off netlist, constraints and parasitics, times in ps. Worst slack read
    here against the sign-off reports: setup 150.41 (150.40) at SS, hold 7.22 (7.20) at FF.

    Worst setup path of each group at SS
    ------------------------------------

    register to register
      from  u_miss_unit.port_thread[2]$_DFF_P_  (clk, 316.03 after the edge)
      to    g_queue[1].u_queue.queued[4]$_SDFF_PP0_/D  (clk, clock pin 266.70 after the edge)
      slack 153.83   required 1398.80   arrival 1244.97   (path group clk)
      largest stages:
          143.18  g_queue[1].u_queue._6111_/SN (FAx1_ASAP7_75t_R)
          106.04  g_queue[1].u_queue._5069_/SN (FAx1_ASAP7_75t_L)
           90.20  u_miss_unit.port_thread[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      other path groups: path delay 660.83, hclk 1907.57

    inputs to registers
      from  ren_ready  (clk, 956.55 after the edge)
      to    g_queue[2].u_queue.head[3]$_SDFFE_PP0P_/D  (clk, clock pin 280.52 after the edge)
      slack 150.41   required 1391.79   arrival 1241.37   (path group clk)
      largest stages:
           60.46  remap13892/Y (AND4x2_ASAP7_75t_L)
           57.80  g_queue[2].u_queue._7528_/Y (OA332x1_ASAP7_75t_R)
           46.81  u_drain._1280_/Y (OR2x2_ASAP7_75t_SL)
      other path groups: hclk 643.53, path delay 1158.01

    registers to outputs
      from  u_core_reset.g_early.early_second$_DFF_PN0_  (clk, 311.57 after the edge)
      to    bld_ready
      slack 219.73   required 863.67   arrival 643.94   (path group clk)
      largest stages:
           74.80  g_request[2].u_buffer._1210_/Y (INVx1_ASAP7_75t_R)
           69.96  u_core_reset.g_early.early_second$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
           65.47  output1528/Y (BUFx2_ASAP7_75t_R)
      other path groups: hclk 1003.04

    into the SRAMs
      from  g_bank[0].u_bank.late_build$_SDFF_PP0_  (clk, 313.17 after the edge)
      to    g_bank[0].u_bank.tag_array.macro/wd_in[105]  (clk, clock pin 234.41 after the edge)
      slack 171.95   required 1352.20   arrival 1180.24   (path group clk)
      largest stages:
          109.98  g_bank[0].u_bank.late_build$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
           91.37  g_bank[0].u_bank._13890_/Y (AO32x1_ASAP7_75t_R)
           76.75  g_bank[0].u_bank._10197_/Y (AO32x1_ASAP7_75t_R)

    out of the SRAMs
      from  g_bank[2].u_bank.data_array.macro  (clk, 264.89 after the edge)
      to    g_bank[2].u_bank.x_uop_parity_ok$_DFF_P_/D  (clk, clock pin 267.97 after the edge)
      slack 172.41   required 1401.15   arrival 1228.74   (path group clk)
      largest stages:
          239.80  g_bank[2].u_bank.data_array.macro/rd_out[148] (fakeram7_256x256)
          117.34  g_bank[2].u_bank._13952_/SN (FAx1_ASAP7_75t_R)
          106.63  g_bank[2].u_bank._12492_/SN (FAx1_ASAP7_75t_R)

    Worst hold path at FF
    ---------------------

      from  u_fill_stage.first_payload[42]$_DFF_P_  (clk, 159.78 after the edge)
      to    u_fill_stage.second_payload[42]$_DFF_P_/D  (clk, clock pin 186.11 after the edge)
      slack 7.22   required 185.17   arrival 192.38   (path group clk)
      largest stages:
           32.22  u_fill_stage.first_payload[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
            0.38  u_fill_stage.second_payload[42]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      other path groups: hclk 10.80

    Core reset paths, setup at SS and hold at FF
    --------------------------------------------

    core reset synchronizer to any load, setup
      from  u_core_reset.second_stage$_DFF_P_  (clk, 319.30 after the edge)
      to    lkp_ready[3]
      slack 231.80   required 863.67   arrival 631.87   (path group clk)
      largest stages:
           78.83  g_request[3].u_buffer._1127_/Y (OR4x1_ASAP7_75t_R)
           68.71  u_core_reset.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           52.26  output2387/Y (BUFx2_ASAP7_75t_R)
    core reset synchronizer to any load, hold
      from  u_core_reset.second_stage$_DFF_P_  (clk, 166.66 after the edge)
      to    u_selector.grant_line[163]$_DFF_P_/SI  (clk, clock pin 184.19 after the edge)
      slack 40.16   required 188.15   arrival 228.31   (path group clk)
      largest stages:
           28.96  u_core_reset.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           21.63  rebuffer4522/Y (INVx1_ASAP7_75t_R)
            6.40  rebuffer10575/Y (INVx1_ASAP7_75t_R)

    core reset synchronizer to the fill stage 2 clock gate enable, setup
      from  u_core_reset.second_stage$_DFF_P_  (clk, 319.30 after the edge)
      to    u_fill_stage.second_gate.gate/ENA  (clk, clock pin 168.97 after the edge)
      slack 514.70   required 1271.95   arrival 757.24   (path group clk)
      largest stages:
           94.34  rebuffer9158/Y (BUFx2_ASAP7_75t_R)
           93.29  rebuffer10249/Y (BUFx4_ASAP7_75t_R)
           76.18  u_fill_stage._0634_/Y (AND2x2_ASAP7_75t_R)
    core reset synchronizer to the fill stage 2 clock gate enable, hold
      from  u_core_reset.second_stage$_DFF_P_  (clk, 166.66 after the edge)
      to    u_fill_stage.second_gate.gate/ENA  (clk, clock pin 117.61 after the edge)
      slack 247.92   required 106.30   arrival 354.22   (path group clk)
      largest stages:
           41.81  rebuffer9158/Y (BUFx2_ASAP7_75t_R)
           36.21  rebuffer10249/Y (BUFx4_ASAP7_75t_R)
           36.18  u_fill_stage._0634_/Y (AND2x2_ASAP7_75t_R)

    Global route congestion
    -----------------------

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
      ---------------------------------------------------------------------------------------
      M1                   0             0            0.00%             0 /  0 /  0
      M2              788347        143269           18.17%             1 /  0 /  2
      M3             1157827        393301           33.97%             0 /  0 /  0
      M4              947067        290049           30.63%             0 /  0 /  0
      M5             1215898        210878           17.34%             0 /  0 /  0
      M6             1320858        379200           28.71%             0 /  0 /  0
      M7             1169154        222237           19.01%             0 /  0 /  0
      ---------------------------------------------------------------------------------------
      Total          6599151       1638934           24.84%             1 /  0 /  2
      wire length 1126841 um, 2 congestion markers left

ECO build (eco-8)::

    Mode func, sign-off netlist, constraints and parasitics, times in ps. Worst slack read
    here against the sign-off reports: setup 135.38 (135.40) at SS, hold 11.70 (11.70) at FF.

    Worst setup path of each group at SS
    ------------------------------------

    register to register
      from  u_thread_state.epoch[6]$_SDFFE_PP0P_  (clk, 325.49 after the edge)
      to    g_queue[0].u_queue.tail[4]$_SDFF_PP0_/D  (clk, clock pin 280.54 after the edge)
      slack 135.38   required 1417.82   arrival 1282.44   (path group clk)
      largest stages:
          151.21  g_queue[0].u_queue._4727_/SN (FAx1_ASAP7_75t_R)
          100.18  g_queue[0].u_queue._6572_/SN (FAx1_ASAP7_75t_L)
           67.73  u_thread_state.epoch[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      other path groups: path delay 682.74, hclk 1955.12

    inputs to registers
      from  ren_ready  (clk, 966.59 after the edge)
      to    g_queue[0].u_queue.head[2]$_SDFFE_PP0P_/D  (clk, clock pin 290.97 after the edge)
      slack 148.07   required 1415.13   arrival 1267.05   (path group clk)
      largest stages:
           62.64  g_queue[0].u_queue._6165_/Y (AO332x1_ASAP7_75t_R)
           49.81  u_drain._1280_/Y (OR2x2_ASAP7_75t_SL)
           45.66  g_queue[0].u_queue._6164_/Y (AND2x2_ASAP7_75t_R)
      other path groups: hclk 639.67, path delay 1157.03

    registers to outputs
      from  u_core_reset.second_stage$_DFF_P_  (clk, 330.44 after the edge)
      to    lkp_ready[0]
      slack 224.62   required 873.86   arrival 649.25   (path group clk)
      largest stages:
           72.79  u_core_reset.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           63.53  g_request[0].u_buffer._1073_/Y (OR4x1_ASAP7_75t_L)
           56.10  output2384/Y (BUFx3_ASAP7_75t_R)
      other path groups: hclk 1014.07

    into the SRAMs
      from  g_bank[0].u_bank.late_build$_SDFF_PP0_  (clk, 323.91 after the edge)
      to    g_bank[0].u_bank.tag_array.macro/wd_in[105]  (clk, clock pin 243.05 after the edge)
      slack 155.24   required 1361.76   arrival 1206.52   (path group clk)
      largest stages:
          110.69  g_bank[0].u_bank.late_build$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
           92.78  g_bank[0].u_bank._13890_/Y (AO32x1_ASAP7_75t_R)
           79.63  g_bank[0].u_bank._10197_/Y (AO32x1_ASAP7_75t_R)

    out of the SRAMs
      from  g_bank[0].u_bank.data_array.macro  (clk, 277.06 after the edge)
      to    g_bank[0].u_bank.x_uop_parity_ok$_DFF_P_/D  (clk, clock pin 280.19 after the edge)
      slack 180.43   required 1418.58   arrival 1238.15   (path group clk)
      largest stages:
          239.80  g_bank[0].u_bank.data_array.macro/rd_out[100] (fakeram7_256x256)
          152.60  g_bank[0].u_bank._10762_/Y (XOR2x2_ASAP7_75t_R)
          118.84  g_bank[0].u_bank._11793_/Y (XOR2x2_ASAP7_75t_R)

    Worst hold path at FF
    ---------------------

      from  bld_uops[17]  (clk, 168.90 after the edge)
      to    u_build_buffer.uops[1][17]$_DFFE_PP_/D  (clk, clock pin 192.61 after the edge)
      slack 11.70   required 207.05   arrival 218.74   (path group clk)
      largest stages:
           31.81  u_build_buffer._3283_/Y (AO32x1_ASAP7_75t_R)
           17.96  input458/Y (BUFx3_ASAP7_75t_R)
            0.07  u_build_buffer.uops[1][17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      other path groups: hclk 13.10

    Core reset paths, setup at SS and hold at FF
    --------------------------------------------

    core reset synchronizer to any load, setup
      from  u_core_reset.second_stage$_DFF_P_  (clk, 330.44 after the edge)
      to    lkp_ready[0]
      slack 224.62   required 873.86   arrival 649.25   (path group clk)
      largest stages:
           72.79  u_core_reset.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           63.53  g_request[0].u_buffer._1073_/Y (OR4x1_ASAP7_75t_L)
           56.10  output2384/Y (BUFx3_ASAP7_75t_R)
    core reset synchronizer to any load, hold
      from  u_core_reset.second_stage$_DFF_P_  (clk, 172.60 after the edge)
      to    u_selector.grant_line[163]$_DFF_P_/SI  (clk, clock pin 190.09 after the edge)
      slack 30.24   required 195.80   arrival 226.04   (path group clk)
      largest stages:
           30.71  u_core_reset.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           12.35  rebuffer4522/Y (INVx2_ASAP7_75t_R)
            6.47  rebuffer10575/Y (INVx2_ASAP7_75t_R)

    core reset synchronizer to the fill stage 2 clock gate enable, setup
      from  u_core_reset.second_stage$_DFF_P_  (clk, 330.44 after the edge)
      to    u_fill_stage.second_gate.gate/ENA  (clk, clock pin 175.24 after the edge)
      slack 504.58   required 1278.18   arrival 773.60   (path group clk)
      largest stages:
           87.68  rebuffer10249/Y (BUFx4_ASAP7_75t_R)
           86.89  rebuffer9158/Y (BUFx3_ASAP7_75t_R)
           80.46  u_fill_stage._0634_/Y (AND2x2_ASAP7_75t_R)
    core reset synchronizer to the fill stage 2 clock gate enable, hold
      from  u_core_reset.second_stage$_DFF_P_  (clk, 172.60 after the edge)
      to    u_fill_stage.second_gate.gate/ENA  (clk, clock pin 121.94 after the edge)
      slack 254.35   required 110.04   arrival 364.40   (path group clk)
      largest stages:
           39.46  rebuffer9158/Y (BUFx3_ASAP7_75t_R)
           37.65  u_fill_stage._0634_/Y (AND2x2_ASAP7_75t_R)
           34.34  rebuffer10249/Y (BUFx4_ASAP7_75t_R)

    Global route congestion
    -----------------------

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
      ---------------------------------------------------------------------------------------
      M1                   0             0            0.00%             0 /  0 /  0
      M2              788347        143269           18.17%             1 /  0 /  2
      M3             1157827        393301           33.97%             0 /  0 /  0
      M4              947067        290049           30.63%             0 /  0 /  0
      M5             1215898        210878           17.34%             0 /  0 /  0
      M6             1320858        379200           28.71%             0 /  0 /  0
      M7             1169154        222237           19.01%             0 /  0 /  0
      ---------------------------------------------------------------------------------------
      Total          6599151       1638934           24.84%             1 /  0 /  2
      wire length 1126841 um, 2 congestion markers left

Speed grade (grade-8)::

    Mode func, sign-off netlist, constraints and parasitics, times in ps. Worst slack read
    here against the sign-off reports: setup 48.89 (48.90) at SS, hold 7.37 (7.40) at FF.

    Worst setup path of each group at SS
    ------------------------------------

    register to register
      from  u_counters.granted_event[0]$_SDFF_PP0_  (clk, 303.75 after the edge)
      to    u_counters.counters[63]$_SDFF_PP0_/D  (clk, clock pin 264.97 after the edge)
      slack 70.05   required 1229.31   arrival 1159.26   (path group clk)
      largest stages:
           89.00  u_counters.granted_event[0]$_SDFF_PP0_/QN (SDFHx3_ASAP7_75t_L)
           48.43  u_counters._1287_/Y (AND3x2_ASAP7_75t_SL)
           45.69  u_counters._1805_/Y (AO33x2_ASAP7_75t_L)
      other path groups: path delay 399.45, hclk 1762.64

    inputs to registers
      from  ren_ready  (clk, 950.94 after the edge)
      to    g_queue[2].u_queue.queued[4]$_SDFF_PP0_/D  (clk, clock pin 256.80 after the edge)
      slack 52.00   required 1199.61   arrival 1147.61   (path group clk)
      largest stages:
           35.60  g_queue[2].u_queue._7422_/Y (AND3x2_ASAP7_75t_SL)
           35.19  remap13269/Y (OR2x6_ASAP7_75t_SL)
           34.42  remap21562/Y (OR3x2_ASAP7_75t_SL)
      other path groups: hclk 613.18, path delay 912.11

    registers to outputs
      from  u_core_reset.second_stage$_DFF_P_  (clk, 318.85 after the edge)
      to    lkp_ready[1]
      slack 92.75   required 677.29   arrival 584.55   (path group clk)
      largest stages:
           77.89  u_core_reset.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           70.22  g_request[1].u_buffer._1225_/Y (AND3x2_ASAP7_75t_SL)
           55.69  output3005/Y (BUFx3_ASAP7_75t_L)
      other path groups: hclk 1007.27

    into the SRAMs
      from  g_bank[1].u_bank.c_build_uops[137]$_DFF_P_  (clk, 300.34 after the edge)
      to    g_bank[1].u_bank.tag_array.macro/wd_in[168]  (clk, clock pin 237.52 after the edge)
      slack 84.66   required 1168.42   arrival 1083.77   (path group clk)
      largest stages:
          116.36  g_bank[1].u_bank._12123_/SN (FAx1_ASAP7_75t_R)
          114.10  g_bank[1].u_bank._12124_/SN (FAx1_ASAP7_75t_R)
          107.08  g_bank[1].u_bank._10145_/SN (FAx1_ASAP7_75t_R)

    out of the SRAMs
      from  g_bank[0].u_bank.data_array.macro  (clk, 280.51 after the edge)
      to    g_bank[0].u_bank.x_uop_parity_ok$_DFF_P_/D  (clk, clock pin 258.88 after the edge)
      slack 87.87   required 1205.03   arrival 1117.16   (path group clk)
      largest stages:
          239.80  g_bank[0].u_bank.data_array.macro/rd_out[11] (fakeram7_256x256)
           74.61  g_bank[0].u_bank._13286_/Y (XNOR2x2_ASAP7_75t_L)
           70.63  g_bank[0].u_bank._09264_/SN (FAx1_ASAP7_75t_R)

    Worst hold path at FF
    ---------------------

      from  lkp_addr[147]  (clk, 159.32 after the edge)
      to    g_request[3].u_buffer.entry[0][3]$_DFFE_PP_/D  (clk, clock pin 185.98 after the edge)
      slack 7.37   required 200.24   arrival 207.60   (path group clk)
      largest stages:
           30.33  g_request[3].u_buffer._1194_/Y (AO32x1_ASAP7_75t_R)
           17.91  input1951/Y (BUFx3_ASAP7_75t_R)
            0.04  g_request[3].u_buffer.entry[0][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      other path groups: hclk 10.47

    Core reset paths, setup at SS and hold at FF
    --------------------------------------------

    core reset synchronizer to any load, setup
      from  u_core_reset.second_stage$_DFF_P_  (clk, 318.85 after the edge)
      to    lkp_ready[1]
      slack 92.75   required 677.29   arrival 584.55   (path group clk)
      largest stages:
           77.89  u_core_reset.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           70.22  g_request[1].u_buffer._1225_/Y (AND3x2_ASAP7_75t_SL)
           55.69  output3005/Y (BUFx3_ASAP7_75t_L)
    core reset synchronizer to any load, hold
      from  u_core_reset.second_stage$_DFF_P_  (clk, 165.76 after the edge)
      to    g_bank[1].u_bank.plru[49][2]$_SDFFE_PP0P_/SI  (clk, clock pin 189.25 after the edge)
      slack 17.40   required 180.23   arrival 197.63   (path group clk)
      largest stages:
           31.81  u_core_reset.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
            0.06  g_bank[1].u_bank.plru[49][2]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)

    core reset synchronizer to the fill stage 2 clock gate enable, setup
      from  u_core_reset.second_stage$_DFF_P_  (clk, 318.85 after the edge)
      to    u_fill_stage.second_gate.gate/ENA  (clk, clock pin 169.37 after the edge)
      slack 413.02   required 1087.75   arrival 674.73   (path group clk)
      largest stages:
           90.42  remap13535/Y (AND2x2_ASAP7_75t_R)
           77.89  u_core_reset.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           59.88  rebuffer8938/Y (BUFx3_ASAP7_75t_SL)
    core reset synchronizer to the fill stage 2 clock gate enable, hold
      from  u_core_reset.second_stage$_DFF_P_  (clk, 165.76 after the edge)
      to    u_fill_stage.second_gate.gate/ENA  (clk, clock pin 118.83 after the edge)
      slack 211.88   required 106.27   arrival 318.15   (path group clk)
      largest stages:
           46.55  remap13535/Y (AND2x2_ASAP7_75t_R)
           33.32  u_core_reset.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           27.65  rebuffer8938/Y (BUFx3_ASAP7_75t_SL)

    Global route congestion
    -----------------------

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
      ---------------------------------------------------------------------------------------
      M1                   0             0            0.00%             0 /  0 /  0
      M2              788436        138348           17.55%             0 /  0 /  0
      M3             1157827        381660           32.96%             0 /  0 /  0
      M4              947067        279459           29.51%             0 /  0 /  0
      M5             1215898        204408           16.81%             0 /  0 /  0
      M6             1320858        374915           28.38%             1 /  0 /  1
      M7             1169154        223476           19.11%             0 /  0 /  0
      ---------------------------------------------------------------------------------------
      Total          6599240       1602266           24.28%             1 /  0 /  1
      wire length 1100911 um, 1 congestion markers left
