module scan_shift #(
  parameter int CHAINS = 32
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime PERIOD = 10.0;  // 100 MHz shift clock
  localparam int      TAIL = 64;      // pattern bits seen at every output

  int          lengths[CHAINS];
  logic        parities[CHAINS];
  logic [14:0] prbs[CHAINS];
  logic        sent[CHAINS][$];
  int          errors[CHAINS];
  int          longest;
  int          shortest;
  int          total_errors;
  int          cycles;

  // CHAIN TABLE
  // One line a chain, from the netlist's own scan paths: port bit, flops, inversion parity.
  initial begin
    string path;
    int    file;
    int    bit_index;
    int    length;
    int    parity;
    int    lockups;
    int    repeaters;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    for (int chain = 0; chain < CHAINS; chain++)
      lengths[chain] = -1;
    while ($fscanf(file, "%d %d %d %d %d", bit_index, length, parity, lockups, repeaters) == 5) begin
      if (bit_index < 0 || bit_index >= CHAINS)
        $fatal(1, "SCAN FAIL: %s names chain %0d of %0d", path, bit_index, CHAINS);
      lengths[bit_index] = length;
      parities[bit_index] = parity[0];
    end
    $fclose(file);
    longest = 0;
    shortest = 1 << 30;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 1)
        $fatal(1, "SCAN FAIL: %s gives no length for chain %0d", path, chain);
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
    end
  end

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
    end
  end

  // SHIFT
  // Each chain takes a pseudo-random sequence of its own, so a short, long or crossed chain
  // shows wrong bits. An input changes 4 ns before the rising edge that takes it, and each
  // output is read 1 ns before the edge, while the end latch is open.
  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 15'(chain * 977 + 1);
      errors[chain] = 0;
    end
    total_errors = 0;
    #1;
    cycles = longest + TAIL;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        prbs[chain] = {prbs[chain][13:0], prbs[chain][14] ^ prbs[chain][13]};
        scan_in[chain] = prbs[chain][0];
        sent[chain].push_back(prbs[chain][0]);
      end
      #(PERIOD * 0.3);
      for (int chain = 0; chain < CHAINS; chain++)
        check(chain, edge_index);
      #(PERIOD * 0.7);
    end
    report();
  end

  // The bit read before edge m entered before edge m - length.
  task automatic check(int chain, int edge_index);
    logic expected;
    if (edge_index < lengths[chain])
      return;
    expected = sent[chain][edge_index - lengths[chain]] ^ parities[chain];
    if (scan_out[chain] !== expected) begin
      errors[chain]++;
      total_errors++;
      if (errors[chain] <= 3)
        $display("ERROR scan chain %0d (%0d flops): before edge %0d read %b, expected %b", chain, lengths[chain],
                 edge_index, scan_out[chain], expected);
    end
  endtask

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      failed += errors[chain] > 0;
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_lengths %0d to %0d", shortest, longest);
    $display("FIGURE shift_cycles %0d", cycles);
    if (total_errors == 0) begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops, each output the chain's pattern after its length", CHAINS,
               shortest, longest);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains, %0d wrong bits", failed, CHAINS, total_errors);
    end
    $finish;
  endtask

endmodule
