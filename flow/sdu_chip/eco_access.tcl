#==============================================================
# eco_access.tcl  Fill and access points of a patched database
#==============================================================
# The held routing stage (eco_held.tcl) holds most nets as special
# wiring, and its held run takes the access points from the database
# (-no_pin_access). Computed in that run, with the held nets special, some
# were not written back (DRT-0300) or were left on deleted ones (a crash
# in the router's write-back), and after pin_access in the same session
# the router kept the design that it had read, holds left out. So the
# access points are computed here, in a session of their own with every
# net a signal net, and saved with the fill cells in the database that
# the stage reads.
source flow/sdu_chip/setup.tcl
source flow/lib/flow.tcl
set_thread_count $flow_threads

set from  $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
read_db $build_dir/$from.odb
filler_placement $filler_cells
global_connect
pin_access
flow_save ${stage}_access
