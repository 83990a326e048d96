# Razgrad-UOC speed grade 1000: the frozen RTL at 1,000 MHz under the updated kit
# The released build's settings stand, and only what the grade changes follows them.
include $(dir $(DESIGN_CONFIG))config.mk

# Clock
# The constraints take the core period from CORE_PERIOD, in every stage that reads them.
export CORE_PERIOD = 1000

# Cells
# The updated kit's own config lists the banned cells, and the released list is set with
# override, so the grade sets its whole list the same way. Repair may size the LVT scan flops,
# where a flop's own delay dominates a path at 1,000 ps, but no other flavour of them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
  SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
  DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL $(BANNED_CELLS)

# SRAM clock branch
# At 1,000 ps the upper end of the slow-corner window is set by setup into the SRAMs, about
# 50 ps on the released layout under the updated kit, so the slow lead aims lower. The fast
# corner's lower end, hold into the SRAMs, does not move with the period.
export SRAM_CLOCK_LEAD = 20 40
