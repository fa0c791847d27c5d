module sjf_reset_distribution
  import sjf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,

  output logic              core_rst_n,
  output logic              port_rst_n,
  output logic              ring_sync_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic [SLICES-1:0] slice_ring_rst_n
);

  sjf_reset_sync u_core_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n(core_rst_n)
  );

  // A second synchronizer of the core reset drives only the gate on in_tready, so that
  // the port closes at once on reset without a path through the core reset tree. Both
  // release within a cycle of each other, long before the post-reset clears retire.
  sjf_reset_sync u_port_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .rst_n(port_rst_n)
  );

  sjf_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .rst_n(ring_sync_rst_n)
  );

  // one synchronizer per slice, placed near its pins, so that a slice is held in reset from the
  // moment the port falls, whatever its registers started at
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    sjf_reset_sync u_core (
      .clk(clk),
      .arst_n(rst_n),
      .rst_n(slice_rst_n[slice])
    );

    sjf_reset_sync u_ring (
      .clk(ring_clk),
      .arst_n(ring_rst_n),
      .rst_n(slice_ring_rst_n[slice])
    );
  end

endmodule
