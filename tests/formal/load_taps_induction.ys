script load_taps_designs.ys

# CONTROL INVARIANTS
# The top's assertions are proved by load_taps_control.sby first, so here they become assumptions.
chformal -lower
chformal -assert2assume
select -assert-count 38 t:$assume

equiv_make top_gold top_mutant equiv
hierarchy -top equiv
equiv_simple -set-assumes -seq 5
equiv_status -assert
