#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state check of the top control outputs after reset
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOUR_STATE_DIR:-$root/build/bench/four_state}
mkdir -p "$work"
cd "$root"

if [ "$#" -gt 0 ]; then
  sources=("$@")
else
  sources=(tb/fex_bench_probe.sv rtl/common/*.sv rtl/stripe/*.sv rtl/top/*.sv tb/models/*.sv)
fi

for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FOUR STATE FAIL missing source $file"
    exit 1
  fi
done

# ============================================================================
# Bench
# ============================================================================

cat > "$work/fex_four_state_tb.sv" <<'BENCH'
`timescale 1ns/1ps
module fex_four_state_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [63:0]  pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tlast = 1'b0;
  logic         pix_tuser = 1'b0;
  logic         desc_tready = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire          pix_tready;
  wire [127:0]  desc_tdata;
  wire          desc_tvalid;
  wire          desc_tlast;
  wire [7:0]    ring_out_data;
  wire          ring_out_valid;
  wire [17:0]   scan_out;
  integer       errors = 0;
  integer       beat = 0;
  integer       cycle = 0;
  integer       ring_cycle = 0;

  fex_top dut (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .pix_tdata (pix_tdata), .pix_tvalid (pix_tvalid), .pix_tready (pix_tready),
    .pix_tlast (pix_tlast), .pix_tuser (pix_tuser),
    .desc_tdata (desc_tdata), .desc_tvalid (desc_tvalid), .desc_tready (desc_tready),
    .desc_tlast (desc_tlast),
    .ring_in_data (ring_in_data), .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data), .ring_out_valid (ring_out_valid),
    .scan_en (1'b0), .scan_in (18'd0), .scan_out (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  function automatic logic unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // Control outputs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 8) begin
      if (unknown(pix_tready) || unknown(desc_tvalid) || unknown(desc_tlast)) begin
        errors = errors + 1;
        if (errors < 10)
          $display("FOUR STATE FAIL cycle %0d pix_tready %b desc_tvalid %b desc_tlast %b",
                   cycle, pix_tready, desc_tvalid, desc_tlast);
      end
    end
  end

  // Each reset is held for eight cycles of its own clock before its
  // outputs are judged.
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_cycle > 8 && unknown(ring_out_valid)) begin
      errors = errors + 1;
      if (errors < 10) $display("FOUR STATE FAIL ring cycle %0d ring_out_valid %b", ring_cycle, ring_out_valid);
    end
  end

  // Two group rows of pixels
  always @(posedge clk) begin
    if (pix_tvalid && pix_tready === 1'b1) beat = beat + 1;
    if (rst_n && beat < 256) begin
      pix_tvalid <= 1'b1;
      pix_tdata  <= {8{beat[7:0]}};
      pix_tuser  <= (beat == 0);
      pix_tlast  <= (beat % 128 == 127);
    end else begin
      pix_tvalid <= 1'b0;
    end
  end

  // Read of the top IDENT register
  task send_byte(input [7:0] value);
    begin
      @(posedge ring_clk);
      ring_in_data  <= value;
      ring_in_valid <= 1'b1;
    end
  endtask

  initial begin
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    send_byte(8'h40);
    send_byte(8'h00);
    send_byte(8'h00);
    send_byte(8'h00);
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (3000) @(posedge clk);
    if (errors == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL %0d unknown control samples", errors);
    $finish;
  end

endmodule
BENCH

# ============================================================================
# Build and run
# ============================================================================

rm -f "$work/four_state.vvp" "$work/four_state.log"
if ! iverilog -g2012 -s fex_four_state_tb -o "$work/four_state.vvp" "${sources[@]}" "$work/fex_four_state_tb.sv" > "$work/build.log" 2>&1; then
  cat "$work/build.log"
  echo "FOUR STATE FAIL iverilog could not build the design"
  exit 1
fi

status=0
timeout 900 vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1 || status=$?
tail -n 12 "$work/four_state.log"
if [ "$status" -ne 0 ]; then
  echo "FOUR STATE FAIL simulation ended with status $status"
  exit 1
fi
if grep -q "FOUR STATE FAIL" "$work/four_state.log" || ! grep -qx "FOUR STATE PASS" "$work/four_state.log"; then
  exit 1
fi
