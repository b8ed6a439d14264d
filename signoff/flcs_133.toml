# ============================================================================
# flcs_133.toml : sign-off configuration of the 133 MHz speed grade
# ============================================================================

# The grade's design is ECO 1's patched RTL with its bench at 7.5 ns, a copy
# under the build folder that make writes (make grade133-source). Its layout
# is new, on release 1.1's outline and floorplan, with the spare groups put
# in last. Corners, macros and crossings are those of the release.
include = "signoff/flcs_133.limits.toml"
design  = "build/grade133/src/design.json"

# The flat chip is about 60,000 cells on a 9 mm2 die, so every tool gets
# three times its usual time.
patience = 3

# The layout is given as an OpenROAD database, because sign-off reads a DEF
# with the core cells' LEF alone, which lacks the pads.
[files]
synth = "build/grade133/synth/flcs_chip.v"
odb   = "build/grade133/spare/flow/final.odb"
gds   = "build/grade133/spare/flow/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["sdc/grade133/flcs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/grade133/flcs_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["sdc/grade133/flcs_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/grade133/flcs_mbist.sdc"]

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
# The same chip in the same package as release 1.1: its ports, pad cells,
# pad order and outline stay. Everything inside the core is laid out anew.
[frozen]
start = "build/flow/final.odb"
keep  = ["ports", "pins", "pin_order", "outline"]
