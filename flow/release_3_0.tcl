# release 3.0, the compact outline: release 1.2's block at 1.0 GHz laid out anew at 70% utilization
set target_utilization 0.70
set spare_kits 72
set pin_order_layout build/tbf/metal/final/tbf.def
set apb_pins_to_clocks 1

# outline
# The chip places the same PLL in the northeast corner, so the keep-out keeps its size in um. Its edges fall on the
# grid of 0.054 um sites and 0.270 um rows (822 sites by 147 rows).
set keepout_size {44.388 39.690}
set frozen_rows 391
set frozen_sites 2925

# power grid
# the second V5 cut of release 2.0 in every macro stack
set macro_v5_cuts 2

# spare kits
# The corner west of the slope table and below the input buffer, where the APB and scan pins meet the slope table,
# is the block's tightest routing spot, so its kits go to less crowded rows.
set spare_clear_southwest 1

# placement
# The movable cells fill 64.6% of the rows left after the keep-out, the macros with their halos and the taps, and
# about 70% once the clock trees, hold buffers and repair are in. Global placement's target density stands about a
# fifth above the starting fill, so that the cells still find room to spread after that growth.
set placement_density 0.78
