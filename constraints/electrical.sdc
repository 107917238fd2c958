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
# Every input pad is driven from the board with a 1 ns edge. The sort
# bus drives 10 pF, and every other output one receiver of 2.5 pF.
set board_edge_ns  1.0
set sort_load_pf   10.0
set board_load_pf  2.5

set_input_transition $board_edge_ns [all_inputs]
set_load             $board_load_pf [all_outputs]
set_load             $sort_load_pf  [get_ports {sort_clk sort_valid sort_data[*]}]

#--------------------------------------------------------------
# Design rules
#--------------------------------------------------------------
set_max_fanout 8 [current_design]
