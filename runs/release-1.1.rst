Release 1.1: all three builds signed off under the release bars
===============================================================

Runs route-18 (frozen build), eco-6 (ECO build) and grade-5 (speed grade 1000) are release 1.1.
They come from one call of ``make signoff`` with the sign-off command's release bars, from a
clean clone of commit e4798aa, with an empty ``HOME`` and an empty build folder, followed by the
hand-off targets of every build on the same clone::

    git clone <repository> rel11 && cd rel11          # at e4798aa, working tree clean
    ln -s <empty folder> build
    HOME=<empty folder> make signoff SIGNOFF_FLAGS=--release     # 13:32 to 16:34, exit 0
    HOME=<empty folder> make handoff                             # 15:10 to 15:19, exit 0
    HOME=<empty folder> make grade-handoff                       # 15:20 to 15:33, exit 0
    HOME=<empty folder> make eco-handoff                         # 16:35 to 16:44, exit 0

The call ran synthesis, the frozen layout to GDS and its views, the frozen sign-off run, the view
read-back, the floorplan, four-state, scan shift, SLVT share and SRAM clock lead checks, the ECO
of the late kit update with its changed-instance check, the ECO build's views, the ECO sign-off
run and the ECO build's checks; and beside them, in a second stream, the grade's synthesis,
layout, views and sign-off run, followed by the grade's view read-back, outline, banned-cell,
scan, SLVT and clock lead checks. Sign-off ran at 8 threads, with at most two runs at once.
``make handoff`` and ``make grade-handoff`` were started while the call went on with the ECO
build, after the frozen and the grade sign-off runs had ended, and ``make eco-handoff`` after
the call. The clone's working tree was still clean after every call. All three
sign-off runs were under ``--release``, with an empty pending list, compared the lock, and
compared their figures with ``runs/signoff.csv`` (the record of route-13, eco-3 and grade-3).

A first call, from a clone placed where the sign-off command found no locked copy beside it, is
runs route-17 and grade-4: its lock check was not applicable, and it was stopped during the ECO
sign-off run to start again from a clone beside the locked copy. Frozen and grade runs had given
SIGNOFF PASS there with 30 checks each and every recorded figure equal; it is not the release.

Verdicts
--------

::

    SIGNOFF PASS razgrad_uoc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS razgrad_uoc_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS razgrad_uoc_1000: 31 passed; not applicable: frozen, antenna, levels

    every level: lock, rebuilt 4 of 4, placement, size, structure, design, grid, equiv, crossings,
    coverage, bench 16 of 16, macros, lvs, parasitics, electrical, slack 42 of 42, corners, rtl,
    routing, power, gatesim 24 of 24, ir, drc, mutants, exceptions, clocks 16 of 16, constrained,
    sdc, goals 2 of 2, record 16 of 16 PASS; faults 8 of 8 (frozen, ECO) and 9 of 9 (grade);
    ECO level also frozen 10 of 10

The not-applicable checks: ``frozen`` has nothing to hold at the frozen level or in the grade,
which is a layout of its own, ASAP7 has no antenna rules, and ``levels`` needs a hardened block
among the macros, which this flat block does not have. Each run's report is
``build/signoff/razgrad_uoc/report.json``, ``build/signoff/razgrad_uoc_eco/report.json`` and
``build/signoff/razgrad_uoc_1000/report.json`` of the clone (version 1.6d, ``"release": true``,
nothing in ``not_run``).

