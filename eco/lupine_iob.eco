# ID reads 0x4C490002 at the top

# Bit 0: the OA211 of config_read[0] drops its hit_id input. Its C pin joins
# its B net, so (A1 | A2) & B & C becomes (A1 | A2) & B.
move _23998_ C _14607_

# Bit 1: hit_id joins the OA22 term of config_read[1]. AO22 with B1 and B2
# low is an AND2 of that term and hit_id's inverse.
take AO22x1_ASAP7_75t_R eco_id_bit1 {A1 _14610_ A2 net1369 B1 low B2 low} Y {_24001_}
move _24001_ C2 eco_id_bit1
