read_verilog validator_copy.v fitter_gold.v fitter_mutant.v top_gold.v top_mutant.v
hierarchy -check
proc
flatten
opt_clean

# UNPAIRED SIGNALS
# The rounding term, the products and the logic from them to the next registers differ in the cycles of the
# extra loads, so they get private names and equiv_make leaves them out.
select -set gold_seeds top_gold/w:u_fitter.operand_round_q top_gold/w:u_fitter.product_q
select -set mutant_seeds top_mutant/w:u_fitter.operand_round_q top_mutant/w:u_fitter.product_q
select -assert-count 4 @gold_seeds @mutant_seeds
select -set unpaired @gold_seeds @mutant_seeds %u %coe*
select -list @unpaired w:* %i
rename -hide @unpaired