The project's own checks, from the same call, one line each (the view checks print four)::

    frozen build (route-18)
      floorplan check: 0 misses (25 items), with the routed DEF's channel fills
      XPROP PASS: 567 core and 267 fabric cycles with every control output known
      SCAN PASS: 32 chains shifted over 2880 cycles
      VT PASS: SLVT share 2.35% (limit 35%)
      CLOCKS PASS: every SRAM clock pin within its window, FF 12.8 to 163.6 ps, SS -37.3 to 152.3 ps, TT -5.9 to 159.5 ps
      VIEWS PASS: abstract, GDS, models, netlist
    ECO build (eco-6)
      ECO CHANGES PASS: 23078 changed instances, all listed; no banned cell left; fixed cells and 227044 supply shapes as frozen
      SCAN PASS: 32 chains shifted over 2880 cycles
      VT PASS: SLVT share 2.30% (limit 35%)
      CLOCKS PASS: every SRAM clock pin within its window, FF 12.8 to 163.6 ps, SS -37.3 to 152.3 ps, TT -5.9 to 159.5 ps
      VIEWS PASS: abstract, GDS, models, netlist
      (the ECO keeps the floorplan, and the four-state run is of the same RTL)
    speed grade (grade-5)
      OUTLINE PASS: outline, pin names, directions, layers and places equal the released block's
      floorplan check: 0 misses (25 items)
      BANNED PASS: none of the 69 banned cells among 225756 instances
      SCAN PASS: 32 chains shifted over 2880 cycles
      VT PASS: SLVT share 3.56% (limit 35%)
      CLOCKS PASS: every SRAM clock pin within its window, FF 13.1 to 163.3 ps, SS -34 to 139 ps, TT -6 to 158.5 ps
      VIEWS PASS: abstract, GDS, models, netlist

Figures
-------

Every recorded figure of the three runs equals its baseline in ``runs/signoff.csv`` (route-13,
eco-3 and grade-3), which is what the command's record check compares. The routed DEF of the
frozen build is release 1.0's, byte for byte (sha256 dc7932f2...), and so is the ECO build's
(sha256 dd79c18e...). The grade's DEF (sha256 827a5e97...) was not hashed on grade-3, so its
sameness rests on the record check's 16 figures and on the excerpts below, which equal grade-3's
path for path. The grade's picture is ``runs/grade-5.png``, drawn from this run's grade DEF by
the project's picture script; the frozen and ECO builds' pictures stay ``runs/route-12.png`` and
``runs/eco-5.png``, which are of the same DEFs.

.. table:: Worst slack by mode and corner, release 1.1

   ======  ======  =========  =========  =========  =========  =========  =========
   Mode    Corner  Setup,     Setup,     Setup,     Hold,      Hold,      Hold,
                   frozen     ECO        grade      frozen     ECO        grade
   ======  ======  =========  =========  =========  =========  =========  =========
   func    SS      +137.7 ps  +137.2 ps  +5.7 ps    +26.7 ps   +35.0 ps   +25.9 ps
   func    TT      +263.6 ps  +257.6 ps  +93.2 ps   +16.1 ps   +21.7 ps   +15.9 ps
   func    FF      +313.0 ps  +308.6 ps  +136.2 ps  +7.8 ps    +12.9 ps   +7.9 ps
   shift   SS      +649.4 ps  +672.8 ps  +501.2 ps  +26.7 ps   +35.0 ps   +25.9 ps
   shift   TT      +819.0 ps  +835.2 ps  +658.1 ps  +16.1 ps   +21.7 ps   +15.9 ps
   shift   FF      +910.3 ps  +921.7 ps  +744.0 ps  +7.8 ps    +12.9 ps   +7.9 ps
   ======  ======  =========  =========  =========  =========  =========  =========

The grade's period is 1,000 ps and the released builds' 1,176 ps, so the setup columns are not
comparable across builds.

.. table:: Main figures, release 1.1

   ==========================  =================  =================  =================
   Figure                      route-18 (frozen)  eco-6 (ECO)        grade-5 (grade)
   ==========================  =================  =================  =================
   period                      1,176 ps           1,176 ps           1,000 ps
   cells from synthesis        67,030             (same netlist)     65,773
   registers                   14,696             14,696             14,696
   die (um)                    333.18 x 166.59    kept               333.18 x 166.59
   placed cells                84,438             86,305             82,707
   standard cell area          12,372 um2         12,863 um2         12,759 um2
   utilization with macros     56.2%              57.1%              56.9%
   wire length                 0.9695 m           0.9726 m           0.9381 m
   power, workload run         64.5 mW            65.4 mW            77.2 mW
   static drop, worst rail     0.57% (limit 1%)   0.58%              0.62%
   port skew                   13.6 ps            14.4 ps            13.2 ps
   clock skew                  33.8 ps            37.4 ps            22.2 ps
   clock slew                  32.3 ps            33.9 ps            32.8 ps
   throughput (bench)          5.45               5.45               5.45
   lines, branches, mutants    100%, 100%, 100%   100%, 100%, 100%   100%, 100%, 100%
   DRC, 116 windows            74,786 stock       75,362 stock       73,312 stock
                               markers, 0 judged  markers, 0 judged  markers, 0 judged
   banned instances            21,210             0                  0
   ==========================  =================  =================  =================

