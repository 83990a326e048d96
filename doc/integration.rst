===============================
Razgrad-UOC integration notes
===============================

Razgrad-UOC is one flat hard block, ``razgrad_uoc``, placed once in each of
the 64 cores of the server processor. Every copy is identical and has no
per-core strap or setting. These notes cover what the core's top level needs
to place, connect and time it. The ports, protocols and registers are defined
in the Razgrad-UOC interface specification, and this document repeats only
what the top level acts on.

Two builds are handed over. The frozen build is the signed-off layout of the
RTL in the installed kit. The ECO build is the same layout after the
late kit update, taken by an ECO that changes cells and their local wiring
only. Chip integration takes the ECO build, because the updated kit is the
one that the chip signs off in. Both builds have the same outline, pins,
macros, power grid and clock tree, so a top level floorplanned on one takes
the other unchanged.

=======  ====================  =========================  ==========================
Build    Made by               Sign-off configuration     Views
=======  ====================  =========================  ==========================
frozen   ``make signoff``,     ``signoff/razgrad_uoc``    ``make handoff``,
         first half                                       ``build/handoff/razgrad_uoc``
ECO      ``make signoff``,     ``signoff/razgrad_uoc_``   ``make eco-handoff``,
         second half           ``eco``                    ``build/eco/handoff/razgrad_uoc``
grade    ``make signoff``,     ``signoff/razgrad_uoc_``   ``make grade-handoff``,
         beside the others     ``1000``                   ``build/grade/handoff/razgrad_uoc``
=======  ====================  =========================  ==========================

The speed grade (``razgrad_uoc_1000``) runs ``clk`` at 1,000 MHz and is a
layout of its own under the updated kit, with the released block's outline,
pins, macro places and grid, so the core's floorplan takes either grade. Its
abstract is compared with the frozen build's after every build
(``make grade-outline``). Its Liberty models and SDC carry the 1,000 ps
period, and the top level must use the grade's views with it. Run grade-8,
in release 1.2, gave SIGNOFF PASS under the release bars
(``runs/release-1.2.rst``).

The README gives each build's sign-off result and the run that made it.
Release 1.0 (commit a34c0e7, runs route-15 and eco-5) built
both layouts again from a clean clone: the frozen DEF is route-12's and the
ECO DEF eco-3's, byte for byte. The sha256 of every hand-off file of the
release is in its record (``runs/release-1.0.rst``, section Views).

Release 1.1 (commit e4798aa, runs route-18, eco-6 and grade-5) built all
three layouts again from a clean clone. The frozen and ECO DEFs are release
1.0's byte for byte, and every abstract and Liberty model that it wrote equals
the one committed in ``views/``, the rewritten models included, so the
committed views are release 1.1's. The sha256 of its hand-off files is in its
record (``runs/release-1.1.rst``, section Views).

Release 1.2 (commit 4975f9f, runs route-21, eco-8 and grade-8) carries the RTL
repairs of design review rows 37 to 39, and all three layouts are new. They
keep release 1.1's outline, pins, macro places and grid, and their abstracts
equal release 1.1's byte for byte, so a top level floorplanned on release 1.1
takes them unchanged. The Liberty models are new, and the committed views are
release 1.2's. The figures below are read on release 1.2's builds unless a
paragraph names another run. The sha256 of its hand-off files is in its record
(``runs/release-1.2.rst``, section Views).

Pins and floorplan
==================

The block is a 2:1 rectangle of 333.18 by 166.59 um, with the long edges
north and south. The outline was set at 53% utilization of the netlist of
the RTL freeze at ``QUEUE_DEPTH`` 12, every build since keeps it, and it is
given in the LEF. Pins on the west and
east edges are on M4 and M6, and pins on the north and south edges on M5 and
M7. Signal routing inside the block uses M2 to M7, and M8 and M9 carry power
only.

