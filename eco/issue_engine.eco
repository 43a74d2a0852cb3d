# Batch age off in the issue engine

# The tick also needs a nonzero period. The period decrement already forms
# period == 0 (_048326_, the AND of every inverted period bit), but at the
# west edge, about 100 um from the tick. A spare INVx2 by that AND drives
# period != 0 across on a wire of its own, so the decrement's inverter of
# the same net keeps its short one, and a spare BUFx4 by the tick restores
# the edge after the long wire.
take INVx2_ASAP7_75t_R eco_period_nonzero {A _048326_} Y {_084774_}
take BUFx4_ASAP7_75t_R eco_period_nonzero_east {A eco_period_nonzero} Y {_093917_}

# The tick's reset AND takes the nonzero period on its reset input, off the
# compare path. AO22 with B1 and B2 low is an AND2.
take AO22x1_ASAP7_75t_R eco_tick_enable {A1 net5224 A2 eco_period_nonzero_east B1 low B2 low} Y {_093917_}
move _093917_ A eco_tick_enable