SRAM clock leads ahead of the mean register arrival, eight pins each, against each build's
windows (specification, sections SRAM clock lead window and Speed grade 1000)::

    corner  frozen window    frozen leads   ECO leads      grade window     grade leads
    SS      -37.3 to 152.3   42.9 to 51.1   42.6 to 51.6   -34.0 to 139.0   28.3 to 34.4
    TT       -5.9 to 159.5   29.2 to 39.3   28.7 to 40.1    -6.0 to 158.5   22.0 to 28.8
    FF       12.8 to 163.6   21.4 to 33.5   20.9 to 34.0    13.1 to 163.3   18.7 to 26.1

The thinnest margins are 8.6 ps (frozen), 8.1 ps (ECO) and 5.6 ps (grade), all at FF. The frozen
and ECO leads equal release 1.0's. The grade's record (``runs/grade-3.rst``) gives 28.2 and 26.2
ps at the SS low end and the FF high end where this run prints 28.3 and 26.1; that 0.1 ps was
not traced.

Views
-----

``make handoff``, ``make eco-handoff`` and ``make grade-handoff`` wrote each build's views, and
each was read back against that build's sign-off run (tolerances: Liberty 2% of the build's
period, 23.52 ps for the released builds and 20.00 ps for the grade; netlist 10 ps setup and 5
ps hold). The abstract LEF and the three Liberty files of each build are equal, byte for byte,
to those committed in ``views/frozen``, ``views/eco`` and ``views/grade`` (the command's
``rebuilt`` check, 4 of 4 at each level, and ``cmp``)::

    Liberty against flat timing, largest difference   frozen                 ECO                    grade
      SS setup                                         +6.57 fill_in_data[287]  +7.31 fill_in_data[287]  +3.33 fill_in_data[208]
      SS hold                                          -5.55 fill_in_data[287]  -6.21 fill_in_data[287]  -2.29 fill_in_data[208]
      SS clock-to-output                               +2.02 fill_out_data[191] +2.20 fill_out_data[0]   +2.74 ren_uops[259]
      TT setup                                         +6.17 fill_in_data[287]  +7.10 fill_in_data[287]  +3.10 lsu_l1_miss[0]
      FF setup                                         +4.60 fill_in_data[287]  +5.10 fill_in_data[287]  +2.28 lsu_l1_miss[3]
      FF hold                                          -3.70 fill_in_data[287]  -4.22 fill_in_data[287]  +2.39 ren_ready
      FF clock-to-output                               +1.72 lkp_miss_valid[1]  +1.81 ren_valid[0]       +2.88 ren_uops[117]
    Netlist, SPEF and SDC against sign-off
      SS worst setup (views / sign-off)                137.83 / 137.68          137.49 / 137.17          3.17 / 5.66
      FF worst hold (views / sign-off)                 7.77 / 7.77              12.86 / 12.86            7.91 / 7.88

In release 1.0 the models had come within 21.66 to 22.30 ps of flat timing; they are now within
7.31 ps at the worst port of any build (design review row 29). The ECO build's netlist read-back
moved from 5.1 ps in release 1.0 to 0.32 ps, since its hand-off parasitics are now extracted as
sign-off extracts them. The grade's views read setup 2.49 ps worse than sign-off, inside the 10
ps allowed; with the grade's +5.7 ps a top level that times the grade flat from these views sees
+3.2 ps.

