# release 2.0, the 1.2 GHz speed grade
set func_sdc constraints/func_2_0.sdc
set spare_kits 72
set pin_layout build/tbf/metal/final/tbf.def
