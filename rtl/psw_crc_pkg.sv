// LCRC and DLLP CRC, reflected forms, one byte at a time from bit 0
package psw_crc_pkg;

  localparam logic [31:0] LCRC_POLY = 32'hEDB88320;
  localparam logic [15:0] DLLP_CRC_POLY = 16'hD008;

  function automatic logic [31:0] lcrc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (next[0] ^ data[bit_index]) next = (next >> 1) ^ LCRC_POLY;
      else next = next >> 1;
    end
    return next;
  endfunction

  function automatic logic [15:0] dllp_crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (next[0] ^ data[bit_index]) next = (next >> 1) ^ DLLP_CRC_POLY;
      else next = next >> 1;
    end
    return next;
  endfunction

  // Four DLLP bytes in wire order (byte 0 in bits [7:0]); returns the CRC
  // as sent, low byte first on the wire
  function automatic logic [15:0] dllp_crc(input logic [31:0] bytes_wire_order);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      crc = dllp_crc_byte(crc, bytes_wire_order[8*byte_index +: 8]);
    end
    return ~crc;
  endfunction

endpackage