The hand-off files of this run, with their sha256 (the GDS carries a time stamp, so only its
content, not its hash, repeats from run to run; the three SPEF files of a build are one
extraction, since ASAP7 has one set of RC rules, the updated kit's for the ECO build and the
grade)::

    build/handoff/razgrad_uoc/
      razgrad_uoc.gds               142,815,136  9d74440af7f5903215eee521c3c14c2da1a03eb50bbc1b07ed188e2d1ef206fb
      razgrad_uoc.lef                   409,108  37668e51b74dbe7b2d10f2fbb29da51ca46351b766b2498c4fef8ecfea69c2e3
      razgrad_uoc.v                  16,679,463  2f2db5172a9ed464bf20bb21b3b7742283df03df668cb16f3d7adb37b06caee3
      razgrad_uoc_SS.lib              6,658,696  4673ff6fd5a2d64baf0145554490970a71a699905872ee6a8ff52d7a473bd926
      razgrad_uoc_TT.lib              6,860,713  3f5e9d59f24e454e4aaf076825e2457c325e65dabac856a6645864c6dfa2dcf1
      razgrad_uoc_FF.lib              6,721,239  6e4a12158d9d4e1fc0ee8e199e7e57490d0b652d64813050611ff2193cf18aef
      razgrad_uoc_{SS,TT,FF}.spef   163,065,395  0399dbf2c97087580b404763efa606f9f939fa0fe4702dc7da9189d4c7ccd66e
      razgrad_uoc_func.sdc            1,111,054  8f18553d6a67bea9117334bf4857ea5aa136e211a6d511df8552758f59a36484
      razgrad_uoc_shift.sdc           1,113,490  06eb51ae454e1c0383a491c3b554ac0dd57800762f8a8490a7e7f428cfa66f1f
    build/eco/handoff/razgrad_uoc/
      razgrad_uoc.gds               146,241,408  f51bff399e1e273e3789115a4c2c28cdd4152ec863a33a6423e2003a4f9301aa
      razgrad_uoc.lef                   409,112  d1c5e19befc1842f17f3686252587ecaf589bc2c6a2ddd4275a56a91774f7422
      razgrad_uoc.v                  16,826,642  82901def0b076ec3746855a0eb5f767f75f541fec32c99a95e17fe57dbb3efa2
      razgrad_uoc_SS.lib              6,687,582  82b73b592dbdb0321c2f8db220893ced2daaba9daf450422ca64f190cc158c90
      razgrad_uoc_TT.lib              6,772,296  8a47a10d789cbfce1a4ff9bbcd20be358d31cfb32eb72216d9c4294d8e8797d4
      razgrad_uoc_FF.lib              6,712,709  41385c5409deb01e05c443364ad06a3e76f4edb45b0c47242e36458e292b4024
      razgrad_uoc_{SS,TT,FF}.spef   167,454,149  8309a9e63573cc318f55d2bf4116309170bf4d618bc51a0eb4568a79ec6d2250
      razgrad_uoc_func.sdc            1,111,054  74bbc0991a77269a282fdae3f42005154ff7407c3e4e715c31e8dc5a3465b03f
      razgrad_uoc_shift.sdc           1,113,490  be017b94220a46edde29f7098ca29ef9d2a899daf6689095be76ec1f7ba24419
    build/grade/handoff/razgrad_uoc/
      razgrad_uoc.gds               136,867,794  dcf63a3c4025aba280f6b2e4c4b7fd2ca62f662be1f6ea391dda41d19fcdb764
      razgrad_uoc.lef                   409,114  199aaf70c7e6b3ce42c527e3e2cc5864add69cf7f14b55274d09c664dea8b18d
      razgrad_uoc.v                  16,175,743  f967f900128970d01e4cd7db7d8022521afc1afb349522b16cb007007cfdd41a
      razgrad_uoc_SS.lib              6,788,206  90d770a5c69e79e2945984d0886d7592545c3531cdad1608956249f74863bab1
      razgrad_uoc_TT.lib              6,591,219  1de2e1ef31cca3658ed8ff30526088cc2be94a837230bf919e3ff7f40340b04a
      razgrad_uoc_FF.lib              6,351,440  7396f44ad55c3ddb345d7207f04eb1aa758b3e2eebc871281f5956b602b98509
      razgrad_uoc_{SS,TT,FF}.spef   154,396,118  0d2c07fbf3c1111008f255c9c6e082b7f3632681704c5eddfe1b18fdfa2928ca
      razgrad_uoc_func.sdc            1,076,626  ca7923abfd2a0121ec675aec41ac5656b494175101c06c6489f3a561f723adce
      razgrad_uoc_shift.sdc           1,079,062  3ca593615cf5f8ce90cb79a0ed1ac4783abebb75b7810fc60f6a726e5ee7dcd8

