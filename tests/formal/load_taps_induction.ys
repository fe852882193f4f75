script load_taps_designs.ys
equiv_make top_gold top_mutant equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_status -assert
