// Shift checker: a random stream into every scan_in, and its delay and polarity at every scan_out

module scan_shift #(
  parameter int CHAINS = 7,
  parameter real PERIOD_NS = 40.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARGIN = 64;

  string chain_file;
  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  bit defined [CHAINS];
  int measured_length [CHAINS];
  bit measured_inverted [CHAINS];

  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen [$];

  initial begin
    clk = 1'b0;
    scan_in = '0;
  end

  // Chain file: a header line per chain, then its elements in shift order
  task automatic read_chains(output int errors);
    int handle;
    int chain;
    int index;
    int length;
    string line;
    string port_in;
    string port_out;
    string name;
    string first_mark;
    string second_mark;

    errors = 0;
    chain = -1;
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $display("SCAN FAIL: cannot open chain file %s", chain_file);
      errors = 1;
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if (line[0] == " ") begin
        if (chain < 0) begin
          $display("SCAN FAIL: element before any chain line: %s", line);
          errors++;
        end else begin
          first_mark = "";
          second_mark = "";
          void'($sscanf(line, "%s %s %s", name, first_mark, second_mark));
          if (first_mark == "inverted" || second_mark == "inverted") begin
            expected_inverted[chain] ^= 1'b1;
          end
        end
        continue;
      end
      if ($sscanf(line, "chain %d %s %s %d", index, port_in, port_out, length) != 4) begin
        $display("SCAN FAIL: unparsed line in the chain file: %s", line);
        errors++;
        continue;
      end
      if (index < 0 || index >= CHAINS || defined[index]) begin
        $display("SCAN FAIL: chain %0d out of range or defined twice", index);
        errors++;
        chain = -1;
        continue;
      end
      if (port_in != $sformatf("scan_in[%0d]", index) || port_out != $sformatf("scan_out[%0d]", index)) begin
        $display("SCAN FAIL: chain %0d runs from %s to %s", index, port_in, port_out);
        errors++;
      end
      chain = index;
      defined[chain] = 1'b1;
      expected_length[chain] = length;
      expected_inverted[chain] = 1'b0;
    end
    $fclose(handle);
    for (int i = 0; i < CHAINS; i++) begin
      if (!defined[i]) begin
        $display("SCAN FAIL: chain %0d missing from the chain file", i);
        errors++;
      end
    end
  endtask

  function automatic string polarity(bit inverted);
    string text;
    text = "";
    if (inverted) begin
      text = " inverted";
    end
    return text;
  endfunction

  // Shortest delay, in either polarity, at which the output repeats the input bit for bit
  function automatic void measure(int chain, int limit);
    measured_length[chain] = -1;
    for (int delay = 0; delay <= limit; delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit match = 1'b1;
        for (int t = 0; t + delay < seen.size(); t++) begin
          if (seen[t + delay][chain] !== (driven[t][chain] ^ inverted[0])) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          measured_length[chain] = delay;
          measured_inverted[chain] = inverted[0];
          return;
        end
      end
    end
  endfunction

  initial begin
    int errors;
    int longest;
    int cycles;
    int total;
    real mean;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    read_chains(errors);
    if (errors > 0) begin
      $fatal(1, "SCAN FAIL: %0d errors in %s", errors, chain_file);
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = expected_length[i] > longest ? expected_length[i] : longest;
    end

    // Shift: inputs change a quarter period after the rising edge, outputs are read while the
    // clock is low, after any lockup latch at the end of a chain has opened
    cycles = 2 * longest + 2 * MARGIN;
    for (int t = 0; t < cycles; t++) begin
      #(PERIOD_NS / 4.0);
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = 1'($urandom());
      end
      driven.push_back(scan_in);
      #(PERIOD_NS / 4.0);
      clk = 1'b0;
      #(PERIOD_NS / 4.0);
      seen.push_back(scan_out);
      #(PERIOD_NS / 4.0);
      clk = 1'b1;
    end

    // Lengths against the chain file
    total = 0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      measure(i, cycles - MARGIN);
      if (measured_length[i] < 0) begin
        $display("chain %2d: FAIL, scan_out[%0d] repeats no delay of scan_in[%0d] (expected %0d flops)", i, i, i,
                 expected_length[i]);
        errors++;
        continue;
      end
      if (measured_length[i] != expected_length[i] || measured_inverted[i] != expected_inverted[i]) begin
        $display("chain %2d: FAIL, %0d flops%s, chain file %0d%s", i, measured_length[i],
                 polarity(measured_inverted[i]), expected_length[i], polarity(expected_inverted[i]));
        errors++;
      end else begin
        $display("chain %2d: %4d flops%s", i, measured_length[i], polarity(measured_inverted[i]));
      end
      total += measured_length[i];
      longest = measured_length[i] > longest ? measured_length[i] : longest;
    end

    // Longest at most 5% over the mean
    mean = real'(total) / CHAINS;
    if (errors == 0 && real'(longest) > 1.05 * mean) begin
      $display("SCAN FAIL: longest chain %0d flops is %.1f%% over the mean %.1f", longest,
               100.0 * (longest / mean - 1.0), mean);
      errors++;
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, longest %0d, mean %.1f, %0d shift cycles", CHAINS, total, longest,
               mean, cycles);
    end else begin
      $display("SCAN FAIL: %0d errors over %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
