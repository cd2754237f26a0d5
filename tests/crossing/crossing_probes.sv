// Probes of the crossing check into the RTL.
module crossing_probes (
  input  logic       pclk,
  output logic [1:0] queue_code,
  output logic       engine_reset,
  output int         late_samples,
  output logic       pass_done,
  output int         pass_done_late_samples
);

  assign queue_code = mac_engine_crossing_tb.dut.u_regs.status_q[3:2];
  assign engine_reset = mac_engine_crossing_tb.dut.u_regs.status_q[0];
  assign late_samples = mac_engine_crossing_tb.dut.u_regs.u_status_sync.late_samples[2]
                      + mac_engine_crossing_tb.dut.u_regs.u_status_sync.late_samples[3];
  assign pass_done = mac_engine_crossing_tb.dut.u_regs.flags[6];
  assign pass_done_late_samples = mac_engine_crossing_tb.dut.u_regs.u_flags_sync.late_samples[6];

  logic unused_pclk;

  assign unused_pclk = pclk;

endmodule
