source constraints/gigha_pur_func.sdc

# EVENT COUNTER
# For synthesis of the ECO only. The strobe flops stand at the east edge, far from the register file, and the
# incrementer built for the whole period left no time for that wire (236 ps short after routing), so it is built
# for 450 ps.
set_max_delay 450 -from [get_cells u_event_out.ev_valid*] -to [get_cells u_regs.event_count*]
