// Register access probe

module access_probe;

  // Count each access and keep the core edge that serves it
  always @(negedge mirror_drive_tb.core_clk) begin
    if (mirror_drive_tb.dut.u_control.access) begin
      mirror_drive_tb.access_probe_edge = mirror_drive_tb.core_edge + 1;
      mirror_drive_tb.access_probe_count = mirror_drive_tb.access_probe_count + 1;
    end
  end

endmodule

bind mirror_drive_tb access_probe u_access_probe ();
