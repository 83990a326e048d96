Release 1.0: both builds signed off under the release bars
==========================================================

Runs route-15 (frozen build) and eco-5 (ECO build) are release 1.0. They come from one call of
``make signoff`` with the sign-off command's release bars, from a clean clone of commit a34c0e7,
with an empty ``HOME`` and an empty build folder, followed by the hand-off targets of both builds
on the same clone::

    git clone <repository> rel10 && cd rel10        # at a34c0e7, working tree clean
    ln -s <empty folder> build
    HOME=<empty folder> make signoff SIGNOFF_FLAGS=--release    # 19:58 to 22:39, exit 0
    HOME=<empty folder> make handoff eco-handoff                # 22:39 to 22:57, exit 0

The call ran synthesis, the frozen layout to GDS and its views, the frozen sign-off run, the view
read-back, floorplan, four-state, scan shift, SLVT share and SRAM clock lead checks, the ECO of
the late kit update with its changed-instance check, the ECO build's views, the ECO sign-off run
and the ECO build's checks, at the pinned thread counts (sign-off at 8). The clone's working tree
was still clean after both calls. Both sign-off runs were under ``--release``, with an empty
pending list, and compared their figures with ``runs/signoff.csv`` (the record of route-13 and
eco-3).

Verdicts
--------

::

    SIGNOFF PASS razgrad_uoc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS razgrad_uoc_eco: 32 passed; not applicable: antenna, levels

    both levels: lock, rebuilt 4 of 4, placement, size, structure, design, grid, equiv, crossings,
    coverage, bench 16 of 16, macros, lvs, parasitics, electrical, slack 42 of 42, corners, rtl,
    routing, power, gatesim 24 of 24, ir, drc, mutants, exceptions, clocks 16 of 16, constrained,
    sdc, goals 2 of 2, faults 8 of 8, record 16 of 16 PASS; ECO level also frozen 10 of 10

The not-applicable checks: ``frozen`` has nothing to hold at the frozen level, ASAP7 has no
antenna rules, and ``levels`` needs a hardened block among the macros, which this flat block
does not have. Each run's report is ``build/signoff/razgrad_uoc/report.json`` and
``build/signoff/razgrad_uoc_eco/report.json`` of the clone (version 1.6d, ``"release": true``,
nothing in ``not_run``).

The project's own checks, from the same call, one line each (the view checks print four)::

    frozen build                                          ECO build
    floorplan check: 0 misses (25 items)                  (the ECO keeps the floorplan)
    XPROP PASS: 567 core and 267 fabric cycles            (same RTL)
    SCAN PASS: 32 chains shifted over 2880 cycles         SCAN PASS: 32 chains shifted over 2880 cycles
    VT PASS: SLVT share 2.35% (limit 35%)                 VT PASS: SLVT share 2.30% (limit 35%)
    CLOCKS PASS: every SRAM clock pin within its window   CLOCKS PASS: the same
    VIEWS PASS: abstract, GDS, models, netlist            VIEWS PASS: abstract, GDS, models, netlist
                                                          ECO CHANGES PASS: 23078 changed instances,
                                                          all listed; no banned cell left; fixed
                                                          cells and 227044 supply shapes as frozen

Figures
-------

Every figure equals route-13's and eco-3's. The routed DEF of the frozen build is the same file,
byte for byte, as route-12's and route-13's (sha256 dc7932f2...), so its picture is
``runs/route-12.png``, and the ECO build's DEF is eco-3's (sha256 dd79c18e...). The ECO build's picture is ``runs/eco-5.png``, drawn from this run's ECO
DEF by the project's picture script.

.. table:: Worst slack by mode and corner, release 1.0

   ======  ======  ==============  ============  =============  ===========
   Mode    Corner  Setup, frozen   Setup, ECO    Hold, frozen   Hold, ECO
   ======  ======  ==============  ============  =============  ===========
   func    SS      +137.7 ps       +137.2 ps     +26.7 ps       +35.0 ps
   func    TT      +263.6 ps       +257.6 ps     +16.1 ps       +21.7 ps
   func    FF      +313.0 ps       +308.6 ps     +7.8 ps        +12.9 ps
   shift   SS      +649.4 ps       +672.8 ps     +26.7 ps       +35.0 ps
   shift   TT      +819.0 ps       +835.2 ps     +16.1 ps       +21.7 ps
   shift   FF      +910.3 ps       +921.7 ps     +7.8 ps        +12.9 ps
   ======  ======  ==============  ============  =============  ===========

