DRC of release 1.0 at seeds 0, 1 and 2
=======================================

The sign-off drc check on ASAP7 runs the flow's KLayout deck on a sample of
the die's 578 windows of 10 um, 116 of them in release 1.0, drawn by the
command's seed, and it accepts markers only in the rules that stock ASAP7
blocks break too. The release record gives only the count of those markers.
We ran the check alone on both released layouts at the release's own seed (0)
and at seeds 1 and 2, to list the markers by rule, to widen the checked area
and to see whether another draw finds a rule beyond the stock ones.

The layouts are release 1.0's final DEF and GDS of runs route-15 and eco-5,
linked unchanged into a folder of the work tree (commit 21ea939, whose
sign-off configurations and design file equal a34c0e7's for this check).
Nothing was rebuilt. The six runs went two at a time with 2 threads each::

    signoff run signoff/razgrad_uoc.toml --only drc --seed S --out build/signoff/drc_frozen_S -j 2 \
      -D layout=<route-15 layout> -D synth=<route-15 synthesis>
    signoff run signoff/razgrad_uoc_eco.toml --only drc --seed S --out build/signoff/drc_eco_S -j 2 \
      -D layout=<route-15 layout> -D eco=<eco-5 layout> -D synth=<route-15 synthesis>

Every run passed, with no marker beyond the stock rules. For example, the
frozen build at seed 0::

    PASS  drc          3 of 3 items passed, 3883 s
    SIGNOFF PARTIAL razgrad_uoc (not signed off): 1 passed; not run: lock, design, ...
    note: the deck ran on 116 of the die's 578 windows; --seed draws others
    note: 74786 markers lie in 12 rules that stock blocks break too, and are not judged

=======  ====  =======  ===========  =============  =================  ========
Build    Seed  Verdict  Time         Stock markers  Rule classes       Beyond
                                                                       stock
=======  ====  =======  ===========  =============  =================  ========
frozen   0     PASS     3,883 s      74,786         12                 0
frozen   1     PASS     3,597 s      74,795         15                 0
frozen   2     PASS     4,211 s      77,067         15                 0
ECO      0     PASS     3,948 s      75,362         13                 0
ECO      1     PASS     3,581 s      75,863         15                 0
ECO      2     PASS     4,225 s      77,885         15                 0
=======  ====  =======  ===========  =============  =================  ========

Verdict is that of the drc check. Seed 0 gave the release's markers file
byte for byte at both levels, so the counts of route-15 and eco-5 repeat.
Markers by rule, in the frozen (F) and ECO (E) build at each seed:

==============  =======  =======  =======  =======  =======  =======
Rule            F 0      F 1      F 2      E 0      E 1      E 2
==============  =======  =======  =======  =======  =======  =======
GATE.S.1        0        11       55       22       33       44
LIG.LISD.S.7    324      250      513      324      250      513
LIG.S.4-5       5,009    4,798    5,020    4,986    4,798    5,020
LIG.SDT.S.8     0        2        4        0        2        4
M1.S.2          5,004    4,793    5,023    4,980    4,793    5,023
M4.S.3          88       94       87       74       95       82
M4.S.4          48       66       51       42       59       48
M4.S.5          2,072    2,134    2,164    2,140    2,238    2,229
M5.S.5          587      590      521      646      614      580
V0.S.1          113      90       177      113      90       177
V1.S.4          0        4        8        0        4        8
V2.M3.AUX.2     13,714   13,842   14,534   13,570   13,842   14,534
V4.M5.AUX.2     29,434   29,671   30,310   29,302   29,671   30,310
V5.M6.AUX.2     15,467   15,482   15,373   16,265   16,406   16,086
V7.M8.AUX.2     2,926    2,968    3,227    2,898    2,968    3,227
total           74,786   74,795   77,067   75,362   75,863   77,885
==============  =======  =======  =======  =======  =======  =======

Seeds 1 and 2 add three classes, LIG.SDT.S.8, V1.S.4 and, in the frozen
build, GATE.S.1. All three are on the command's stock list, in its group of
the kit's cells, their abutment and the vias onto their pins.

Windows
-------

The die is cut into 34 columns by 17 rows of windows, each 9.80 um square.
The command names no window, so we recovered them from the window files
that it writes (``drc/windowN.gds``), each of which holds every shape that
touches its window enlarged by 0.6 um. For every file exactly one grid square
fits the shapes on M2 and above, and every marker of the run lies in one of
the squares found. This was done by a short script outside the project.

Each run checked 116 windows. Seeds 0 and 1 share 42 of them, seeds 0 and 2
share 39, and seeds 1 and 2 share 38, so the three seeds checked 246 distinct
windows of each build, 43% of the die. The frozen and ECO draws are the same
at seeds 1 and 2. At seed 0 they differ in one window, because the ECO's
wiring changes the weights: the frozen build checked window (14, 11) and the
ECO build (11, 7). Counted once each (same rule and box), the three seeds
found 155,219 markers in the frozen build and 156,697 in the ECO build.

The draw favours windows with more signal wiring, so the macro columns are
checked least:

======================  =======  ========================
Columns                 Windows  Checked by the 3 seeds
======================  =======  ========================
west strip              34       18
D0 and T0               68       15
pair channel 0 and 1    34       23
D1 and T1               68       18 (ECO 19)
centre channel          68       39 (ECO 38)
D2 and T2               68       19
pair channel 2 and 3    34       22
D3 and T3               68       14
east region             136      78
======================  =======  ========================

A window belongs to the column that holds its centre. The map below shows the
frozen build's windows, north at the top, by the seed that checked each ('+'
for more than one seed, '.' for none). The lists after it give each seed's
windows as (column, row), counted from the south-west corner::

    column  0         1         2         3
            0123456789012345678901234567890123
    row 16  .120......2.+.1.0..+1.222.2.......
        15  1++.120.+++.1.2..11+1+.++20.......
        14  .++10.+2+1.022..022+.02001.0+.....
        13  .0+.0+.1+2..+1+2..0.2.1....0......
        12  0+....0.....1.....2...............
        11  ++....+2+...220.....02.....2.....1
        10  .+....++..0100+....1++....+1++11..
         9  1+...2+++...+..1...110....2+++.++0
         8  +......10...0+21...1.1....+++++0+.
         7  +.....0+....221....0......2+2.+2..
         6  ......0.1.......1..012....12122+00
         5  2..1...0.....1.......1....0.+0+++2
         4  02....1+....222+..........1.+++12.
         3  .2..........+........10...2.+2+++.
         2  ..0..10.....+.......++....++211110
         1  ......+1...020.20...0+.....12++01.
         0  ......200..2+22....0++1..100.220..

    seed 0:
      0,4 0,8 0,11 0,12 1,10 1,11 1,12 1,13 1,14 1,15 2,2 2,15 3,16 4,13 4,14 5,13 6,2 6,6 6,7 6,9
      6,10 6,12 6,14 6,15 7,0 7,4 7,5 7,7 7,9 7,10 8,0 8,8 8,11 8,14 8,15 9,15 10,10 10,15 11,1
      11,14 12,0 12,2 12,3 12,8 12,10 12,13 12,16 13,1 13,8 13,10 14,10 14,11 14,13 15,4 16,1
      16,14 16,16 18,13 19,0 19,6 19,7 19,14 19,15 19,16 20,0 20,1 20,11 21,0 21,9 21,10 21,14
      21,15 22,3 23,14 23,15 24,14 24,15 26,0 26,2 26,5 26,8 26,15 27,0 27,2 27,7 27,8 27,13 27,14
      28,4 28,8 28,9 28,10 29,1 29,4 29,5 29,8 29,9 29,10 30,1 30,3 30,4 30,5 30,8 31,0 31,1 31,3
      31,5 31,6 31,8 32,3 32,6 32,8 32,9 33,2 33,6 33,9
    seed 1:
      0,7 0,8 0,9 0,11 0,15 1,9 1,16 2,13 2,14 2,15 3,5 3,14 4,15 5,2 6,1 6,4 6,9 6,10 6,11 7,1
      7,7 7,8 7,10 7,13 8,6 8,9 8,13 8,14 9,14 9,15 11,10 12,0 12,2 12,9 12,12 12,13 12,15 12,16
      13,5 13,8 13,13 14,7 14,13 14,16 15,8 15,9 16,6 17,15 18,15 19,8 19,9 19,10 19,14 19,15
      19,16 20,2 20,6 20,9 20,10 20,15 20,16 21,0 21,1 21,2 21,3 21,5 21,8 21,10 22,0 22,13 23,15
      24,15 25,0 25,14 26,2 26,4 26,6 26,10 27,1 27,7 27,8 27,9 27,10 28,3 28,4 28,5 28,6 28,8
      28,10 28,14 29,1 29,2 29,4 29,10 30,1 30,2 30,3 30,4 30,5 30,7 30,8 30,10 31,2 31,3 31,4
      31,5 31,6 31,9 31,10 32,1 32,2 32,3 32,5 32,8 32,9 33,11
    seed 2:
      0,5 0,7 1,3 1,4 1,9 1,10 1,11 1,12 1,14 1,15 2,13 2,14 2,16 5,9 5,13 5,15 6,0 6,1 6,10 6,11
      6,14 7,4 7,9 7,10 7,11 7,14 8,9 8,11 8,13 8,15 9,13 10,15 10,16 11,0 12,1 12,3 12,4 12,7
      12,9 12,11 12,14 12,16 13,0 13,4 13,7 13,11 13,14 14,0 14,4 14,8 14,10 14,15 15,1 15,4 15,13
      17,14 18,12 18,14 19,14 20,0 20,2 20,10 20,13 21,0 21,1 21,2 21,6 21,11 21,15 22,14 22,16
      23,15 23,16 24,16 25,15 26,2 26,3 26,7 26,8 26,9 26,10 26,16 27,2 27,6 27,7 27,8 27,9 27,11
      28,1 28,2 28,3 28,5 28,7 28,9 28,10 28,14 29,0 29,3 29,4 29,6 29,8 29,9 30,0 30,5 30,6 30,7
      30,8 31,5 31,6 31,7 31,9 32,3 32,4 32,5 32,9 33,5

