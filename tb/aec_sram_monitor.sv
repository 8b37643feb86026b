// The monitor is bound to the kit's SRAM cells, because their pins keep their
// names in the RTL and in every netlist, while the hierarchy above them is
// flattened and renamed.
module aec_sram_monitor (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  import aec_tb_pkg::*;

  bit spectra;

  initial begin
    spectra = is_spectra_memory($sformatf("%m"));
    monitors_bound++;
  end

  always @(posedge A_CLK)
    if (A_MEN === 1'b1) begin
      if (A_WEN !== 1'b1 && A_REN !== 1'b1)
        idle_enables++;
      else if (spectra && A_WEN === 1'b1)
        spectra_writes++;
      else if (spectra)
        spectra_reads++;
    end

endmodule

bind RM_IHPSG13_1P_2048x64_c2_bm_bist aec_sram_monitor u_monitor (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist aec_sram_monitor u_monitor (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist aec_sram_monitor u_monitor (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist aec_sram_monitor u_monitor (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);