The table below gives each port's edge, layers and span along the edge. Every
pin with its layer, position and order along its edge is in
``doc/razgrad_uoc_pins.csv``. Both files are written by ``make pin-table``
from the frozen build's routed DEF, and the ECO keeps every pin where it was.

.. include:: pins.rst

The fill bus windows on the south and north edges line up at 117.8 to
157.4 um, so the bus runs straight through the core from the L2 below to the
fetch unit above. ``fill_in`` bit *i* and ``fill_out`` bit *i* sit at the
same x position.

Clocks
======

============  ========  ===============  ========================================
Clock         Period    Uncertainty      Relation
                        (setup, hold)
============  ========  ===============  ========================================
``clk``       1,176 ps  35 ps, 8 ps      core clock, 850 MHz
``hclk``      2,500 ps  75 ps, 8 ps      fabric clock, asynchronous to ``clk``
both, shift   10 ns     as above         ``scan_en`` = 1
============  ========  ===============  ========================================

Timing is signed off at SS (0.63 V, 100 C), TT and FF, with 5% on-chip
variation on every cell and net and 10% on the SRAM macros. The paths between
the two clocks are internal and held to one core period, so the top level
needs no exception between ``clk`` and ``hclk`` for this block.

The block's clock insertion delay, from the clock port to the register clock
pins, late arrival with the 5% derate, is as follows on the frozen build
(route-21, project clock arrival check on the sign-off parasitics).

==========  ========  ========================  ====================
Clock       Corner    Registers, min to max     Registers, mean
==========  ========  ========================  ====================
``clk``     SS        296.2 to 332.1 ps         313.1 ps
``clk``     TT        218.0 to 247.7 ps         232.4 ps
``clk``     FF        173.5 to 200.9 ps         187.0 ps
``hclk``    SS        64.0 to 65.1 ps           64.6 ps
``hclk``    TT        46.5 to 47.5 ps           47.1 ps
``hclk``    FF        36.8 to 37.9 ps           37.4 ps
==========  ========  ========================  ====================

The top level balances its ``clk`` tree to the mean, which the Liberty
models carry as the clock tree path of each corner. The port budgets count
from the mean register arrival, so a top-level register clocked at the
block's clock pin plus the mean insertion delay sees the budgets as written.
The ECO moved no clock buffer and changed no clock net.

Port budgets
============

Each port's budget is the external delay that the neighbouring block takes
out of the cycle, as the interface specification gives it in section Ports.
In short:

==========================================  ==========  ===========  ============
Ports                                       Clock       Input (ps)   Output (ps)
==========================================  ==========  ===========  ============
``lkp_*`` (branch predictor, west)          ``clk``     470          590
``bld_*`` (decoders, north)                 ``clk``     530          590
``ren_*`` (rename, east)                    ``clk``     640          590
``lsu_*`` (load-store unit, east)           ``clk``     640
``fill_in_*``, ``fill_out_*`` (L2 fill)     ``clk``     470          470
AHB-Lite (west)                             ``hclk``    1,250        1,250
``scan_*``, shift mode                      both        4,000        4,000
==========================================  ==========  ===========  ============

Every input is driven by a ``BUFx4`` in sign-off and every output carries
5 fF. Every port has its own buffer inside the block.

Resets
======

``rst_n`` (core) and ``hresetn`` (fabric) are active low and may be asserted
asynchronously. Each passes through a synchronizer in its own domain, and
the logic enters reset at the second clock edge after the input falls and
leaves it at the second edge after it rises. They can be asserted and
released in any order, and either can be used alone.

* Both clocks must run while either reset is asserted.
* ``rst_n`` must stay low for at least 10 ns (four ``hclk`` cycles) so that
  the fabric side sees it.