What stays unchecked
--------------------

332 of the 578 windows of each build were checked by no seed, among them
most of the windows over the macros. A marker of a rule beyond the stock
ones can therefore still sit in the unchecked part of the die, and only a run
of the deck on every window would rule that out. No such run was made. The
runs checked DRC only, and the other sign-off checks of these layouts are
those of the release record.

The speed grade at seeds 1 and 2
--------------------------------

After release 1.1 the check ran alone on grade-5's layout, in the release's clone, at seeds 1
and 2, the two runs side by side at 6 threads each::

    signoff run signoff/razgrad_uoc_1000.toml --only drc --seed S --out build/signoff/drc_grade_S -j 6

=======  ====  =======  ===========  =============  =================  ========
Build    Seed  Verdict  Time         Stock markers  Rule classes       Beyond
                                                                       stock
=======  ====  =======  ===========  =============  =================  ========
grade    0     PASS     (grade-5)    73,312         14                 0
grade    1     PASS     1,231 s      72,234         12                 0
grade    2     PASS     1,263 s      74,701         12                 0
=======  ====  =======  ===========  =============  =================  ========

Each run checked 116 windows. The windows that these two draws picked were not recovered from
their window files, so the grade's count of distinct windows checked is not given here; the
die's grid is the released builds', but that the draws picked the same windows as theirs was
not checked.

