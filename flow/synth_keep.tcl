# Synthesis hook (SYNTH_CANONICALIZE_TCL), run on the elaborated design.
#
# Each engine's tap controls come from its code ROM as functions of the slot
# phase, and many of them are equal across engines and taps. Synthesis merges
# equal registers, so one flop drove the tap controls of all four engines
# across the die, through chains of ten buffers (run F1: 9 ns from such a
# flop to a pair register, -1.27 ns at ss). The keep attribute on each
# engine's control registers keeps one set beside each engine.
yosys proc
set controls {w:*g_engine*.tap_*_q w:*g_engine*.negate_count_*_q %u %ci1 t:$dff %i}
setattr -set keep 1 {*}$controls
select -assert-min 20 {*}$controls

# The score chain's slot timing has one copy for each macro and its lane, for
# the same reason (run B5: its one stage_q[8] reached the lane sums of four
# macros through a chain of buf_16 and buf_12, arrival 13.3 ns at ss).
set stages {acq_score_chain*/w:stage_q %ci1 t:$adff t:$aldff %u %i}
setattr -set keep 1 {*}$stages
select -assert-count 4 {*}$stages

# Each lane's pre-decoded select of its previous sum has one copy for every
# byte of the source. Merged, one flop would drive the 32 mux bits of a lane
# again, as the shared slot register did.
set selects {acq_score_chain*/w:*select_q %ci1 t:$dff %i}
setattr -set keep 1 {*}$selects
select -assert-count 28 {*}$selects

# The frequency search selects each hypothesis's store input by a register
# of its own, and steers the bin magnitude's input by two copies of its pair
# register. One merged register drove 2,574 store flops through a chain of
# nine buf_16 at 10 ns. The stores' two shift registers feed only their clock
# gates. The copies are one-bit arrays, since wreduce collapsed them as packed
# vectors even with keep set, and pair_done_q is named because synthesis
# merged it with one select copy.
set copies {acq_freq_search*/w:store_*_q acq_freq_search*/w:shift_*_q %u acq_freq_search*/w:select_low_q %u acq_freq_search*/w:pair_done_q %u %ci1 t:$adff t:$aldff %u %i}
setattr -set keep 1 {*}$copies
select -assert-count 11 {*}$copies