``make grade-handoff`` merged the grade's GDS once more. The flow's merge step judges by file
dates, and which input's date set it off was not traced. The new GDS has the same size
(136,867,794 bytes) and the view checks read it; the sign-off run had read the earlier one,
which was overwritten, so the two were not compared byte for byte. The project redoes its own
stages when their inputs' content changes, and this step of the flow does not.

What release 1.1 leaves open
----------------------------

Nothing is on the pending list. These weaknesses stand, with their figures, and none of them
fails a check:

- The speed grade's margins are thin: setup +5.7 ps at SS (the ``ren_ready`` input path, with
  640 ps of the 1,000 ps going to rename), hold +7.9 ps at FF (``lkp_addr[91]``), and its views
  read setup at +3.2 ps. A top level that times the block flat can read hold a few ps worse than
  the block alone.
- The SRAM clock lead windows rest on one layout's slacks and the fakeram7 model's single
  typical view; the thinnest margins are 8.1 ps at FF on the ECO build and 5.6 ps at FF on the
  grade.
- The models' clock-to-output arcs carry no derate, which the top level's own derate covers once
  (integration notes, Timing model caveats).
- DRC is checked on samples: 116 of the 578 windows of 10 um in each run here, 246 of each
  released build over seeds 0 to 2 (``runs/drc-seeds.rst``); the grade passed at seeds 1 and 2
  too after the release, with its distinct windows not counted.
- Design review row 18 is checked at the ports only (lost CYCLES counts, at least 4 against 6 to
  10 measured).
- The pipeline Murphi model at the design's sizes never reaches a queue of 12 written
  micro-ops, and neither model has the queue pointers.
- The reading of "minimum drive" in the late kit update awaits the customer's word.
- Parity errors come from a test hook in the SRAM models (``+sram_fault``).
- The grade's GDS merge ran again in ``make grade-handoff`` by file dates (section Views).

Timing and congestion excerpts
------------------------------

Written by ``scripts/timing_excerpts.py`` from each run's sign-off netlist, constraints and
parasitics (its worst slacks agree with the sign-off reports within
0.04 ps)::

    python3 scripts/timing_excerpts.py --signoff build/signoff/razgrad_uoc --layout build/layout \
      --out frozen.txt --title "release 1.1 frozen (route-18)" --threads 2 --jobs 2
    python3 scripts/timing_excerpts.py --signoff build/signoff/razgrad_uoc_eco --layout build/layout \
      --out eco.txt --title "release 1.1 ECO (eco-6)" --threads 2 --jobs 2
    python3 scripts/timing_excerpts.py --signoff build/signoff/razgrad_uoc_1000 --layout build/grade \
      --out grade.txt --title "release 1.1 speed grade (grade-5)" --threads 2 --jobs 2

Each build's excerpt equals, path for path and figure for figure, that of the run whose layout
it repeats: route-15 and eco-5 (``runs/release-1.0.rst``) and grade-3 (``runs/grade-3.rst``).
The ECO routes incrementally and writes no global-route log of its own, so the congestion table
under the ECO build is the frozen layout's global route, which the ECO started from.

