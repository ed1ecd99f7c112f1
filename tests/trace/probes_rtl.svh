// Admission registers and SRAM write ports of the RTL, by hierarchical name
assign dut_occupancy      = bench.dut.u_admission.occupancy;
assign dut_level          = bench.dut.u_admission.level;
assign dut_admitted_count = bench.dut.u_admission.admitted_count;
assign dut_drop           = bench.dut.u_admission.drop;

for (genvar l = 0; l < N; l++) begin : g_sram_probe
  assign sram_csb[l]  = bench.dut.g_lane[l].u_lane.u_sram.u_macro.csb0_reg;
  assign sram_web[l]  = bench.dut.g_lane[l].u_lane.u_sram.u_macro.web0_reg;
  assign sram_addr[l] = bench.dut.g_lane[l].u_lane.u_sram.u_macro.addr0_reg;
  assign sram_din[l]  = bench.dut.g_lane[l].u_lane.u_sram.u_macro.din0_reg;
end
