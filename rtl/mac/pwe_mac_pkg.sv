// MAC helper functions

package pwe_mac_pkg;

  localparam logic [31:0] CRC_POLY    = 32'hEDB88320;

  // advance the reflected Ethernet CRC by one byte
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      value = (value[0] ^ data[i]) ? (value >> 1) ^ CRC_POLY : value >> 1;
    end
    return value;
  endfunction

  function automatic logic [11:0] to_gray(logic [11:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [11:0] from_gray(logic [11:0] value);
    logic [11:0] result;
    result[11] = value[11];
    for (int i = 10; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

endpackage
