// Scan shift with the self-test's enables held off (Maewo-OCR interface, section Memory
// self-test, case "scan shift"): scan_en holds every BIST_EN pin of the nine SRAMs at 0, so the
// macros see their functional inputs while random data shifts through the self-test's registers.
// Bound into the kit's macro models; scan_shift_tb reads the totals at its end.
`timescale 1ns / 1ps

package bist_off_pkg;
  int ports = 0;    // BIST_EN pins watched
  int samples = 0;  // pin samples taken with scan_en at 1
  int faults = 0;   // samples where a BIST_EN pin was not 0
endpackage

module bist_off_monitor (
  input logic bist_en
);
  import bist_off_pkg::*;

  initial ports++;

  // sampled 1 ns after each edge of the shift clock, once the registers have switched
  always @(scan_shift_tb.core_clk) begin
    #1ns;
    if (scan_shift_tb.scan_en === 1'b1) begin
      samples++;
      if (bist_en !== 1'b0) begin
        faults++;
        if (faults <= 5) $display("BIST enable FAIL: %m reads %b in shift at %0t", bist_en, $time);
      end
    end
  end
endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist bist_off_monitor bist_off_a (.bist_en(A_BIST_EN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist bist_off_monitor bist_off_b (.bist_en(B_BIST_EN));
bind RM_IHPSG13_2P_256x16_c2_bm_bist bist_off_monitor bist_off_a (.bist_en(A_BIST_EN));
bind RM_IHPSG13_2P_256x16_c2_bm_bist bist_off_monitor bist_off_b (.bist_en(B_BIST_EN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist bist_off_monitor bist_off_a (.bist_en(A_BIST_EN));
