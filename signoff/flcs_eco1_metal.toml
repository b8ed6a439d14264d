# ============================================================================
# flcs_eco1_metal.toml : sign-off configuration of ECO 1 in metal
# ============================================================================

# The patched RTL and bench of ECO 1 are a copy under the build folder that
# make writes from eco/eco1 (make eco1-source). The layout is the spare
# base's routed database with ECO 1 carried by its spares in metal alone
# (make eco1-metal). Modes, corners, macros and crossings are the release's.
include = "signoff/flcs_eco1_metal.limits.toml"
design  = "build/eco1/src/design.json"

# The flat chip is about 60,000 cells on a 9 mm2 die, so every tool gets
# three times its usual time.
patience = 3

# The layout is given as an OpenROAD database, because sign-off reads a DEF
# with the core cells' LEF alone, which lacks the pads. The synthesis is that
# of the patched RTL, from which the ECO took its cones.
[files]
synth = "build/eco1/synth/flcs_chip.v"
odb   = "build/eco1_metal/flow/final.odb"
gds   = "build/eco1_metal/flow/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["sdc/flcs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/flcs_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/flcs_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/flcs_mbist.sdc"]

# ---------------------------------------------------------------- corners
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------- board
[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_status_*/pad", "u_pad_scan_out_*/pad"]
reason = "the 5 pF board load exceeds the output pads' own capacitance limit but lies inside their delay tables"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_intake/wptr_gray_reg", "u_core/u_intake/rptr_gray_reg"]
reason = "FIFO pointers in Gray code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_intake/lost_gray_reg"]
reason = "loss counters in Gray code, read by the registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_intake/fe_request_reg", "u_core/u_intake/read_ack_reg"]
reason = "request and acknowledge of the FIFO reset handshake, held until answered"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_intake/photon_lost_toggle_reg", "u_core/u_intake/bin_lost_toggle_reg"]
reason = "loss events as toggles, at most one per fe_clk cycle"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_intake/g_storage*word_reg"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_spi/req_toggle"]
reason = "SPI request toggle, one change per request"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_spi/req_we", "u_core/u_spi/req_addr", "u_core/u_spi/req_wdata"]
reason = "request data held from the toggle until the next request, captured when the synchronized toggle changes"

[[crossing]]
scheme = "other"
from   = ["u_core/u_regs/rsp_rdata"]
to     = ["u_core/u_spi/shift", "u_core/u_spi/miso_reg"]
reason = "read data held in the core at least 200 ns before the last turnaround edge loads it into the shift register"

[[crossing]]
scheme = "reset"
from   = ["u_core/u_regs/fe_reset"]
reason = "register bit that asserts the fe_clk reset synchronizer asynchronously"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core/u_spi/*"]
modes  = ["func", "mbist"]
reason = "SPI registers are reset by rst_n directly, and spi_sck is stopped while rst_n is released because no frame runs in reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "chip reset, released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes rst_n only while the clock is stopped"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ---------------------------------------------------------------- decks
# Over 10,000 cells the kit's extra rules take over an hour on this die. They
# are left out as a release leaves them out.
[decks]
extra_rules = false

# ---------------------------------------------------------------- frozen
# Against the spare base's sign-off database. Spares are rewired in Metal1
# to Metal5 and Via1 to Via4, the layers that may change, so every cell
# keeps its place, the clock tree and the fillers stay, and the layers above
# Metal5, which sign-off holds by name, keep every wire, via and fill shape.
# The first whole run (W15) named Metal1 to Metal5 here, which holds them
# instead.
[frozen]
start  = "build/spare/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ---------------------------------------------------------------- goals
# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The gate of ECO 1 at 116 um from its load took functional setup slack from
# +0.710 to +0.498 ns, and a spare cannot be moved closer, so the path
# through the chosen spare must keep at least +0.4 ns in both modes that
# reach it at the slow corner.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.4

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min    = 0.4

# The netlist patch carried by the chosen spares (build/eco1_metal/patch and
# the choice report) rewires _014450_, bist_done and three tie nets of the
# group, and adds the carrier's output and its two inner nets. A comparison
# of the routed DEF with the spare base's, made before the sign-off run,
# found no other net changed.
[[goal]]
figure = "nets_rerouted"
max    = 8
