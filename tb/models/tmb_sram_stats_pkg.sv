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

  function automatic void clear();
    for (int index = 0; index < SRAMS; index++) begin
      selects[index] = 0;
      writes[index]  = 0;
      reads[index]   = 0;
    end
  endfunction

endpackage

`endif
