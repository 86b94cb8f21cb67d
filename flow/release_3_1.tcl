# release 3.1, power recovery: release 3.0's block with the idle macro clock pins gated, laid out anew on release
# 3.0's outline, keep-out, macro plan and pins, with release 3.0's settings as its start
source [file join [file dirname [info script]] release_3_0.tcl]

# Every signal pin keeps its shape and place in release 3.0's final layout, so that a chip built for release 3.0
# takes release 3.1 unchanged.
set pin_layout build/tbf/release_3_0/final/tbf.def
set pin_order_layout {}

# Each macro moves by less than a strap pitch, so that no M9 strap crosses a macro edge and the grid joins every
# macro supply pin under a strap by a whole stack.
set macros_clear_of_straps 1
