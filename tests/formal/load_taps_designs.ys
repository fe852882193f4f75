read_verilog -formal validator_copy.v event_out_copy.v fitter_gold.v fitter_mutant.v top_gold.v top_mutant.v
hierarchy -check
proc
flatten
opt_clean

# UNPAIRED SIGNALS
# The rounding term, the products and the logic from them to the next registers differ in the cycles of the
# extra loads, so they get private names and equiv_make leaves them out. So do the validator's residual
# registers and flags, which differ after a core reset in mid-fit until the next cell with an accepted
# candidate, and which the event output takes only for an accepted candidate.
select -set gold_seeds top_gold/w:u_fitter.operand_round_q top_gold/w:u_fitter.product_q
select -set mutant_seeds top_mutant/w:u_fitter.operand_round_q top_mutant/w:u_fitter.product_q
select -assert-count 4 @gold_seeds @mutant_seeds
select -set gold_residuals top_gold/w:u_validator.diff_q top_gold/w:u_validator.group_q top_gold/w:u_validator.residual_flag
select -set mutant_residuals top_mutant/w:u_validator.diff_q top_mutant/w:u_validator.group_q top_mutant/w:u_validator.residual_flag
select -assert-count 6 @gold_residuals @mutant_residuals
select -set unpaired @gold_seeds @mutant_seeds @gold_residuals @mutant_residuals %u %u %u %a %coe*
select -assert-none @unpaired w:ev_data %i
select -list @unpaired w:* %i

# The flag step states its lemmas on the rounding terms, products and residual registers of both designs, so
# these keep public names. The mutant's are renamed so that equiv_make still leaves them out.
select -set kept @gold_seeds @mutant_seeds @gold_residuals @mutant_residuals %u %u %u
rename -hide @unpaired @kept %d
cd top_mutant
rename u_fitter.operand_round_q u_fitter.operand_round_q_mutant
rename u_fitter.product_q u_fitter.product_q_mutant
rename u_validator.diff_q u_validator.diff_q_mutant
rename u_validator.group_q u_validator.group_q_mutant
rename u_validator.residual_flag u_validator.residual_flag_mutant
cd ..