Frozen build (route-18)::

    Mode func, sign-off netlist, constraints and parasitics, times in ps. Worst slack read
    here against the sign-off reports: setup 137.68 (137.70) at SS, hold 7.77 (7.80) at FF.

    Worst setup path of each group at SS
    ------------------------------------

    register to register
      from  u_counters.conflict_event$_SDFF_PP0_  (clk, 356.59 after the edge)
      to    u_counters.counters[191]$_SDFF_PP0_/D  (clk, clock pin 302.91 after the edge)
      slack 175.74   required 1441.17   arrival 1265.44   (path group clk)
      largest stages:
           99.09  u_counters.conflict_event$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
           61.35  u_counters._1751_/Y (AO33x2_ASAP7_75t_R)
           50.14  rebuffer12368/Y (BUFx2_ASAP7_75t_SL)
      other path groups: path delay 649.39, hclk 1900.46

    inputs to registers
      from  bld_valid  (clk, 884.47 after the edge)
      to    u_build_buffer.uops[1][123]$_DFFE_PP_/D  (clk, clock pin 304.97 after the edge)
      slack 137.68   required 1424.03   arrival 1286.35   (path group clk)
      largest stages:
           72.95  rebuffer10133/Y (BUFx5_ASAP7_75t_R)
           65.07  u_build_buffer._2722_/Y (OR3x4_ASAP7_75t_SL)
           55.90  u_build_buffer._3328_/Y (AO32x1_ASAP7_75t_R)
      other path groups: hclk 693.87, path delay 873.74

    registers to outputs
      from  u_core_reset.second_stage$_DFF_PN0_  (clk, 342.79 after the edge)
      to    lkp_ready[3]
      slack 228.95   required 897.85   arrival 668.90   (path group clk)
      largest stages:
           67.45  u_core_reset.second_stage$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
           61.89  g_request[3].u_buffer._1127_/Y (OR3x2_ASAP7_75t_SL)
           44.89  output2387/Y (BUFx3_ASAP7_75t_SL)
      other path groups: hclk 1004.85

    into the SRAMs
      from  g_bank[2].u_bank.c_build_uops[115]$_DFF_P_  (clk, 338.56 after the edge)
      to    g_bank[2].u_bank.tag_array.macro/wd_in[231]  (clk, clock pin 262.84 after the edge)
      slack 185.27   required 1373.25   arrival 1187.98   (path group clk)
      largest stages:
          128.38  g_bank[2].u_bank._10081_/SN (FAx1_ASAP7_75t_R)
          122.49  g_bank[2].u_bank._11084_/SN (FAx1_ASAP7_75t_R)
          114.53  g_bank[2].u_bank._11083_/SN (FAx1_ASAP7_75t_R)

    out of the SRAMs
      from  g_bank[1].u_bank.tag_array.macro  (clk, 300.89 after the edge)
      to    g_bank[1].u_bank.d_tag_parity_ok$_DFF_P_/D  (clk, clock pin 311.51 after the edge)
      slack 228.96   required 1430.38   arrival 1201.42   (path group clk)
      largest stages:
          239.80  g_bank[1].u_bank.tag_array.macro/rd_out[215] (fakeram7_64x256)
          132.60  g_bank[1].u_bank._12073_/SN (FAx1_ASAP7_75t_R)
          120.24  g_bank[1].u_bank._13308_/SN (FAx1_ASAP7_75t_R)

    Worst hold path at FF
    ---------------------

      from  u_selector.build_grant_uops[189]$_DFFE_PP_  (clk, 181.86 after the edge)
      to    u_selector.build_grant_uops[99]$_DFFE_PP_/SI  (clk, clock pin 211.10 after the edge)
      slack 7.77   required 205.62   arrival 213.39   (path group clk)
      largest stages:
           31.31  u_selector.build_grant_uops[189]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
            0.22  u_selector.build_grant_uops[99]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
      other path groups: hclk 9.70

    Global route congestion
    -----------------------

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
      ---------------------------------------------------------------------------------------
      M1                   0             0            0.00%             0 /  0 /  0
      M2              788331        150855           19.14%             0 /  0 /  0
      M3             1157827        401982           34.72%             0 /  0 /  0
      M4              947067        301760           31.86%             0 /  0 /  0
      M5             1215898        214565           17.65%             0 /  0 /  0
      M6             1320858        389962           29.52%             1 /  0 /  1
      M7             1169154        226745           19.39%             0 /  0 /  0
      ---------------------------------------------------------------------------------------
      Total          6599135       1685869           25.55%             1 /  0 /  1
      wire length 1156654 um, 1 congestion markers left

