// ============================================================================
// ICGx1_ASAP7_75t_R.sv : simulation model of the kit clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  import fex_bench_probe::*;

  logic enable_latched;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // Gates of the Haar response registers report each load to the bench's
  // latency monitor
  int probe_partition = -1;
  int probe_gate      = 0;

  initial begin
    probe_gate      = gate_of($sformatf("%m"));
    probe_partition = probe_gate < 0 ? -1 : partition_of($sformatf("%m"));
    if (probe_partition >= 0) gate_mark(probe_partition, probe_gate);
  end

  always @(posedge GCLK) begin
    if (probe_partition >= 0) gate_load(probe_partition, probe_gate);
  end

endmodule
