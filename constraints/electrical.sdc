#==============================================================
# electrical.sdc  Derates, board drive and load of every mode
#==============================================================

#--------------------------------------------------------------
# On-chip variation
#--------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

#--------------------------------------------------------------
# Board side of the pads
#--------------------------------------------------------------
# Every input pad is driven from the board with a 1 ns edge. Every
# output drives one receiver input of up to 5 pF over up to 5 cm of
# 50 ohm trace at about 1 pF/cm: 10 pF, the sort bus's load.
set board_edge_ns  1.0
set board_load_pf  10.0

set_input_transition $board_edge_ns [all_inputs]
set_load             $board_load_pf [all_outputs]

#--------------------------------------------------------------
# Design rules
#--------------------------------------------------------------
set_max_fanout 8 [current_design]
