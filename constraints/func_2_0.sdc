# Release 2.0, the 1.2 GHz speed grade: clk_core at 833 ps. Every other constraint, the crossing bounds of one core
# period among them, is release 1.2's, read from func.sdc beside this file.
set core_period 833
source [file join [file dirname [info script]] func.sdc]
