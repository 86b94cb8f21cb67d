set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}

set layout_dir build/tbf/layout
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set netlist build/tbf/synth/tbf.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set func_sdc constraints/func.sdc

# floorplan
set target_utilization 0.54
set aspect_ratio 1.5

# outline frozen at the RTL freeze: core 177.552 x 119.070 um, die 179.712 x 121.230 um
set frozen_rows 441
set frozen_sites 3288
set keepout_width_share 0.25
set keepout_height_share [expr {1.0 / 3}]
# The keep-out as the chip's PLL needs it, width and height in um. Empty on the frozen outline, whose keep-out is
# the shares above; a release on an outline of its own gives it here, and it must cover those shares.
set keepout_size {}
set core_margin 1.08
set macro_halo_x 1.08
set macro_halo_y 0.54
set pin_edge_rows 5.0
set channel_margin 2.0
set tap_distance 25
set tap_rule 30.0
# a layout whose signal pins a release laid out anew keeps, none for the frozen outline's first layout
set pin_layout {}
# a layout whose order of pins along each edge a release on an outline of its own keeps, with new positions
set pin_order_layout {}
# whether, on such an outline, the APB and scan group may run east along the south edge up to the clock pins
set apb_pins_to_clocks 0

# power grid
# V5 cuts in each macro supply stack, 1 to 3
set macro_v5_cuts 1
# M9 straps of the core grid, alternating VDD and VSS from the core's west edge: width and the pitch of each net,
# in um. The floorplan reads them to keep the macro edges clear of the straps.
set m9_width 0.48
set m9_pitch 2.4
# Whether each macro moves east or west by less than a strap pitch so that no M9 strap crosses its east or west
# edge, where the grid can join the macro's supply pins under that strap only in part or not at all.
set macros_clear_of_straps 0

# placement
set placement_density 0.65

# clock tree
# the skew that the tree builder may leave, in ps
set tree_max_skew 30
# the cell of each macro clock gate that drives its macro pin without a buffer, or none to keep the tree builder's
set macro_gate_cell {}

# layers
set signal_layers {M2 M7}
set power_layers {M8 M9}
set rail_layers {M1 M2}
set all_metals {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# scan
set scan_chains 16

# spares
# A kit of spare gates and a flop, so that a later metal-only change finds one nearby. The kit has no two-input mux
# cell, so AO22 with the spare inverter on its select serves as one. Every input is tied low by the kit's own tie
# cell and every output is open. Release 1.0 has none, release 1.1 adds them in its ECO, and a release laid out anew
# sets spare_kits to place them with the design.
set spare_kit {NAND2x1 NOR2x1 INVx1 BUFx2 AO22x1 DFFHQNx1}
set spare_prefix spare_
set spare_kits 0
# Kits beside the APB and status registers, a ninth of them unless a release sets its own count, and whether the
# corner west of the slope table and below the input buffer takes none.
set spare_apb_kits {}
set spare_clear_southwest 0

set_thread_count 4

# the layout tool's own commands, reached by the names in the hooks
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]

proc read_views {corner} {
  global lib_dir macro_masters
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  # the macros have one typical view, the SDC derates it
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

proc read_constraints {} {
  global platform func_sdc

  # A query that matches nothing is only a warning in the timer, so it is made an error while the constraints are
  # read, and a constraint that names a missing object stops the stage.
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query any_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [any_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $func_sdc} message]
  foreach query $queries {
    rename $query {}
    rename any_$query $query
  }
  if {$failed} {
    error $message
  }

  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}
}

proc load_stage {name} {
  global layout_dir
  read_views SS
  read_db $layout_dir/$name.odb
  read_constraints
}

# The scan shift check holds every later database to the chains as the stage that stitched them leaves them. Each
# scan input is reached directly or through inverter pairs, so its polarity follows its position.
proc write_scan_record {path chains} {
  set handle [open $path w]
  puts $handle "chain position instance polarity"
  set index 0
  foreach chain $chains {
    set position 0
    foreach flop $chain {
      set name [regsub -all {\\(.)} [$flop getName] {\1}]
      puts $handle "$index $position $name [expr {$position % 2 ? "inverted" : "true"}]"
      incr position
    }
    puts $handle "$index $position scan_out\[$index\] [expr {$position % 2 ? "inverted" : "true"}]"
    incr index
  }
  close $handle
}

# the kit of the given index, its cells side by side from the point x y, or unplaced where no point is given
proc add_spare_kit {index {x {}} {y {}}} {
  global spare_kit spare_prefix
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] [format "%stielo_%02d" $spare_prefix $index]]
  set tie_net [odb::dbNet_create $block [format "%stie_%02d" $spare_prefix $index]]
  [$tie findITerm L] connect $tie_net
  set kit [list $tie]
  foreach kind $spare_kit {
    set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_R] \
      [format "%s%s_%02d" $spare_prefix [string tolower $kind] $index]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend kit $inst
  }
  if {$x ne {}} {
    place_spare_kit $kit $x $y
  }
  $tie_net setDoNotTouch 1
  foreach inst $kit {
    $inst setDoNotTouch 1
  }
  return $kit
}

# The tie cell stands at the point, and each gate one own width beyond the one before.
proc place_spare_kit {kit x y} {
  set offset 0
  foreach inst $kit {
    if {$inst ne [lindex $kit 0]} {
      incr offset [[$inst getMaster] getWidth]
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
  }
}

# The keep-out's width and height in sites and rows on a core of the given sites and rows: the size given in um,
# snapped to the grid, or on the frozen outline a quarter of the sites by a third of the rows.
proc keepout_grid {sites rows site_width row_height} {
  global keepout_size
  if {$keepout_size eq {}} {
    return [list [expr {$sites / 4}] [expr {$rows / 3}]]
  }
  lassign $keepout_size width height
  set keepout_sites [expr {round($width / $site_width)}]
  set keepout_rows [expr {round($height / $row_height)}]
  if {abs($keepout_sites * $site_width - $width) > 0.001 || abs($keepout_rows * $row_height - $height) > 0.001} {
    error "keep-out $width x $height um is not on the grid of $site_width um sites and $row_height um rows"
  }
  return [list $keepout_sites $keepout_rows]
}

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A release laid out anew from these stages names its own settings file, which is read last so that its values
# stand over the ones above.
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}
