# Trial metal-only change

# Observe a lock-region net through two spares
# The spare inverter of lock cluster 0 takes _11039_ (an OR5x1 output
# 0.4 um away) off its tie net, and drives the spare buffer's input over a
# new net. The buffer's output stays open, so no output of the partition
# changes.
eco_net eco_trial_observe
eco_connect spare_lock_0_inv0 A _11039_
eco_connect spare_lock_0_inv0 Y eco_trial_observe
eco_connect spare_lock_0_buf0 A eco_trial_observe
