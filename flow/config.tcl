set design durazno_hse
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads 4

# libraries
set macros {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}
set macro_libs [lmap macro $macros { file join $platform lib NLDM $macro.lib }]
set macro_lefs [lmap macro $macros { file join $platform lef $macro.lef }]
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {L R SL} { file join $platform lef asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*]]
}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set map_libs [lsearch -all -inline $slow_libs *_LVT_*]

# DFFHQx4 has no scan twin, and scan flops, clock gates and latches come only from the RTL and the scan stage
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# synthesis
# ABC's delay target leaves out clock-to-output, setup, uncertainty and wires, so it is set below the 833 ps period
set abc_delay_target 660
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# floorplan
set site asap7sc7p5t
set utilisation 0.52
set aspect 1.4
# frozen with the RTL: 52% and 1.4:1 from the synthesis of the frozen RTL at three lanes
set frozen_core {210.816 151.200}
set min_bank_channel 5.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {s_axis_*}
set east_pins {m_axis_* s_axil_*}
set south_pins {clk lite_clk rst_n lite_rst_n scan_*}

# scan
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable scan_en
set scan_chains [lmap chain {0 1 2 3 4 5 6 7} { list "scan_in\[$chain\]" "scan_out\[$chain\]" }]
set chain_band 5.4
set port_buffer BUFx2_ASAP7_75t_L
# a longer hop between chain neighbours starts at a buffer, so that the scan wire does not load the functional output
set scan_buffer_distance 5.4

# power grid
set rail_width 0.018
set m8_width 0.288
set m8_offset 2.7
set strap_pitch_m8 10.8
# M9 straps of each net 5.4 um apart, so the narrowest macro (6.08 um) still gets both nets
set m9_width 1.0
set m9_target_pitch 5.4
set m8_m9_cut_pitch 0.114
# macro supply pins take an M8 bar with stacks from M4 in every second free window, and M8 straps a stack to their rail every fourth
set macro_bar_width 0.48
set macro_stack_step 2
set join_step 4

# routing
set min_layer M2
set max_layer M7
set min_clock_layer M4
set supply_layer M9
set reserved_layer M7
set reserved_every 3
set layer_adjustment 0.25

# placement
set place_density 0.62
set cell_padding 1
# the loop's registers, held in rows from the origin while the placer runs
set scheduler_loop_pattern {^u_search\.u_gather_scheduler\.(landing|a_stored|b_stored|stored_valid|pending_keep|b_protect|entry_valid)\\\[}
set scheduler_loop_origin {68 81}
set scheduler_loop_width 44
set scheduler_loop_columns 16
# setup margins cover what is lost from each stage to extraction (31 ps from placement in the first full pass)
set place_setup_margin 30
set tree_setup_margin 25
set route_setup_margin 10
# the repair on a routed database reads its changed nets from placement, which read 28 ps optimistic in the first trial
set eco_setup_margin 20
# hold on the routed database is repaired to no margin, since the stage reads the extraction that sign-off reads
set eco_hold_margin 0
# After repair_timing's swaps, the stage swaps clock buffers' flavours for skew (flow/eco_vt.tcl) until setup at the
# slow corner reaches this target, keeping hold at the buffer's registers at the floor or no worse than before.
set eco_skew_target 5
set eco_skew_hold_floor 5
set eco_skew_rounds 8
# Drivers of load pins over this slew at the slow corner become the fastest flavour: 5% under the 320 ps limit, which
# the candidate run of release 1.1 passed by up to 1.6 ps after routing, where global routing's repair had kept it.
set eco_slew_limit 304

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set hold_margin 10
set clock_balance_tolerance 10
# the scheduler loop's state, on a branch of its own that the tree stage flattens to one level of leaf buffers
set loop_branch_pattern {^u_search\.u_gather_scheduler\.(landing|a_stored|b_stored|stored_valid|entry_[a-z]+|pending_[a-z]+|a_protect|b_protect|a_fetched|b_fetched|landing_dead)(\\\[|_reg$)}
# sinks a flat leaf buffer or a clock gate clone drives
set flat_cluster_size 24
# With cloning on, clock gates whose enable has less setup slack than this after the tree are cloned, one clone a
# cluster of registers. Off: the clones' shared enables read 100 ps worse before repair than the gates they replaced
# (runs/closure_gates.rst).
set gate_cloning 0
set gate_clone_slack 40
set gate_clone_master ICGx4_ASAP7_75t_L

# routing stages
set route_threads 12
set route_iterations 64
# every flavour, since filler must match the implant of the cells beside it
set fill_cells [concat {*}[lmap flavour {L R SL} {
  lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $flavour }
}]]

# global placement
set quick_placement [expr {[info exists ::env(QUICK_PLACEMENT)] && $::env(QUICK_PLACEMENT)}]
