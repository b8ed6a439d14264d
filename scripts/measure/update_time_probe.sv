// ============================================================================
// update_time_probe.sv : cycles of each weight update and its holds
// ============================================================================

`timescale 1ns/1ps

module update_time_probe (
  input logic clk,
  input logic upd_busy,
  input logic upd_done,
  input logic hold_en
);

  longint cycle       = 0;
  longint start_cycle = 0;
  longint hold_rise   = 0;
  longint hold_fall   = 0;
  bit     busy_seen   = 0;
  bit     hold_seen   = 0;

  // The cycle count starts when the engine leaves its idle state, so an
  // update run back to back starts one cycle after the previous upd_done.
  always @(posedge clk) begin
    cycle++;
    if (upd_busy && !busy_seen)
      start_cycle = cycle;
    if (hold_en && !hold_seen) begin
      hold_rise = cycle;
      if (hold_fall == 0)
        $display("UPDATE hold_start %0d", cycle - start_cycle);
      else
        $display("UPDATE hold_start %0d after_release %0d", cycle - start_cycle, cycle - hold_fall);
    end
    if (!hold_en && hold_seen) begin
      hold_fall = cycle;
      $display("UPDATE hold_cycles %0d", cycle - hold_rise);
    end
    if (upd_done)
      $display("UPDATE cycles %0d", cycle - start_cycle);
    busy_seen = upd_busy;
    hold_seen = hold_en;
  end

endmodule

bind flcs_update update_time_probe u_update_time_probe (
  .clk      (clk),
  .upd_busy (upd_busy),
  .upd_done (upd_done),
  .hold_en  (hold_en)
);
