// Gray conversion for the replay buffer pointer crossings
package psw_tx_gray_pkg;

  // Narrower counts are zero-extended, which leaves both conversions unchanged
  function automatic logic [10:0] bin_to_gray(input logic [10:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [10:0] gray_to_bin(input logic [10:0] gray);
    logic [10:0] binary;
    binary[10] = gray[10];
    for (int bit_index = 9; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

endpackage
