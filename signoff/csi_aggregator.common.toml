# ----------------------------------------------------------------------------
# csi_aggregator.common.toml
# Modes, macros, crossings and scan of every configuration
# ----------------------------------------------------------------------------

# The modes are in each configuration, since the functional mode takes the
# grade's core period.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout is made with a run-time copy of the SRAM's LEF that gives each
# input pin a gate area, which the kit's LEF lacks, so that the antenna
# rules cover the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sram.lef"

[[timing.macro_pin]]
name   = ["u_bank*.u_macro/addr0*", "u_bank*.u_macro/addr1*", "u_bank*.u_macro/wmask0*"]
reason = "The SRAM view gives its address and mask pins a 0.04 ns slew limit, the edge of its characterized range, which no kit cell meets at any load. These pins are held to the design limit of 0.5 ns that the SDC sets, the view's own limit for its other pins."

[[timing.offset]]
name   = ["u_lane*.capture.rise_capture*", "u_lane*.capture.fall_capture*"]
reason = "The 36 lane capture flops take the DDR data against the forwarded clock at the pin. Each lane clock reaches them from its mux by a one-level branch, with a delay stage of the mux's cell on each data bit, while the lane's other registers sit behind the FIFO row gates and a deeper tree. The capture flops are therefore clocked about 1.7 ns before the mean of their clock at ss. Their window against the pin is judged by the project's capture-margin table at ss and ff."

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "The core reset pin is asynchronous. It clears u_core_reset, which releases it on core_clk, and it reaches no other register in functional mode."

[[crossing]]
scheme = "reset"
from   = ["rx_rst0_n", "rx_rst1_n"]
modes  = ["func"]
reason = "The lane reset pins come from the demodulator, asynchronous to core_clk. Each is synchronized into core_clk for both assertion and release by the lane reset control."

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "In shift every flop runs on core_clk, and test_mode makes core_rst_n the direct clear of every register, bypassing the synchronizers. The tester holds it steady while the chains shift, and the SDC times it as a core_clk input."

# ----------------------------------------------------------------------------
# Lane crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.fifo.published_gray*"]
reason = "Gray-coded count of published frames, lane to core. It steps once per good frame, so one bit changes at a time."

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*_crossing.source_gray*"]
reason = "Two-bit Gray counts of dropped frames, lane to core. Each steps once per dropped frame."

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.fifo.read_gray*"]
reason = "Gray-coded FIFO read pointer, core to lane, for the full check. It steps one word at a time."

[[crossing]]
scheme = "qualified"
from   = ["u_lane*.fifo.rows*row_word*"]
reason = "FIFO words, lane to core. A word is written no later than the lane edge that steps the frame count publishing it, and the core uses the head register only after that count has passed its synchronizer."

[[crossing]]
scheme = "reset"
from   = ["u_lane*.reset_control.lane_clear_n*"]
modes  = ["func"]
reason = "Core register that clears a lane asynchronously. The lane's two reset synchronizers release the clear on the lane clock, one on its rising edges and one from a falling edge."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in and the eight chains are stitched after placement. The RTL ties scan_out low and leaves scan_in unread."
