// ============================================================================
// fex_bench_probe.sv : reports from the kit models to the bench
// ============================================================================

// The SRAM and clock gate models report the integral bank reads and the
// loads of the Haar response registers here, so that the bench measures the
// bank latency without naming anything inside the design. Each model finds
// its place once from its instance name. The models set their bits on a
// rising edge and the bench reads and clears them on the falling edge.
package fex_bench_probe;

  localparam int PARTITIONS = 4;
  localparam int BANKS      = 16;
  localparam int HAAR_GATES = 3;

  localparam int GATE_HOLD  = 0;
  localparam int GATE_QUEUE = 1;
  localparam int GATE_LANE  = 2;

  // Two-state, so that every report starts at zero
  bit [BANKS-1:0]      bank_reads   [PARTITIONS];
  bit [7:0]            bank_address [PARTITIONS][BANKS];
  bit [BANKS-1:0]      bank_found   [PARTITIONS];
  bit [HAAR_GATES-1:0] gate_loads   [PARTITIONS];
  bit [HAAR_GATES-1:0] gate_found   [PARTITIONS];
  int                  gate_count   [PARTITIONS];

  function automatic string gate_name(int gate);
    case (gate)
      GATE_HOLD:  return "u_haar_buffer.u_hold_gate.";
      GATE_QUEUE: return "u_haar_buffer.u_queue_gate.";
      default:    return "u_haar_buffer.u_lane_gate.";
    endcase
  endfunction

  function automatic bit is_digit(byte character);
    return character >= "0" && character <= "9";
  endfunction

  // Position of part in text, -1 if absent
  function automatic int find(string text, string part);
    for (int k = 0; k + part.len() <= text.len(); k++) begin
      if (text.substr(k, k + part.len() - 1) == part) return k;
    end
    return -1;
  endfunction

  // Partition of an instance path from its u_stripe digit, -1 outside them
  function automatic int partition_of(string path);
    int at;
    at = find(path, "u_stripe");
    if (at < 0 || at + 8 >= path.len() || path[at + 8] < "0" || path[at + 8] > "3") return -1;
    return int'(path[at + 8]) - int'("0");
  endfunction

  // Bank of an integral bank's SRAM, -1 for other instances
  function automatic int bank_of(string path);
    int at;
    int bank;
    at   = find(path, "u_buffer.g_bank[");
    bank = 0;
    if (at < 0 || partition_of(path) < 0) return -1;
    for (int k = at + 16; k < path.len() && is_digit(path[k]); k++) bank = 10 * bank + int'(path[k]) - int'("0");
    return bank < BANKS ? bank : -1;
  endfunction

  // Haar response gate of a clock gate, -1 for other instances. Every gate
  // inside a partition is counted.
  function automatic int gate_of(string path);
    int partition;
    int gate;
    partition = partition_of(path);
    gate      = 0;
    if (partition < 0) return -1;
    gate_count[partition]++;
    while (gate < HAAR_GATES && find(path, gate_name(gate)) < 0) gate++;
    return gate < HAAR_GATES ? gate : -1;
  endfunction

  function automatic void bank_mark(int partition, int bank);
    bank_found[partition][bank] = 1'b1;
  endfunction

  function automatic void gate_mark(int partition, int gate);
    gate_found[partition][gate] = 1'b1;
  endfunction

  function automatic void bank_read(int partition, int bank, logic [7:0] address);
    bank_reads[partition][bank]   = 1'b1;
    bank_address[partition][bank] = address;
  endfunction

  function automatic void gate_load(int partition, int gate);
    gate_loads[partition][gate] = 1'b1;
  endfunction

endpackage
