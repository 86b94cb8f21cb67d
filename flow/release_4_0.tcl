# release 4.0, the 1.2 GHz part on the compact outline: release 3.1's block at 833 ps, laid out anew on release 3.0's
# outline, keep-out, pins and pin order with release 3.1's macro plan and settings as its start
source [file join [file dirname [info script]] release_3_1.tcl]
set func_sdc constraints/func_2_0.sdc

# floorplan
# read from the first synthesis at 833 ps on the frozen outline, hold buffers left out
set target_utilization 0.71

# clock tree
# The tree builder takes a shallower tree of less latency whenever its own skew passes the bound. At 30 ps it did so
# for release 3.1 (24 ps before routing), and the gated branches with their macro clock pins landed 7 to 12 ps after
# the registers, which hold buffers at the macro inputs then made up for. At 15 ps, half the skew target, it builds
# one level more and puts the gated pins 1 to 5 ps ahead of the registers.
set tree_max_skew 15
# The tree builder sizes each macro clock gate down and buffers the macro pin behind it, 4 to 10 ps after the
# registers. The kit's ICGx8DC, the cell of the RTL, drives the pin itself about 10 ps ahead of the registers' mean,
# which took about 450 hold buffers off the macro inputs at the tree stage.
set macro_gate_cell ICGx8DC