.. table:: Main figures, release 1.0

   ==========================  =================  =================
   Figure                      route-15 (frozen)  eco-5 (ECO)
   ==========================  =================  =================
   cells from synthesis        67,030             (same netlist)
   registers                   14,696             14,696
   die (um)                    333.18 x 166.59    kept
   placed cells                84,438             86,305
   standard cell area          12,372 um2         12,863 um2
   utilization with macros     56.2%              57.1%
   wire length                 0.9695 m           0.9726 m
   power, workload run         64.5 mW            65.4 mW
   static drop, worst rail     0.57% (limit 1%)   0.58%
   port skew                   13.6 ps            14.4 ps
   clock skew                  33.8 ps            37.4 ps
   clock slew                  32.3 ps            33.9 ps
   throughput (bench)          5.45               5.45
   DRC                         74,786 stock       75,362 stock
                               markers, 0 judged  markers, 0 judged
   banned instances            21,210             0
   ==========================  =================  =================

SRAM clock leads ahead of the mean register arrival, eight pins each, against the windows in the
specification (section SRAM clock lead window)::

    corner  window           frozen leads     ECO leads        thinnest margin
    SS      -37.3 to 152.3   42.9 to 51.1     42.6 to 51.6     80.2 / 79.9
    TT       -5.9 to 159.5   29.2 to 39.3     28.7 to 40.1     35.1 / 34.6
    FF       12.8 to 163.6   21.4 to 33.5     20.9 to 34.0      8.6 /  8.1

Views
-----

``make handoff`` and ``make eco-handoff`` wrote each build's views, and each was read back
against that build's sign-off run (tolerances: Liberty 23.5 ps, netlist 10 ps setup and 5 ps
hold). The abstract LEF and the three Liberty files of each build are equal, byte for byte, to
those committed in ``views/frozen`` and ``views/eco`` (the command's ``rebuilt`` check, 4 of 4
at each level, and ``cmp``)::

    Liberty against flat timing, largest difference    frozen                    ECO
      SS setup                                          +21.66 lkp_addr[78]       +20.01 bld_uops[27]
      SS hold                                           +22.30 bld_uops[23]       +21.83 bld_uops[34]
      SS clock-to-output                                +15.58 fill_out_data[0]   +13.04 lkp_miss_valid[3]
      TT hold                                           +15.76 bld_uops[11]       +14.63 bld_uops[34]
      FF hold                                           +11.83 bld_uops[11]       +10.96 lkp_addr[86]
      FF early clock-to-output                          -11.73 fill_out_data[487] -11.81 fill_out_data[487]
    Netlist, SPEF and SDC against sign-off
      SS worst setup (views / sign-off)                 134.17 / 137.68           132.11 / 137.17
      FF worst hold (views / sign-off)                  7.84 / 7.77               11.97 / 12.86

