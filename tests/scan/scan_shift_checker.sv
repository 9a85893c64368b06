// Shifts a random stream into every chain and compares each scan output with its input, delayed
// by the chain's length and inverted where the chain holds an odd number of inverting stages.
module scan_shift_checker #(
  parameter int CHAINS = 8,
  parameter int LENGTH [CHAINS] = '{default: 1},
  parameter bit INVERTED [CHAINS] = '{default: 0},
  parameter int EXTRA_CYCLES = 64
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = 2 * longest() + EXTRA_CYCLES;

  bit stream [CHAINS][CYCLES + 1];
  int checked [CHAINS];
  int failures;

  // After edge `cycle` the last flop holds the bit presented before edge cycle - LENGTH + 1
  task automatic compare(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int sent;
      sent = cycle - LENGTH[chain] + 1;
      if (sent < 1) continue;
      if (scan_out[chain] !== (stream[chain][sent] ^ INVERTED[chain])) begin
        if (failures < 20) begin
          $display("MISMATCH chain %0d edge %0d: scan_out %b, expected %b (bit %0d, %0d flops)",
                   chain, cycle, scan_out[chain], stream[chain][sent] ^ INVERTED[chain], sent, LENGTH[chain]);
        end
        failures++;
      end
      checked[chain]++;
    end
  endtask

  initial begin
    done = 1'b0;
    failures = 0;
    foreach (checked[chain]) checked[chain] = 0;
    scan_in = '0;

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      compare(cycle - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain][cycle] = 1'($urandom);
        scan_in[chain] = stream[chain][cycle];
      end
    end
    @(negedge clock);
    compare(CYCLES);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FIGURE scan_chain%0d_flops %0d", chain, LENGTH[chain]);
      $display("chain %0d: %0d flops, inverted %0d, %0d bits compared", chain, LENGTH[chain], INVERTED[chain], checked[chain]);
    end
    if (failures != 0) begin
      $error("scan shift: %0d mismatches", failures);
    end
    else begin
      $display("scan shift passed: %0d chains, %0d cycles", CHAINS, CYCLES);
    end
    done = 1'b1;
  end

endmodule
