Speed grade 1000, first layout
==============================

Run grade-1 is the first layout of the speed grade: the frozen RTL synthesized at 1,000 ps
against the updated kit, in the released outline with the released pins, macros and grid, taken
to global route (``make grade-global-route`` at commit 21ea939 with the grade's files uncommitted,
then landed as 65db674 and b080792).

Synthesis met 1,000 ps by its own estimate with 4 ps to spare, with 65,781 cells (14,696
registers, 27,191 um2) and none of the 69 cells that the update bans. The released netlist had
21,210 of them. The floorplan took the outline and all 2,531 signal pins from the released
abstract, and the macros and grid came out where the released block has them.

What went wrong
---------------

The flow's first timing repair, at the end of the floorplan stage, found one endpoint short
(``u_drain.uops_gate.gate/ENA``) and swapped 17,579 cells to other flavours. That repair reads no
don't-use list, so it also moved flops to RVT, and the scan swap after it made 11,475
``SDFHx1_ASAP7_75t_R``::

    [INFO RSZ-0051] Resized 18482 instances: 903 up, 0 up match, 0 down, 17579 VT

The released builds never met this, because at 1,176 ps that repair found nothing to do
(``RSZ-0098 No setup violations found``).

At global route the worst setup was -4.56 ps, from ``ren_ready`` into the enable of the drain's
clock gate, which the tree clocks about 220 ps ahead of the mean. Overflow came to 5 tracks after
the router's last pass::

    worst slack max -4.56
    clk period_min = 1004.56 fmax = 995.46

Fix
---

The floorplan hook now sets the don't-use list before that repair (commit b080792). It changes
nothing on the released builds, where the repair does nothing, and the frozen synthesis netlist
is the same file (sha256 76426241...). The grade also lets repair size LVT scan flops, as the
plan allows, and aims the SRAM clock lead at 20 to 40 ps at SS. The run was stopped at global
route and the next one, grade-2, started from synthesis.
