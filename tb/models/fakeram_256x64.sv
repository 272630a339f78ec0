// ============================================================================
// fakeram_256x64.sv : simulation model of the 256x64 kit SRAM
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import fex_bench_probe::*;

  logic [63:0] memory [0:255];

  // Integral banks report each read to the bench's latency monitor
  int probe_partition = -1;
  int probe_bank      = 0;

  initial begin
    probe_bank      = bank_of($sformatf("%m"));
    probe_partition = probe_bank < 0 ? -1 : partition_of($sformatf("%m"));
    if (probe_partition >= 0) bank_mark(probe_partition, probe_bank);
  end

  always @(posedge clk) begin
    if (probe_partition >= 0 && ce_in && !we_in) bank_read(probe_partition, probe_bank, addr_in);
  end

  // Write replaces the word, read returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
