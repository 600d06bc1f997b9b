# ----------------------------------------------------------------------------
# func_scan.sdc
# Functional mode bounds on the inserted scan chains
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Scan data
# ----------------------------------------------------------------------------

# scan_en is held low, so no scan flop captures its scan data pin, but the
# cell library gives the SCD checks no condition on SCE. The chains link
# flops of all three clocks, so in this mode a link between clocks is a
# crossing. Each path into SCD is bounded to one core period like the other
# crossings. The shift mode times the chains against core_clk.
set scan_data [get_pins */SCD]
set_max_delay -ignore_clock_latency $core_period -to $scan_data

# No hold check into SCD, which nothing captures while scan_en is low
set_false_path -hold -to $scan_data