Release 1.2's layouts at seeds 1 and 2
--------------------------------------

After release 1.2 the check ran alone on the layouts of runs route-21, eco-8 and grade-8, in the
release's clone, at seeds 1 and 2, three runs side by side at 4 threads each::

    signoff run signoff/NAME.toml --only drc --seed S --out build/signoff/drc_NAME_S -j 4

=======  ====  =======  ===========  =============  =================  ========
Build    Seed  Verdict  Time         Stock markers  Rule classes       Beyond
                                                                       stock
=======  ====  =======  ===========  =============  =================  ========
frozen   0     PASS     (route-21)   74,535         12                 0
frozen   1     PASS     1,122 s      73,745         14                 0
frozen   2     PASS     1,194 s      75,729         14                 0
ECO      0     PASS     (eco-8)      75,725         12                 0
ECO      1     PASS     1,129 s      74,991         14                 0
ECO      2     PASS     1,201 s      76,629         14                 0
grade    0     PASS     (grade-8)    70,887         13                 0
grade    1     PASS     1,110 s      71,534         12                 0
grade    2     PASS     1,186 s      73,453         15                 0
=======  ====  =======  ===========  =============  =================  ========

Each run checked 116 windows and found no marker beyond the stock rules. As for the grade above,
the windows of these draws were not recovered from their window files, so the distinct windows
checked over the three seeds are not counted, and the windows that no draw reached are not
known. A marker of a rule beyond the stock ones can still sit in an unchecked window.
