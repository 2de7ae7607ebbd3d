# Clock gate mapping

# Replace every clock_gate instance by the kit's ICG cell, keeping its instance name
techmap -map $::env(ROOT)/flow/clock_gate_map.v t:clock_gate
select -assert-none t:clock_gate
select -assert-min 1 t:ICGx1_ASAP7_75t_R