* A core reset alone drops ``lkp_ready`` and ``bld_ready`` at once and, from
  the second ``clk`` edge, empties the request buffers, the build buffer, the queues and the rename register,
  invalidates every line, clears the counters and returns the core's copy of
  CONTROL to its defaults, on which the core runs until the fabric side
  has sent its copy again. The fabric side keeps running, answers ID,
  CONTROL and STATUS, gives ERROR to a CONTROL write or counter read while
  the core is in reset, and sends CONTROL again when the core leaves reset.
* A fabric reset alone resets the AHB-Lite slave and its copy of CONTROL and
  sends the defaults to the core, which keeps running meanwhile. A
  configuration or counter transfer already on its way to the core is
  completed first, so the core never sees a changing payload.
* The fill bus carries nothing while the core is in reset, and its fields
  keep their last valid value.

Scan
====

Scan is full, with 32 chains stitched by location after the first placement.
Each chain is in one clock domain and starts at ``scan_in[i]`` and ends at
``scan_out[i]``. In shift mode ``scan_en`` is 1, both clocks run at 10 ns,
every clock gate is forced on, and the reset synchronizers hold the internal
resets inactive. Their second flops are on the chains, the flops that clear
asynchronously are not. ``scan_en`` must be 0 in functional mode. The
chain lengths on the frozen build (the project's scan shift check on
route-21) are:

=============================  ========  ===========  ======================
Chains                         Clock     Flops        Polarity at scan_out
=============================  ========  ===========  ======================
0 to 30                        ``clk``   472 or 473   inverted on 19 chains
31                             ``hclk``  65           inverted
=============================  ========  ===========  ======================

The scan flops (``SDFHx1``) have only an inverted output, so a chain with an
odd number of them inverts. Chains 1, 3, 4, 6, 8, 9, 11, 13, 14, 16, 17, 19,
21, 22, 24, 26, 27, 29, 30 and 31 are inverted. ``make scan-shift`` prints each chain's length and
polarity in ``build/checks/scan/trace.log``. The ECO swaps no scan flop and
keeps every chain.

Power
=====

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``, 31 each, at
a pitch of 10.8 um, and the top level connects its own M9 grid to them. The
requirements allow 3% of static drop from the bumps to any cell, and the
drops of the levels add. The block takes 1% of that inside its own grid, from
its M9 pins to the cell rails, and the core's grid and the levels above it
take the other 2%. The sign-off command holds each build to the 1% with the
supply fed over every M9 strap, each data macro counted at 3 mW and each tag
macro at 1.5 mW.

SRAM clock branch
=================

The eight SRAM macros sit inside the block and need nothing from the top
level. Their clock pins hang on a branch of the ``clk`` tree of their own,
which leads the mean register arrival by 43 to 51 ps at SS, 29 to 39 ps at
TT and 21 to 34 ps at FF. The lead gives the macros' 50 ps input hold most of
its margin. The window it must keep at each corner is derived in the
Razgrad-UOC specification, section SRAM clock lead window, and is inside the
block. The top level sees the lead only as part of the block's insertion
delay.

Fill bus
========

The core's L2 instruction fill bus (``fill_in_valid``, 512 data, 48 address
and 64 ECC bits) passes through the block in two flop stages without logic
and without flow control: what is presented on ``fill_in_*`` in cycle *n*
leaves on ``fill_out_*`` in cycle *n* + 2. The top level accounts for the
two cycles in the L2 to fetch protocol. Each stage is budgeted at 470 ps on
its side of the block.

AHB-Lite registers
==================

The block is an AHB-Lite slave on ``hclk`` with a 12-bit address. Word
accesses only. ID, CONTROL and STATUS answer with no wait state, and a
counter read crosses to the core and waits at most 8 cycles, or 16 while a
CONTROL update is still being sent.

=======  ========  ====  ==========  ============================================
Offset   Register  Type  Reset       Contents
=======  ========  ====  ==========  ============================================
0x000    ID        RO    0x554F4301  block identifier
0x004    CONTROL   RW    0x0000007F  thread enables, miss-level priority,
                                     parity check and counter enables