ECO build (eco-6)::

    Mode func, sign-off netlist, constraints and parasitics, times in ps. Worst slack read
    here against the sign-off reports: setup 137.17 (137.20) at SS, hold 12.86 (12.90) at FF.

    Worst setup path of each group at SS
    ------------------------------------

    register to register
      from  u_counters.delivered_event[0]$_SDFF_PP0_  (clk, 369.41 after the edge)
      to    u_counters.counters[95]$_SDFF_PP0_/D  (clk, clock pin 316.71 after the edge)
      slack 159.94   required 1448.58   arrival 1288.64   (path group clk)
      largest stages:
          121.33  u_counters.delivered_event[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
           45.80  rebuffer12366/Y (BUFx3_ASAP7_75t_SL)
           33.61  u_counters._1294_/Y (OR2x2_ASAP7_75t_SL)
      other path groups: path delay 672.80, hclk 1907.07

    inputs to registers
      from  bld_valid  (clk, 896.53 after the edge)
      to    u_build_buffer.uops[1][40]$_DFFE_PP_/D  (clk, clock pin 317.17 after the edge)
      slack 137.17   required 1445.19   arrival 1308.02   (path group clk)
      largest stages:
           93.89  rebuffer9458/Y (BUFx5_ASAP7_75t_R)
           66.55  u_build_buffer._2722_/Y (OR3x4_ASAP7_75t_SL)
           63.07  u_build_buffer._2909_/Y (AO32x1_ASAP7_75t_R)
      other path groups: hclk 668.90, path delay 877.99

    registers to outputs
      from  u_core_reset.second_stage$_DFF_PN0_  (clk, 356.30 after the edge)
      to    lkp_ready[3]
      slack 207.49   required 910.51   arrival 703.03   (path group clk)
      largest stages:
           73.36  u_core_reset.second_stage$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
           70.31  g_request[3].u_buffer._1127_/Y (OR3x2_ASAP7_75t_SL)
           44.84  output2387/Y (BUFx3_ASAP7_75t_SL)
      other path groups: hclk 1007.94

    into the SRAMs
      from  g_bank[0].u_bank.c_build_uops[131]$_DFF_P_  (clk, 370.53 after the edge)
      to    g_bank[0].u_bank.tag_array.macro/wd_in[104]  (clk, clock pin 280.22 after the edge)
      slack 186.78   required 1385.06   arrival 1198.28   (path group clk)
      largest stages:
          148.39  g_bank[0].u_bank.c_build_uops[131]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          114.29  g_bank[0].u_bank._13071_/SN (FAx1_ASAP7_75t_R)
          111.12  g_bank[0].u_bank._11250_/SN (FAx1_ASAP7_75t_R)

    out of the SRAMs
      from  g_bank[1].u_bank.tag_array.macro  (clk, 312.57 after the edge)
      to    g_bank[1].u_bank.d_tag_parity_ok$_DFF_P_/D  (clk, clock pin 323.26 after the edge)
      slack 223.10   required 1457.93   arrival 1234.83   (path group clk)
      largest stages:
          239.80  g_bank[1].u_bank.tag_array.macro/rd_out[23] (fakeram7_64x256)
          138.36  g_bank[1].u_bank._12269_/SN (FAx1_ASAP7_75t_R)
          120.09  g_bank[1].u_bank._12894_/SN (FAx1_ASAP7_75t_R)

    Worst hold path at FF
    ---------------------

      from  u_fill_stage.first_valid$_SDFF_PP0_  (clk, 192.66 after the edge)
      to    g_bank[1].u_bank.x_data[200]$_DFF_P_/SI  (clk, clock pin 220.83 after the edge)
      slack 12.86   required 213.42   arrival 226.27   (path group clk)
      largest stages:
           33.32  u_fill_stage.first_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
            0.30  g_bank[1].u_bank.x_data[200]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      other path groups: hclk 13.28

    Global route congestion
    -----------------------

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
      ---------------------------------------------------------------------------------------
      M1                   0             0            0.00%             0 /  0 /  0
      M2              788331        150855           19.14%             0 /  0 /  0
      M3             1157827        401982           34.72%             0 /  0 /  0
      M4              947067        301760           31.86%             0 /  0 /  0
      M5             1215898        214565           17.65%             0 /  0 /  0
      M6             1320858        389962           29.52%             1 /  0 /  1
      M7             1169154        226745           19.39%             0 /  0 /  0
      ---------------------------------------------------------------------------------------
      Total          6599135       1685869           25.55%             1 /  0 /  1
      wire length 1156654 um, 1 congestion markers left

Speed grade (grade-5), at 1,000 ps::

    Mode func, sign-off netlist, constraints and parasitics, times in ps. Worst slack read
    here against the sign-off reports: setup 5.66 (5.70) at SS, hold 7.88 (7.90) at FF.

    Worst setup path of each group at SS
    ------------------------------------

    register to register
      from  g_request[3].u_buffer.read_pointer[1]$_SDFF_PP0_  (clk, 371.64 after the edge)
      to    u_counters.granted_event[2]$_SDFF_PP0_/D  (clk, clock pin 324.15 after the edge)
      slack 68.41   required 1297.37   arrival 1228.95   (path group clk)
      largest stages:
           87.20  g_request[3].u_buffer.read_pointer[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
           64.64  u_counters._1809_/SN (FAx1_ASAP7_75t_SL)
           54.69  u_selector._3433_/Y (AO33x2_ASAP7_75t_SL)
      other path groups: path delay 501.21, hclk 1954.42

    inputs to registers
      from  ren_ready  (clk, 1006.56 after the edge)
      to    u_counters.rename_event[1]$_SDFF_PP0_/D  (clk, clock pin 321.84 after the edge)
      slack 5.66   required 1264.87   arrival 1259.21   (path group clk)
      largest stages:
           57.11  u_drain._0948_/SN (FAx1_ASAP7_75t_SL)
           38.35  u_drain._0950_/Y (NAND2x1_ASAP7_75t_SL)
           34.93  eco_input24936/Y (BUFx4_ASAP7_75t_L)
      other path groups: hclk 618.63, path delay 832.38

    registers to outputs
      from  u_core_reset.second_stage$_DFF_PN0_  (clk, 362.70 after the edge)
      to    lkp_ready[3]
      slack 123.49   required 739.80   arrival 616.31   (path group clk)
      largest stages:
           73.30  u_core_reset.second_stage$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
           49.12  g_request[3].u_buffer._1122_/Y (OR3x1_ASAP7_75t_SL)
           38.58  output2535/Y (BUFx3_ASAP7_75t_SL)
      other path groups: hclk 1022.91

    into the SRAMs
      from  g_bank[3].u_bank.c_line[24]$_DFF_P_  (clk, 372.88 after the edge)
      to    g_bank[3].u_bank.tag_array.macro/wd_in[234]  (clk, clock pin 294.84 after the edge)
      slack 105.72   required 1223.43   arrival 1117.70   (path group clk)
      largest stages:
          115.97  g_bank[3].u_bank.c_line[24]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
           91.07  g_bank[3].u_bank._12791_/SN (FAx1_ASAP7_75t_R)
           86.24  rebuffer20200/Y (BUFx4_ASAP7_75t_L)

    out of the SRAMs
      from  g_bank[2].u_bank.data_array.macro  (clk, 331.25 after the edge)
      to    g_bank[2].u_bank.x_uop_parity_ok$_DFF_P_/D  (clk, clock pin 317.51 after the edge)
      slack 106.31   required 1273.00   arrival 1166.68   (path group clk)
      largest stages:
          239.80  g_bank[2].u_bank.data_array.macro/rd_out[28] (fakeram7_256x256)
           92.02  g_bank[2].u_bank._12824_/Y (AO331x1_ASAP7_75t_R)
           87.12  g_bank[2].u_bank._11734_/Y (XOR2x2_ASAP7_75t_L)

    Worst hold path at FF
    ---------------------

      from  lkp_addr[91]  (clk, 189.89 after the edge)
      to    g_request[1].u_buffer.entry[3][43]$_DFFE_PP_/D  (clk, clock pin 215.60 after the edge)
      slack 7.88   required 230.24   arrival 238.12   (path group clk)
      largest stages:
           29.87  g_request[1].u_buffer._1215_/Y (AO32x1_ASAP7_75t_R)
           18.35  input1609/Y (BUFx3_ASAP7_75t_R)
            0.02  g_request[1].u_buffer.entry[3][43]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      other path groups: hclk 10.65

    Global route congestion
    -----------------------

      Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
      ---------------------------------------------------------------------------------------
      M1                   0             0            0.00%             0 /  0 /  0
      M2              788595        141351           17.92%             1 /  0 /  2
      M3             1157827        393587           33.99%             0 /  0 /  0
      M4              947067        281046           29.68%             0 /  0 /  0
      M5             1215898        211556           17.40%             0 /  0 /  0
      M6             1320858        379166           28.71%             0 /  0 /  0
      M7             1169154        231194           19.77%             0 /  0 /  0
      ---------------------------------------------------------------------------------------
      Total          6599399       1637900           24.82%             1 /  0 /  2
      wire length 1124155 um, 2 congestion markers left
