# rudp_sender_1k settings: the 1K derivative's top, with release 1.4's top
# settings over four rudp_channel_1k partitions

source flow/settings/rudp_sender.tcl

# Synthesis reads this list from the level's own settings
set ungated_registers {}

# The shorter partitions under the same strip give about 3.14:1
set aspect_ratio 3.14

# The first placement crowded the intake queue into the corner between the
# east end of the FIFO macros and the partitions, where global routing ran
# at up to 197% of the horizontal tracks (GRT-0116), and the intake's
# longest path missed by 0.75 ns there. The placer weighs routing too.
set place_routability 1

# That placement spreads the intake queue's registers, so a queue entry's
# gate drives a deep subtree, and delaying the gate to bring its mean up
# took its latest registers 0.40 ns past the top's own mean (2.71 ns), and
# all clk registers over 0.48 ns at the slow corner against 0.40. A gated
# group is delayed no further than keeps its latest register within this
# of the mean.
set gate_balance_latest 0.18
# The partitions' balance of the third round of repair read u_channel0
# 0.14 ns later than flat timing then found it, because its new buffers'
# wires were routed longer through the crowded strip. A fourth round
# measures them routed.
set eco_balance_rounds 4
