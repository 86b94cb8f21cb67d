# release 2.0, the 1.2 GHz speed grade
set func_sdc constraints/func_2_0.sdc
set spare_kits 72
set pin_layout build/tbf/metal/final/tbf.def

# power grid
# A second V5 cut in every macro stack takes about a quarter off the worst rail at 1.2 GHz, at the VSS stacks of
# the 32x46 register file.
set macro_v5_cuts 2
