script load_taps_designs.ys

# CONTROL INVARIANTS
# The top's assertions are proved by load_taps_control.sby first, so here they become assumptions.
chformal -lower
chformal -assert2assume
select -assert-count 38 t:$assume

equiv_make top_gold top_mutant equiv
hierarchy -top equiv
equiv_simple -set-assumes -seq 5
equiv_status

# PAIRS LEFT FOR THE FLAG STEP
# Each proved pair becomes one signal. A pair left open may only be an event-word bit. The words are read only by
# the hold muxes of their own registers, bit by bit, so no proved pair relies on an open one. The flag step
# proves what is left.
equiv_remove
select -assert-none t:$equiv w:ev_data w:u_event_out.ev_data %u %ci1 %d
select -assert-none w:ev_data w:u_event_out.ev_data %u %co1 w:* %d t:$mux %d
design -save equiv
design -reset
read_verilog -formal equiv_to_assert.v
proc
design -stash equiv_to_assert
design -load equiv
techmap -map %equiv_to_assert t:$equiv
chformal -lower
setundef -init -zero
opt_clean
write_rtlil load_taps_flags.il
