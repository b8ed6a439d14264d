# ============================================================================
# rtl.patch : ECO 1, memory accesses refused in the cycle after a BIST ends
# ============================================================================
# Applied with patch -p1 to a copy of rtl/ under the build folder; the
# frozen RTL of release 1.1 stays as it is.
#
# Why: the BIST controller drops bist_busy and raises bist_done in the same
# cycle, and the clear sequencer registers the clear that the BIST owes one
# cycle later (clear_pending). In that one cycle memory_blocked was low, so a
# host memory access decoded then was not refused: it waited for its grant
# behind the 512-cycle clear, and a read missed its SPI frame without a flag.
# No port may accept a transfer while the logic behind it is in reset, and
# the clear after a BIST is such a state.
#
# Change: bist_done joins memory_blocked, so the access in that cycle is
# refused as in the cycles before and after it: it reads 0, writes nothing
# and sets FLAGS.access_err. Nothing else uses memory_blocked, and no other
# term changes.
--- a/rtl/host/flcs_regs.sv
+++ b/rtl/host/flcs_regs.sv
@@ -301,7 +301,9 @@
   logic refused;
   logic memory_go;
 
-  assign memory_blocked = clear_active | clear_pending | dp_reset | ~dp_running_reg | bist_busy;
+  // ECO 1: bist_done is high in the one cycle between the end of the BIST
+  // and the clear that it owes, so it blocks memory accesses too.
+  assign memory_blocked = clear_active | clear_pending | dp_reset | ~dp_running_reg | bist_busy | bist_done;
   assign corr_running   = corr_en | corr_busy;
 
   always_comb begin
