Speed grade 1000 signed off
===========================

Run grade-3 is the speed grade's layout with each pin made to the released rectangle (commit
9d1126e), taken to GDS by ``make grade-layout`` and judged by a whole run of its sign-off
configuration with the figures recorded::

    make grade-layout                                                   # 7 min 55 s, 8 threads
    signoff run signoff/razgrad_uoc_1000.toml -j 8 --record              # 04:58 to 06:11
    make grade-views grade-handoff-check grade-outline grade-checks grade-check

Its picture is ``runs/grade-3.png``. The run wrote the grade's 14 recorded figures to
``runs/signoff.csv``, which later runs of the grade are compared with.

Verdict
-------

::

    PASS  lock, rebuilt, placement, size, design, structure, grid, crossings, equiv, bench,
          coverage, lvs, macros, parasitics, electrical, slack 42 of 42, corners, power, rtl,
          routing, gatesim, ir, drc, mutants, exceptions, clocks 16 of 16, constrained, sdc,
          goals 2 of 2, faults 9 of 9
    N/A   frozen, antenna, levels; record (14 figures were written to runs/signoff.csv)
    SIGNOFF PASS razgrad_uoc_1000: 30 passed; not applicable: frozen, antenna, levels, record

The faults of grade-2 are gone: every fault entry of the grade's own checks now passes its
undamaged build and fails its damaged one, the moved pin included (``OUTLINE FAIL: pin
bld_addr[0]``).

What changed from grade-2
-------------------------

Only the pin shapes, by 1 nm on the 234 north-edge pins, and that was enough to give the placer
another start. The router's own extraction read -3.8 ps of setup at the end, where grade-2 had
read +3.7 ps, but sign-off read +5.7 ps against grade-2's +6.1 ps. The router's extraction holds
about 9% more wire capacitance than sign-off's (design review row 29), so it reads setup a few ps
worse. A sign-off timing run alone (``--only slack``) was made on the layout first, and the whole
run followed.

.. table:: Worst slack by mode and corner, grade-3

   ======  ======  ============  ===========
   Mode    Corner  Setup         Hold
   ======  ======  ============  ===========
   func    SS      +5.7 ps       +25.9 ps
   func    TT      +93.2 ps      +15.9 ps
   func    FF      +136.2 ps     +7.9 ps
   shift   SS      +501.2 ps     +25.9 ps
   shift   TT      +658.1 ps     +15.9 ps
   shift   FF      +744.0 ps     +7.9 ps
   ======  ======  ============  ===========

==============================  ==================  =====================
Figure                          grade-2             grade-3
==============================  ==================  =====================
Setup, func, SS                 +6.1 ps             +5.7 ps
Hold, func, FF                  +5.1 ps             +7.9 ps
Static drop                     0.53%               0.62%
Power                           77.4 mW             77.2 mW
Placed cells                    83,904              82,707
Cell area                       12,902 um2          12,759 um2
Clock skew, port skew           29.7, 14.9 ps       22.2, 13.2 ps
Stock DRC markers, 116 windows  72,975 (14 rules)   73,312 (14 rules)
SLVT share                      3.91%               3.56%
Faults                          6 of 9              9 of 9
==============================  ==================  =====================

Project checks
--------------

::

    OUTLINE PASS: outline, pin names, directions, layers and places equal the released block's
    BANNED PASS: none of the 69 banned cells among 225756 instances
    SCAN PASS: 32 chains shifted over 2880 cycles
    VT PASS: SLVT share 3.56% (limit 35%)
    CLOCKS PASS: every SRAM clock pin within its window, FF 13.1 to 163.3 ps, SS -34 to 139 ps, TT -6 to 158.5 ps
    0 misses (floorplan check, 25 items)
    VIEWS PASS: abstract agrees with the DEF in size, pins and obstructions
    VIEWS PASS: GDS has one top cell within the outline
    VIEWS PASS: models within tolerance          (20.00 ps; worst 13.01 ps, clock to fill_out_addr[14] at SS)
    VIEWS PASS: netlist within tolerance         (setup -0.52 ps from the views against 5.66 ps, hold 9.63 against 7.88)

The SRAM clock lead windows are those derived from this layout (specification, section Speed
grade 1000). The grade's SRAM leads are 28.2 to 34.4 ps at SS, 22.0 to 28.8 ps at TT and 18.7 to
26.2 ps at FF. The thinnest margin is 5.6 ps, at FF on the bank 0 tag macro.

What is weak
------------

The hand-off parasitics, from the router's extraction, carried about 9% more wire capacitance
per net than sign-off's, so the grade's netlist timed with its hand-off SPEF read -0.52 ps of
setup at SS where sign-off reads +5.66 ps. The read-back allows 10 ps and passed, but a top
level timing the block flat with those parasitics would have seen a miss. On the same DEF with
the same rules the router's extraction gives 185.9 pF in all and OpenROAD's, which sign-off
uses, 174.9 pF. After the run the hand-off SPEF was made by OpenROAD from the hand-off DEF, and
the grade's views were written again from this run's layout:

