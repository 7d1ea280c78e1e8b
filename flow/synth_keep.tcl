# DECISION COPIES
# The hold decision flops are kept in one copy for each group of consumers,
# and the cost_ready port has its own, so that the decision is one gate from
# a register wherever it is used. The copies have equal inputs and opt_merge
# would fold them back into one.
set copies {*/w:g_decision* */w:cost_ready %u %ci1:+[Q] t:$*dff* %i}
setattr -set keep 1 {*}$copies
select -assert-count 37 {*}$copies
