# Synthesis hook

# Map register arrays word by word
# Widening packs several words of an array into one, and the flip-flops then
# carry the names of other elements, so the arrays are mapped here unwidened.
memory -nowiden
opt_clean

# Keep state encodings
# Recoding gives the new state bits the names of the old ones.
setattr -set fsm_encoding {"none"} w:*

# Map the residual adder as a prefix tree
# Yosys's early ABC pass rebuilds the residual unit's 104-bit trial adder as a
# ripple carry about 45 gates deep. The adder is mapped here to a Kogge-Stone
# tree and the group generate of every level is kept, so that neither ABC pass
# can fold the tree back into a chain.
select -set trial_adder toa_residual*/t:\$add toa_residual*/r:Y_WIDTH=104 %i
select -assert-count 2 @trial_adder
wreduce @trial_adder
alumacc @trial_adder
select -assert-count 1 toa_residual*/t:\$alu
techmap -max_iter 1 -map +/techmap.v toa_residual*/t:\$alu
techmap -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v toa_residual*/t:\$lcu
setattr -set keep 1 toa_residual*/w:*.lcu.\$or\$*
yosys rename -enumerate -pattern trial_generate_% toa_residual*/w:*.lcu.\$or\$*
select -clear
