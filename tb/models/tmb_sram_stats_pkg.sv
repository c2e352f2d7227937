// ============================================================================
// tmb_sram_stats_pkg.sv : SRAM access counters for the testbench
// ============================================================================

// Guarded because both the testbench and the macro models list this file.
`ifndef TMB_SRAM_STATS_PKG_SV
`define TMB_SRAM_STATS_PKG_SV

package tmb_sram_stats_pkg;

  // Index 2j+k is u_bank<j>_<k>, 16+i is u_ckpt<i>
  localparam int SRAMS = 20;

  longint unsigned selects [SRAMS];
  longint unsigned writes  [SRAMS];
  longint unsigned reads   [SRAMS];

  function automatic bit is_digit(byte character);
    return (character >= "0") && (character <= "9");
  endfunction

  function automatic int find_last(string text, string word);
    for (int position = text.len() - word.len(); position >= 0; position--) begin
      if (text.substr(position, position + word.len() - 1) == word) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Index of an SRAM from its hierarchical name, -1 if the name has no SRAM instance
  function automatic int sram_index(string path);
    int  position;
    byte tile;
    byte separator;
    byte bank;
    byte ckpt;

    position = find_last(path, "u_bank");
    if ((position >= 0) && (position + 8 < path.len())) begin
      tile      = path.getc(position + 6);
      separator = path.getc(position + 7);
      bank      = path.getc(position + 8);
      if (is_digit(tile) && (separator == "_") && ((bank == "0") || (bank == "1"))) begin
        return 2 * int'(tile - "0") + int'(bank - "0");
      end
    end

    position = find_last(path, "u_ckpt");
    if ((position >= 0) && (position + 6 < path.len())) begin
      ckpt = path.getc(position + 6);
      if ((ckpt >= "0") && (ckpt <= "3")) begin
        return 16 + int'(ckpt - "0");
      end
    end

    return -1;
  endfunction

  // ==========================================================================
  // March C- order during a BIST
  // ==========================================================================

  localparam int MARCH_STEPS = 2560;

  bit          march_on;
  int unsigned march_steps  [SRAMS];
  int unsigned march_errors [SRAMS];
  string       march_report [SRAMS];

  function automatic void march_start();
    march_on = 1'b1;
    for (int index = 0; index < SRAMS; index++) begin
      march_steps[index]  = 0;
      march_errors[index] = 0;
      march_report[index] = "";
    end
  endfunction

  function automatic void march_stop();
    march_on = 1'b0;
  endfunction

  // Step of w0 up, (r0, w1) up, (r1, w0) up, (r0, w1) down, (r1, w0) down,
  // r0 up. The value is the word written or expected, all zeros or all ones.
  function automatic void march_operation(input int step, output bit write, output logic [7:0] address,
                                          output bit value);
    int element;
    int element_step;

    if (step < 256) begin
      write   = 1'b1;
      address = 8'(step);
      value   = 1'b0;
    end else if (step < MARCH_STEPS - 256) begin
      element      = (step - 256) / 512 + 1;
      element_step = (step - 256) % 512;
      write        = (element_step % 2) == 1;
      address      = (element >= 3) ? 8'(255 - element_step / 2) : 8'(element_step / 2);
      value        = ((element == 1) || (element == 3)) ? write : !write;
    end else begin
      write   = 1'b0;
      address = 8'(step - (MARCH_STEPS - 256));
      value   = 1'b0;
    end
  endfunction

  // Called by a model on each select while march_on is set. The word is 0
  // or 1 for an all-zero or all-one write and 2 for any other. Accesses
  // after the last step belong to the traffic that follows the BIST.
  function automatic void march_access(input int index, input logic write, input logic [7:0] address,
                                       input int word);
    int         step;
    bit         expected_write;
    logic [7:0] expected_address;
    bit         expected_value;

    step = int'(march_steps[index]);
    march_steps[index]++;
    if (step >= MARCH_STEPS) begin
      return;
    end

    march_operation(step, expected_write, expected_address, expected_value);
    if ((write !== logic'(expected_write)) || (address !== expected_address) ||
        (expected_write && (word != int'(expected_value)))) begin
      march_errors[index]++;
      if (march_errors[index] == 1) begin
        march_report[index] = $sformatf("step %0d is %s %0h at address %0d, expected %s %0d at address %0d",
                                        step, (write === 1'b1) ? "write" : "read", word, address,
                                        expected_write ? "write" : "read", expected_value, expected_address);
      end
    end
  endfunction

  function automatic void clear();
    for (int index = 0; index < SRAMS; index++) begin
      selects[index] = 0;
      writes[index]  = 0;
      reads[index]   = 0;
    end
  endfunction

endpackage

`endif