::

    VIEWS PASS: models within tolerance          (20.00 ps; worst 3.33 ps, setup of fill_in_data[208] at SS)
    SS: worst setup slack 3.17 ps from the views, 5.66 ps at sign-off, difference -2.49 ps
    FF: worst hold slack 7.91 ps from the views, 7.88 ps at sign-off, difference +0.03 ps
    VIEWS PASS: netlist within tolerance

The committed ``views/grade`` files are those. The released builds' models were written again
the same way from release 1.0's databases: within 6.57 ps of flat timing on the frozen build and
7.31 ps on the ECO build (setup of ``fill_in_data[287]`` at SS), against 23.52 ps.

The setup and hold margins, +5.7 ps at SS and +7.9 ps at FF, are thin. They come from the input
paths of ``ren_ready`` (640 ps of the 1,000 ps budget go to rename) and from the hold of the
lookup address inputs, and a layout whose placement starts differently can lose a few ps, as
grade-2 to grade-3 showed on the router's extraction. The windows of the SRAM clock lead rest on
the typical-only SRAM model.

Timing and congestion excerpts
------------------------------

Written by ``scripts/timing_excerpts.py`` from the run's sign-off netlist, constraints and
parasitics::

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

    SRAM clock lead bounds
    ----------------------

      Lead of each SRAM clock pin over the mean late register arrival, and the worst slack
      of its pins: setup to address and control, setup to write data, hold at the inputs,
      setup and hold of the read paths.

      corner SRAM                                  lead     addr     data     hold     read    rhold
      SS     g_bank[0].u_bank.data_array.macro    29.04   233.53   662.59    67.92   126.12   126.31
      SS     g_bank[0].u_bank.tag_array.macro     28.23   244.91   154.24   109.27   210.42   183.85
      SS     g_bank[1].u_bank.data_array.macro    33.39   175.65   635.74    73.06   125.42   132.66
      SS     g_bank[1].u_bank.tag_array.macro     28.60   188.53   119.84   108.04   233.09   183.01
      SS     g_bank[2].u_bank.data_array.macro    34.10   165.04   641.56    68.18   106.31   118.87
      SS     g_bank[2].u_bank.tag_array.macro     31.65   324.56   115.99    81.30   174.04   173.33
      SS     g_bank[3].u_bank.data_array.macro    34.37   195.09   653.80    73.18   131.49   132.74
      SS     g_bank[3].u_bank.tag_array.macro     33.34   367.41   105.72    94.86   180.51   178.43
      TT     g_bank[0].u_bank.data_array.macro    22.81   439.11   742.72    33.99   314.87   141.77
      TT     g_bank[0].u_bank.tag_array.macro     21.95   451.05   391.10    57.87   385.44   181.95
      TT     g_bank[1].u_bank.data_array.macro    25.68   431.63   717.32    35.61   326.22   147.02
      TT     g_bank[1].u_bank.tag_array.macro     22.36   405.44   378.04    56.96   384.46   179.85
      TT     g_bank[2].u_bank.data_array.macro    26.61   458.42   726.49    32.67   304.11   131.93
      TT     g_bank[2].u_bank.tag_array.macro     27.28   504.96   365.03    43.95   360.83   170.98
      TT     g_bank[3].u_bank.data_array.macro    26.84   414.12   735.80    33.25   324.56   145.70
      TT     g_bank[3].u_bank.tag_array.macro     28.75   521.38   350.48    51.66   363.63   175.34
      FF     g_bank[0].u_bank.data_array.macro    19.53   556.40   787.22    13.32   411.98   149.19
      FF     g_bank[0].u_bank.tag_array.macro     18.70   567.96   570.67    28.82   476.85   176.14
      FF     g_bank[1].u_bank.data_array.macro    21.36   545.13   765.19    12.50   425.58   151.68
      FF     g_bank[1].u_bank.tag_array.macro     19.09   525.85   532.10    28.12   471.21   177.22
      FF     g_bank[2].u_bank.data_array.macro    22.43   559.85   773.52     9.35   413.83   140.88
      FF     g_bank[2].u_bank.tag_array.macro     24.80   596.32   528.28    21.96   466.84   167.13
      FF     g_bank[3].u_bank.data_array.macro    22.60   572.80   781.88     9.78   431.13   153.64
      FF     g_bank[3].u_bank.tag_array.macro     26.17   604.74   522.52    26.96   460.26   170.93

      corner               hold         read setup        input setup          read hold           window
      SS       -34.08    2 data   -72.21    2 data   139.07     3 tag   152.97    2 data  -34.08 to 139.07
      TT        -6.05    2 data  -277.50    2 data   379.23     3 tag   158.54    2 data   -6.05 to 158.54
      FF        13.08    2 data  -391.40    2 data   544.95     1 tag   163.31    2 data   13.08 to 163.31