0x008    STATUS    RO                core in reset, configuration update in
                                     flight
0x010    CYCLES    RO    0           counters, 32 bits, up to 0x02C
to
0x02C    TORENAME
=======  ========  ====  ==========  ============================================

Hand-off views
==============

``make handoff`` and ``make eco-handoff`` write each build's views from the
layout that ``make signoff`` leaves, and read every one of them back.

=========  ===============================  =====================================
View       File                             Contents
=========  ===============================  =====================================
GDS        ``razgrad_uoc.gds``              layout merged with the kit's cells
LEF        ``razgrad_uoc.lef``              abstract: outline, signal pins, M9
                                            supply pins, obstructions M1 to M9
Liberty    ``razgrad_uoc_SS.lib``,          timing model of functional mode, one
           ``razgrad_uoc_TT.lib``,          corner a file
           ``razgrad_uoc_FF.lib``
netlist    ``razgrad_uoc.v``                routed netlist with the scan chains
SPEF       ``razgrad_uoc_SS.spef``,         parasitics extracted from the routed
           ``razgrad_uoc_TT.spef``,         layout
           ``razgrad_uoc_FF.spef``
SDC        ``razgrad_uoc_func.sdc``,        constraints of each mode
           ``razgrad_uoc_shift.sdc``
=========  ===============================  =====================================

The abstract and the Liberty models of every build are also committed, in
``views/frozen``, ``views/eco`` and ``views/grade``, each file marked as
generated by its make target. ``make views eco-views grade-views`` refreshes
them, and the sign-off command compares the committed files with those just
built.

Each Liberty model is written in a session of its own with only that
corner's libraries loaded, because with several corners loaded the fast
model can take the slow clock-to-output and hide hold misses at the top
level. The models are written from a copy of the constraints without the
``set_driving_cell`` line, so that no driver on ``clk`` is counted into
their arcs. ASAP7 has one set of RC rules, so the frozen build's three SPEF
files are the same. The ECO build's are extracted with the updated kit's
rules, which carry the 10% rise in capacitance.

The read-back holds each view to sign-off:

* The abstract's size, every pin's name, direction, layer, shape and edge,
  and its obstructions, against the routed DEF.
* The GDS: one top cell inside the LEF outline, and no empty cell other than
  the SRAM macros.
* Each Liberty model, port by port (setup, hold and clock to output), against
  flat timing of the sign-off netlist with the sign-off parasitics of the
  same corner, with sign-off's driver, load and derates, within 2% of the
  build's period: 23.52 ps for the released builds and 20 ps for the grade.
  In release 1.2 the frozen models stay within 6.6 ps, the ECO's within
  7.0 ps and the grade's within 6.8 ps, each at an input's setup at SS or
  TT.
* The netlist with its SPEF and SDC: every loaded net has parasitics, every
  constraint matches, and the worst setup at SS and the worst hold at FF lie
  within 10 ps and 5 ps of sign-off's.

The figures of each build's read-back are in its run record.

Timing model caveats
--------------------

* The models describe functional mode only. Shift mode is closed inside the
  block against the 4 ns port budgets, and ``scan_en`` has no arcs.
* The setup and hold checks in the models include the block's own derates.
  The clock-to-output arcs are written without them (about 25 ps at SS), so
  the top level's own derate covers those arcs once.
* The SPEF files are extracted from the hand-off DEF the way sign-off
  extracts its parasitics, and the models are written from them. The
  router's own extraction, used before, carried about 9% more wire
  capacitance per net (median over 87,602 nets of the frozen build), and
  with it grade-3's netlist read -0.52 ps of setup at SS where sign-off read
  +5.66 ps. With the present SPEF grade-8's reads setup within 0.02 ps of
  sign-off and hold at FF 2.19 ps under it.
* The models are timed input by input, as sign-off times. The first release
  1.0 models had timed inputs that carry one signal as switching together,
  which put the hold at ``bld_uops[23]`` 22.3 ps above flat timing at SS.
  The models have been timed input by input since (design review row 29).
