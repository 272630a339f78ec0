// ============================================================================
// fex_haar_lane.sv : one weighted Haar sample per cycle
// ============================================================================

module fex_haar_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic signed [13:0] haar_x,
  input  logic signed [13:0] haar_y,
  input  logic [4:0]         weight_row,
  input  logic [1:0]         weight_column,
  output logic signed [15:0] response_x,
  output logic signed [15:0] response_y
);

  function automatic int gaussian(input int k);
    case ((k < 10) ? k : 19 - k)
      0:       return 4;
      1:       return 9;
      2:       return 19;
      3:       return 37;
      4:       return 64;
      5:       return 101;
      6:       return 146;
      7:       return 192;
      8:       return 231;
      default: return 253;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Weight
  // --------------------------------------------------------------------------

  // The lane weighs sample u = 5 c + LANE. The weight is symmetric in the
  // sample row, so the table is indexed by the row folded to 0 to 9.
  logic [3:0] folded_row;
  logic [7:0] weight_entry;
  logic [7:0] weight;

  assign folded_row = (weight_row < 5'd10) ? weight_row[3:0] : 4'(5'd19 - weight_row);

  always_comb begin
    weight_entry = '0;
    for (int v = 0; v < 10; v++) begin
      for (int c = 0; c < 4; c++) begin
        if (folded_row == 4'(v) && weight_column == 2'(c)) begin
          weight_entry = 8'((gaussian(v) * gaussian(5 * c + LANE)) >> 8);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    weight <= weight_entry;
  end

  // --------------------------------------------------------------------------
  // Weighted responses
  // --------------------------------------------------------------------------

  logic signed [21:0] product_x;
  logic signed [21:0] product_y;

  assign product_x = haar_x * $signed({1'b0, weight});
  assign product_y = haar_y * $signed({1'b0, weight});

  always_ff @(posedge clk) begin
    response_x <= 16'(product_x >>> 6);
    response_y <= 16'(product_y >>> 6);
  end

endmodule
