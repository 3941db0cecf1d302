# Louvar-CPR top, functional mode

# core clock
create_clock -name clk -period 666.667 [get_ports clk]

# AXI clock
# The divided clock is defined on the buffer behind the divider register. The
# tree builder crashes on a generated clock that sits on a register output.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_divider.u_clock_buffer/Y]

# uncertainty and derates
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so it is derated by 10% at
# every corner in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# test controls
# Functional mode holds test_mode low, so the clock mux passes axi_clk and
# never clk to the AXI registers.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in functional use. The layout flow leaves scan_en free so
# that shift paths get hold repair too, and only sign-off holds it low.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In layout alone, the setup paths from scan_en are left out. scan_en is
  # static in functional use and the shift mode times it at the 5 ns shift
  # clock. Its hold paths are still repaired.
  set_false_path -setup -from [get_ports scan_en]
}

# scan_in reaches nothing but the scan inputs of flops, which functional mode
# never selects, and the shift mode times it at the 5 ns shift clock. Its
# setup paths are left out here, because the divider register that starts a
# chain is clocked 300 ps early. Its hold paths stay timed.
set_false_path -setup -from [get_ports {scan_in[*]}]

# tile wrap slots
# The tile_index strap, tied by the top, decides which wrap slots a tile
# drives from its own registers and which it takes into them. Every other
# slot only passes through the tile. The tile's timing view cannot see the
# strap, so the register arcs of the slots that a tile neither drives nor
# takes are disabled here, tile by tile. The pass-through arcs stay timed.
set pair_bits [expr {[llength [get_pins {u_tile[0]/eb_wrap_in[*]}]] / 2}]
set phase_bits [expr {[llength [get_pins {u_tile[0]/wb_wrap_in[*]}]] - 2 * $pair_bits}]

# bus, first bit, width, tiles that drive the slot, tiles that take it
set wrap_slots [list \
  [list eb_wrap 0 $pair_bits {0} {6 7}] \
  [list eb_wrap $pair_bits $pair_bits {1} {7}] \
  [list wb_wrap 0 $pair_bits {7} {0 1}] \
  [list wb_wrap $pair_bits $pair_bits {6} {0}] \
  [list wb_wrap [expr {2 * $pair_bits}] $phase_bits {7} {0}]]

foreach slot $wrap_slots {
  lassign $slot bus first width drivers takers
  for {set tile 0} {$tile < 8} {incr tile} {
    set cell [get_cells "u_tile\[$tile\]"]
    for {set bit $first} {$bit < $first + $width} {incr bit} {
      if {$tile ni $drivers} {
        # no register of this tile drives the slot
        set_disable_timing -from clk -to "${bus}_out\[$bit\]" $cell
      }
      if {$tile ni $takers} {
        # no register of this tile takes the slot
        set_disable_timing -from clk -to "${bus}_in\[$bit\]" $cell
      }
    }
  }
}

# row end constants
# The top ties the eastbound inputs of tile 0 and the westbound inputs of
# tile 7 low. Tile 0 passes its tied second-neighbour sum and wrap slot 1 on
# to tile 1, and tile 7 passes its own to tile 6, so those inputs are low too.
# The tile's timing view cannot carry the constant through, so it is set here.
set_case_analysis 0 [get_pins {u_tile[1]/eb_sum2_in[*]}]
set_case_analysis 0 [get_pins {u_tile[6]/wb_sum2_in[*]}]
for {set bit $pair_bits} {$bit < 2 * $pair_bits} {incr bit} {
  # slot 1 as passed on from the tied row end
  set_case_analysis 0 [get_pins "u_tile\[1\]/eb_wrap_in\[$bit\]"]
  # slot 1 as passed on from the tied row end
  set_case_analysis 0 [get_pins "u_tile\[6\]/wb_wrap_in\[$bit\]"]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# symbols in and out
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 270 [get_ports sym_in_*]
set_input_delay {*}$core_clock -min 0 [get_ports sym_in_*]
set_output_delay {*}$core_clock -max 300 [get_ports sym_out_*]
set_output_delay {*}$core_clock -min 0 [get_ports sym_out_*]

# other core clock ports
set core_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {axi_phase scan_out[*]}]

set_input_delay {*}$core_clock -max 270 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 300 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI4-Lite
set axi_clock [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay {*}$axi_clock -max 730 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 730 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