* The macros' timing comes from the kit's fakeram models, which have one
  typical characterization. Every figure that rests on them, the block's port
  timing included, is an estimate.
* ``rst_n`` and ``hresetn`` appear as setup checks against their own clocks,
  with no hold check, as in the block's constraints.

DRC markers
===========

The hand-off GDS of each build carries markers of the kit's KLayout DRC deck,
all of them in the rule classes below. The sign-off command accepts them
because they are the rules that stock ASAP7 blocks break too. Its ASAP7 deck
lists them as stock, counts their markers as ``drc_stock_markers`` without
judging them, and fails the block on a marker of any other rule. In the
windows checked (below), no build has a marker of another rule. The columns
are release 1.2's (runs route-21, eco-8 and grade-8), each at the command's own
draw of 116 windows.

==============  ======  ======  ======  ============
Rule            Frozen  ECO     Grade   Group
==============  ======  ======  ======  ============
GATE.S.1        0       0       11      cells
LIG.LISD.S.7    280     280     288     cells
LIG.S.4-5       5,377   5,377   5,114   cells
M1.S.2          5,368   5,368   5,133   cells
V0.S.1          103     103     110     cells
M4.S.3          103     104     75      wires
M4.S.4          61      54      43      wires
M4.S.5          1,900   2,114   1,576   wires
M5.S.5          504     540     344     wires
V2.M3.AUX.2     13,890  13,890  13,535  supply vias
V4.M5.AUX.2     29,576  29,576  29,161  supply vias
V5.M6.AUX.2     14,524  15,470  12,627  supply vias
V7.M8.AUX.2     2,849   2,849   2,870   supply vias
total           74,535  75,725  70,887
==============  ======  ======  ======  ============

The groups are those of the command's stock list. Cells covers the kit's
standard cells, their abutment and the vias onto their pins, wires the wire
rules that the technology LEF does not give the router, and supply vias the
via arrays of the supply grid under wide straps. The grade's 11 GATE.S.1
markers make its thirteenth class. Release 1.1's draws also held GATE.S.1 in
the ECO build and LIG.SDT.S.8 and V1.S.4 in the grade, all in the cells
group.

The deck does not run on the whole die. It cuts the die into 578 windows of
about 10 um (34 columns by 17 rows, 9.80 um square) and checks a sample of
them, 116 in each build, drawn by a seed that favours windows with more
signal wiring. The counts above are those of the release's own draw. A
DRC run of the whole core will show markers in these classes across the
whole block, more than the counts above, which cover a fifth of it.

On the layouts of releases 1.0 and 1.1, two further draws (seeds 1 and 2,
record ``runs/drc-seeds.rst``) brought the windows checked to 246 distinct
ones of each build, 43% of the die, and again found stock markers only. On
release 1.2's three layouts the same two seeds found stock markers only too,
but the windows of those draws were not counted.

What the ECO build changed
==========================

The late kit update bans the minimum-drive inverters and buffers of all three
Vt flavours (``INVx1``, ``BUFx2``, ``CKINVDCx5p33`` and the weaker
fractional and hold-buffer cells) and every SLVT sequential cell, 69 cells in
all, and raises the capacitance of M1 to M7 by 10% in the extraction rules
and the layer RC. The ECO on release 1.2's frozen database swapped 21,014
banned instances for the smallest allowed cell of their family and flavour
and added 1,906 hold buffers, 22,920 changed instances in all. Each is listed in the
changed-instance report (``build/eco/final/eco_changes.tsv``) with its old
and new master and the reason, and the project's check holds that report to
the two layouts. No banned cell is left.

The ECO kept the outline, every pin, the macros and their placement, the
power grid on every layer, the scan chains and the clock tree. Only the
swapped and new cells moved, and only the nets of changed cells were routed
again.
