# ============================================================================
# flcs_spare.toml : sign-off configuration of the spare cell base
# ============================================================================

# The frozen RTL of release 1.1, with its modes, corners, macros and
# crossings. The layout is the release's routed database with spare cell
# groups added (make spare).
include = "signoff/flcs_spare.limits.toml"
design  = "design.json"

# The flat chip is about 60,000 cells on a 9 mm2 die, so every tool gets
# three times its usual time.
patience = 3

# The layout is given as an OpenROAD database, because sign-off reads a DEF
# with the core cells' LEF alone, which lacks the pads.
[files]
synth = "build/synth/flcs_chip.v"
odb   = "build/spare/flow/final.odb"
gds   = "build/spare/flow/final.gds"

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
# Against the release's sign-off database. Spares fill former filler sites
# alone, so pins, pad order, outline and the place of every start cell stay
# as they are. Each spare flop is a new sink of a clock tree net that had
# at most seven, which is the only change to the tree.
[frozen]
start  = "build/flow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "spare_g02_flop", "spare_g04_flop", "spare_g06_flop", "spare_g09_flop", "spare_g10_flop",
    "spare_g12_flop", "spare_g13_flop", "spare_g14_flop", "spare_g16_flop", "spare_g17_flop",
    "spare_g20_flop", "spare_g22_flop", "spare_g27_flop", "spare_g30_flop", "spare_g31_flop",
    "spare_g32_flop", "spare_g35_flop", "spare_g36_flop", "spare_g37_flop", "spare_g39_flop",
    "spare_g41_flop", "spare_g43_flop", "spare_g45_flop"
]
reason = "spare scan flops, each joined at insertion to a clock tree net of at most seven sinks so that a metal-only fix can use it"

# ---------------------------------------------------------------- goals
# Set from the spare plan (build/spare/plan/plan.rpt) before the layout was
# run: 45 groups of 19 cells (15 spares and four tie cells) and 23 spare
# flops make 878 cells, of which sign-off counts the 90 antenna diodes as
# no cells, which leaves 788.
[[goal]]
figure = "cells_added"
max    = 788

# The spares take filler sites only, so no start cell is removed, moved or
# resized.
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# A comparison of the routed DEF with the release's found the wires of 303
# of its nets changed: the 23 clock nets that gained a spare flop, and 280
# neighbours whose wires crossed the pins of the new spares and were routed
# again. Sign-off also counts the 180 new tie nets as rerouted, which the
# first whole run (W14) showed with this goal set to 303.
[[goal]]
figure = "nets_rerouted"
max    = 483