The hand-off files of this run, with their sha256 (the GDS carries a time stamp, so only its
content, not its hash, repeats from run to run; the three SPEF files of a build are one
extraction, since ASAP7 has one set of RC rules). The sizes of the GDS, the LEF and the netlist
were first written here under the wrong build, each build's under the other, and were set right
when release 1.1 built the same files again; the hashes were right. The other sizes were not
checked again, since those files have been written differently since::

    build/handoff/razgrad_uoc/
      razgrad_uoc.gds        142,815,136  8fb031a401869ffd874821db5da8bc9297139aa6cd4a078ee6aaa8b3889bae91
      razgrad_uoc.lef            409,108  37668e51b74dbe7b2d10f2fbb29da51ca46351b766b2498c4fef8ecfea69c2e3
      razgrad_uoc.v           16,679,463  2f2db5172a9ed464bf20bb21b3b7742283df03df668cb16f3d7adb37b06caee3
      razgrad_uoc_SS.lib       6,708,457  f90cc7b789fa5f853f8a0f3bbd12d21af59b22ee1fe55f02d0e2803b8a91467f
      razgrad_uoc_TT.lib       6,798,733  1c0c6c409e395bc82a98ebcf695ac6addf53e8890decbf9324c00fa469cde366
      razgrad_uoc_FF.lib       6,742,616  19446a3c22ca36bb5f3aa5ed8ede6b03b139fe0c41ac458261570bc907c6a231
      razgrad_uoc_{SS,TT,FF}.spef  147,650,425  8d7f64b25b2f80a6073c4aef186e23416d4889fd219b799ffcc9939dcb7ac4ee
      razgrad_uoc_func.sdc     1,130,510  e3388de48dbe239652d21d0fb8a4514d453efeeef6e9582052a5cca67886a668
      razgrad_uoc_shift.sdc    1,132,946  f7b6cdd9b186bedea28b0b94b40b31633e1da0397618090473068cd6519953c3
    build/eco/handoff/razgrad_uoc/
      razgrad_uoc.gds        146,241,408  7800989b3629632e9361c74681fc6c846080d5bdea9406fd566bb9014f29b6ea
      razgrad_uoc.lef            409,112  d1c5e19befc1842f17f3686252587ecaf589bc2c6a2ddd4275a56a91774f7422
      razgrad_uoc.v           16,826,642  82901def0b076ec3746855a0eb5f767f75f541fec32c99a95e17fe57dbb3efa2
      razgrad_uoc_SS.lib       6,688,744  a3954b31951219da633e0d2540a015813d414b7c3f2201d4394c05026ce10532
      razgrad_uoc_TT.lib       6,874,000  ec89356f0ba31e7e0197501020289a5f7728aa3c2f2e5e5d3d301c61bc187048
      razgrad_uoc_FF.lib       6,788,140  17c5eac39e6862b7c4c18c7fa60b28fb4d7ffa3505b0db64b4fdd8d7e6890d98
      razgrad_uoc_{SS,TT,FF}.spef  143,026,964  64adea3556bf34b7884a1c6681d6759ddd9c9451f957aec123d5b71a4f3f8ebc
      razgrad_uoc_func.sdc     1,097,222  23da901c56248c30c2f5b586a82ae976ab716fa67381efe5cfc6716909c9a773
      razgrad_uoc_shift.sdc    1,099,658  e1492cfc711bc319a8c85b8d917f9541fd2aa281e81003aa868aba684056abe7

What release 1.0 leaves open
----------------------------

Nothing is on the pending list. These weaknesses stand, with their figures, and none of them
fails a check:

- The Liberty models come within 23.5 ps of flat timing, but only by 1.2 ps at the worst port
  (+22.30 ps of hold at ``bld_uops[23]``, SS, frozen build), and their clock-to-output arcs carry
  no derate.
- The SRAM clock lead windows rest on one layout's slacks and the fakeram7 model's single
  typical view; the thinnest margin is 8.1 ps at FF on the ECO build.
- Design review row 18 is checked at the ports only (lost CYCLES counts, at least 4 against 6 to
  10 measured).
- The pipeline Murphi model at the design's sizes never reaches a queue of 12 written
  micro-ops, and neither model has the queue pointers.
- The reading of "minimum drive" in the late kit update awaits the customer's word.
- Parity errors come from a test hook in the SRAM models (``+sram_fault``).

Timing and congestion excerpts
------------------------------

Written by ``scripts/timing_excerpts.py`` from each run's sign-off netlist, constraints and
parasitics (its worst slacks agree with the sign-off reports, which print two decimals, within
0.04 ps)::

    python3 scripts/timing_excerpts.py --signoff build/signoff/razgrad_uoc --layout build/layout \
      --out frozen.txt --title "release 1.0 frozen" --threads 2 --jobs 2
    python3 scripts/timing_excerpts.py --signoff build/signoff/razgrad_uoc_eco --layout build/layout \
      --out eco.txt --title "release 1.0 ECO" --threads 2 --jobs 2

The ECO routes incrementally and writes no global-route log of its own, so the congestion table
under the ECO build is the frozen layout's global route, which the ECO started from.

Frozen build (route-15), mode ``func``, times in ps::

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

ECO build (eco-5), mode ``func``, times in ps::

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
