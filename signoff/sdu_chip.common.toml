#==============================================================
# sdu_chip.common.toml  Entries shared by every sdu_chip configuration
#==============================================================
#--------------------------------------------------------------
# Corners
#--------------------------------------------------------------
# The kit's corners, with the pad library of each beside the cells.
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

#--------------------------------------------------------------
# Modes
#--------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

#--------------------------------------------------------------
# Timing
#--------------------------------------------------------------
[timing]
max_fanout = 8

# The other outputs drive the same board load as the sort bus: one
# receiver input of up to 5 pF over up to 5 cm of trace at about 1 pF/cm.
[[timing.port]]
name    = ["spi_miso", "stat_*", "scan_out*"]
load_ff = 10000

# Scan shift and capture: the tester drives inputs 5 to 15 ns after the
# rising clk edge and strobes outputs 5 ns before the next one.
[[timing.port]]
name     = ["det_frame", "det_data*", "spi_mosi", "spi_cs_n", "scan_en", "scan_in*"]
modes    = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name      = ["sort_*", "spi_miso", "stat_*", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

# Every output pad drives the board's 10 pF. The 30 mA pad's Liberty
# limits (2.6 pF, 1.2 ns) lie below that load; its delay tables run from
# 2 to 30 pF, so the load is inside their range. No pad of the kit is
# rated for 10 pF.
[[timing.macro_pin]]
name   = ["u_pad_sort_*/pad", "u_pad_spi_miso/pad", "u_pad_stat_*/pad", "u_pad_scan_out_*/pad"]
reason = "each output pad drives the specification's 10 pF board load, inside the 2 to 30 pF range of its delay tables"

# The low half of each detector word is captured on the falling edge of
# det_clk. The input pad passes a falling edge 0.7 to 2.4 ns after the
# pad, by its input slew, and a rising one in 0.13 to 0.37 ns (slow
# corner tables), so these registers are clocked about 1 ns after the
# rising-edge port registers, and after clk's registers in shift mode.
# Their setup and hold at the pins are timed with their own clock
# arrival like every other port path.
[[timing.offset]]
name   = ["u_core/u_path/u_det_rx/word_data*_NN_"]
reason = "falling-edge capture registers of the detector DDR bus, clocked through the pad's slower falling output"

#--------------------------------------------------------------
# Crossings
#--------------------------------------------------------------
# Event buffer pointers and receiver status, det_clk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_path.u_event_buffer.write_gray_q", "u_core.u_path.u_det_rx.quiet",
          "u_core.u_path.drop_gray", "u_core.u_path.error_gray"]
reason = "Gray-coded write pointer, drop and frame error counters, and the receiver's quiet flag, each through a two-stage synchronizer into clk"

# Event buffer release pointer and lane activity, clk to det_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_path.u_event_buffer.read_gray_q", "u_core.u_path.taking"]
reason = "Gray-coded release pointer and the level that lets the receiver take frames, each through a two-stage synchronizer into det_clk"

# SPI request, spi_sclk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.request_toggle"]
reason = "request toggle through a two-stage synchronizer into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.hold_we", "u_core.u_spi.hold_addr", "u_core.u_spi.hold_wdata"]
reason = "request words held in spi_sclk from the toggle on, captured by a clock gate that the synchronized toggle opens"

# SPI chip select, spi_sclk to clk, and the frame enable back
[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_spi.u_cs_sync.*"]
reason = "chip select through a two-stage synchronizer into clk, which enables the frame logic once it has been seen high after rst_n"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func", "bist"]
reason = "chip select holds the SPI frame logic in reset between frames, while spi_sclk is stopped, so no synchronizer is needed"

[[crossing]]
scheme = "other"
from   = ["u_core.u_spi.frame_enable"]
reason = "frame enable into the frame logic's reset, which rises only while spi_cs_n is high, when spi_sclk is stopped and spi_cs_n holds that logic in reset"

# SPI read word, clk to spi_sclk
[[crossing]]
scheme = "other"
from   = ["u_core.u_spi.read_word"]
reason = "read word captured in clk within the eight-clock turnaround and loaded by spi_sclk at its end, while it is held"

# Receiver reset request, clk to det_clk
[[crossing]]
scheme = "reset"
from   = ["u_core.det_soft_reset"]
reason = "registered soft reset asserts the det_clk reset synchronizer asynchronously and is released through it"

# Chip reset
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func", "bist"]
reason = "SPI frame and request logic is released asynchronously while spi_sclk is stopped, so no synchronizer is needed"

# In test mode rst_n drives every register reset directly, so that scan
# controls them, and its release is bounded by the shift constraints.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers; the tester releases rst_n within half a shift period, which shift.sdc bounds"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "chip reset asserts asynchronously and is released through the clk and det_clk reset synchronizers"

#--------------------------------------------------------------
# Scan
#--------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the four chains are inserted and stitched in the placed design"

#--------------------------------------------------------------
# Power
#--------------------------------------------------------------
# The sustained stream of the workload run, without its set-up
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

#--------------------------------------------------------------
# Coverage
#--------------------------------------------------------------
# Below e = 3 the mantissa t takes only the bits that x has, so x from 1
# to 7 selects entries 0, 8, 12, 16, 18, 20 and 22 alone.
[[coverage.exclude]]
module = "sdu_asinh_table"
text   = ["8'd1 :", "8'd2 :", "8'd3 :", "8'd4 :", "8'd5 :", "8'd6 :", "8'd7 :",
          "8'd9 :", "8'd10 :", "8'd11 :", "8'd13 :", "8'd14 :", "8'd15 :",
          "8'd17 :", "8'd19 :", "8'd21 :", "8'd23 :"]
reason = "no x selects these entries: for x below 8 the mantissa bits below the leading one are zero"

[[coverage.exclude]]
module = "sdu_det_rx"
text   = ["default:"]
reason = "the state register only takes the six coded states"

