# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro, pin and grid settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set utilization         0.46
set utilization_band    {0.44 0.52}
set aspect_ratio        1.5

# Outline fixed at RTL freeze, width, height and notch corner in um
set frozen_outline      {3602.72 2404.48 1801.36 1202.24}
set core_margin_x       5.52
set core_margin_y       5.44
set site_name           unithd
set site_width          0.46
set row_height          2.72

# Cells that no layout stage adds, as in synthesis
set dont_use_cells      {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_master        sky130_sram_2kbyte_1rw1r_32x512_8
set macro_width         683.1
set macro_height        416.54
set macro_halo          10.0
set vector_banks        {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set tracker_bank        u_bank8
set strip_west_space    450.0
set strip_edge_gap      40.0
set column_gap          80.0
set tracker_notch_gap   60.0
set tracker_strip_gap   60.0
set macro_grid          0.005

# Reach of the corner strip's keep-out west of the inside corner, in um
set corner_strip_reach  100.0

# Rows of SRAMs routed cleanly with the top edge about 0.8 um above a
# multiple of 6.9 um, so each macro is moved to the nearest such height.
set sram_top_pitch      6.9
set sram_top_offset     0.8

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_vertical   met2
set pin_layer_horizontal met3
set pin_size_vertical    {0.14 0.8}
set pin_size_horizontal  {0.8 0.3}
set pin_pitch_lane       8.16
set pin_pitch_engine     2.72
set pin_pitch_timing     8.16
set pin_pitch_test       9.2

# The router takes the notch for a wide obstruction on every layer, so a pin
# that touches the notch edge is a short, and one nearer than the wide-metal
# spacing of met3 a spacing fault. The timing-unit pins stand that far in.
set notch_pin_clearance  0.4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net           VPWR
set ground_net          VGND
set supply_voltage      1.8
set macro_power         0.006
set rail_width          0.48
set strap4_width        1.6
set strap4_pitch        54.28
set strap4_offset       13.57
set strap5_width        3.2
set strap5_pitch        54.4
set strap5_offset       13.6

# ----------------------------------------------------------------------------
# Taps and layers
# ----------------------------------------------------------------------------

set tap_master          sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance        14
set signal_layers       met1-met4
set supply_layer        met5
