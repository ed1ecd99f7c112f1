// Admission registers of the RTL, by hierarchical name
assign dut_occupancy      = bench.dut.u_admission.occupancy;
assign dut_level          = bench.dut.u_admission.level;
assign dut_admitted_count = bench.dut.u_admission.admitted_count;
assign dut_drop           = bench.dut.u_admission.drop;
