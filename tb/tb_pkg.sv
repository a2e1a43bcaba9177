// Testbench support

package tb_pkg;

  // run state
  realtime time_zero = 0.0;
  bit      started   = 1'b0;
  bit      pll_locked = 1'b0;
  realtime pll_lock_time = 0.0;
  int      observed_fd = 0;
  int      error_count = 0;

  // Print at most this many error lines, so that a fault on every cycle
  // cannot bury the rest of the run.
  int      error_print_limit = 200;
  string   error_log [$];

  // traffic statistics, index 0 network and 1 attachment
  longint  in_frames  [2][4];
  longint  in_bytes   [2][4];
  realtime in_first   [2][4];
  realtime in_last    [2][4];
  longint  out_frames [2][4];
  longint  out_bytes  [2][4];
  realtime out_first  [2][4];
  realtime out_last   [2][4];

  // latency of attachment frames
  longint  expected_last_in [4][$];
  realtime latency_limit = 0.0;
  realtime latency_max   = 0.0;
  realtime latency_sum   = 0.0;
  longint  latency_count = 0;
  longint  latency_over  = 0;
  bit      print_latency = 1'b1;

  // ports checked by digest, whose frames are written but not printed
  bit      digest_port [4];

  function automatic realtime now_ns();
    return $realtime - time_zero;
  endfunction

  function automatic string side_name(bit network);
    return network ? "net" : "att";
  endfunction

  // An undefined pin gets a fresh random value where X cannot be simulated.
  function automatic logic [3:0] unknown4();
`ifdef VERILATOR
    return 4'($urandom);
`else
    return 4'bxxxx;
`endif
  endfunction

  function automatic logic [35:0] unknown36();
`ifdef VERILATOR
    return {4'($urandom), 32'($urandom)};
`else
    return {36{1'bx}};
`endif
  endfunction

  function automatic logic [7:0] unknown8();
`ifdef VERILATOR
    return 8'($urandom);
`else
    return 8'hxx;
`endif
  endfunction

  // report a fault seen on the pins
  function automatic void error(string source, string text);
    error_count++;
    if (error_log.size() < 1000) error_log.push_back({source, ": ", text});
    if (error_count <= error_print_limit) begin
      $display("[%0.3f ns] error %s: %s", now_ns(), source, text);
      if (observed_fd != 0) $fdisplay(observed_fd, "error %s %s", source, text);
    end else if (error_count == error_print_limit + 1) begin
      $display("[%0.3f ns] error: further errors are counted but not printed", now_ns());
      if (observed_fd != 0) $fdisplay(observed_fd, "error testbench more errors not listed");
    end
  endfunction

  // count logged errors from FIRST on whose text holds KEY
  function automatic int errors_with(string key, int first);
    int count = 0;
    for (int i = first; i < error_log.size(); i++)
      for (int j = 0; j + key.len() <= error_log[i].len(); j++)
        if (error_log[i].substr(j, j + key.len() - 1) == key) begin
          count++;
          break;
        end
    return count;
  endfunction

  function automatic void note(string source, string text);
    $display("[%0.3f ns] %s: %s", now_ns(), source, text);
  endfunction

  // Ethernet FCS
  function automatic logic [31:0] crc32(input byte unsigned data[$], input int count);
    logic [31:0] crc = 32'hffffffff;
    for (int i = 0; i < count; i++) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // hexadecimal text to bytes and back
  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  function automatic bit hex_to_bytes(string text, ref byte unsigned data[$]);
    data.delete();
    if (text.len() % 2 != 0) return 1'b0;
    for (int i = 0; i < text.len(); i += 2) begin
      int high = hex_digit(text.getc(i));
      int low  = hex_digit(text.getc(i + 1));
      if (high < 0 || low < 0) return 1'b0;
      data.push_back(8'(high * 16 + low));
    end
    return 1'b1;
  endfunction

  function automatic string bytes_to_hex(input byte unsigned data[$], input int count);
    string text = "";
    for (int i = 0; i < count; i++) text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  // split a record into fields
  function automatic void split(string line, ref string fields[$]);
    string field = "";
    fields.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte c = line.getc(i);
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (field.len() > 0) fields.push_back(field);
        field = "";
      end else begin
        field = {field, string'(c)};
      end
    end
    if (field.len() > 0) fields.push_back(field);
  endfunction

  // decimal or 0x hexadecimal, negative decimal allowed
  function automatic bit parse_number(string text, output longint value);
    longint result = 0;
    bit negative = 1'b0;
    int start = 0;
    value = 0;
    if (text.len() == 0) return 1'b0;
    if (text.len() > 2 && text.substr(0, 1) == "0x") begin
      if (text.len() > 18) return 1'b0;
      for (int i = 2; i < text.len(); i++) begin
        int digit = hex_digit(text.getc(i));
        if (digit < 0) return 1'b0;
        result = result * 16 + digit;
      end
      value = result;
      return 1'b1;
    end
    if (text.getc(0) == "-") begin
      negative = 1'b1;
      start = 1;
      if (text.len() == 1) return 1'b0;
    end
    for (int i = start; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c < "0" || c > "9") return 1'b0;
      result = result * 10 + (c - "0");
    end
    value = negative ? -result : result;
    return 1'b1;
  endfunction

  // Frame of a stream record, bytes destination address to the end of the
  // payload, LENGTH counting the FCS too.
  function automatic void stream_frame(input logic [47:0] destination, input int label_base,
                                       input int port, input int context_index,
                                       input int sequence_number, input int length,
                                       ref byte unsigned data[$]);
    logic [31:0] label_entry = {20'(label_base + context_index), 12'h140};
    int payload_length = length - 4 - 22;
    data.delete();
    for (int i = 5; i >= 0; i--) data.push_back(destination[8*i +: 8]);
    for (int i = 0; i < 5; i++) data.push_back(i == 0 ? 8'h02 : 8'h00);
    data.push_back(8'(8'h10 + port));
    data.push_back(8'h88);
    data.push_back(8'h47);
    for (int i = 3; i >= 0; i--) data.push_back(label_entry[8*i +: 8]);
    data.push_back(8'h00);
    data.push_back(8'h00);
    data.push_back(8'(sequence_number >> 8));
    data.push_back(8'(sequence_number));
    for (int i = 0; i < payload_length; i++)
      case (i)
        0: data.push_back(8'(context_index >> 8));
        1: data.push_back(8'(context_index));
        2: data.push_back(8'(sequence_number >> 8));
        3: data.push_back(8'(sequence_number));
        default: data.push_back(8'(7 * i + sequence_number + context_index));
      endcase
  endfunction

  // time in nanoseconds, decimal with an optional fraction
  function automatic bit parse_time(string text, output realtime value);
    int points = 0;
    value = 0.0;
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c == ".") points++;
      else if (c < "0" || c > "9") return 1'b0;
    end
    if (points > 1 || text.getc(0) == "." || text.getc(text.len() - 1) == ".") return 1'b0;
    value = text.atoreal();
    return 1'b1;
  endfunction

  // count a frame driven into a receive pin
  function automatic void frame_in(bit network, int port, realtime start, int symbol_count);
    int side = network ? 0 : 1;
    if (in_frames[side][port] == 0) in_first[side][port] = start;
    in_frames[side][port]++;
    in_bytes[side][port] += symbol_count;
    in_last[side][port] = start + symbol_count * 8.0;
  endfunction

  // record a frame seen on a transmit pin
  function automatic void frame_out(bit network, int port, realtime first_out, string hex,
                                    int length, bit fcs_ok);
    int side = network ? 0 : 1;
    longint first_ns = longint'(first_out);
    if (out_frames[side][port] == 0) out_first[side][port] = first_out;
    out_frames[side][port]++;
    out_bytes[side][port] += length + 4;
    out_last[side][port] = first_out + (length + 4) * 8.0;
    if (observed_fd != 0)
      $fdisplay(observed_fd, "%s_frame %0d %0d %s %0d", side_name(network), port, first_ns, hex,
                fcs_ok);

    // latency against the next expected attachment frame
    if (!network && digest_port[port]) begin
      // checked by digest only
    end else if (!network) begin
      if (expected_last_in[port].size() == 0) begin
        if (print_latency)
          $display("[%0.3f ns] att%0d: frame of %0d bytes out, none expected", first_out, port,
                   length);
      end else begin
        longint last_in = expected_last_in[port].pop_front();
        if (last_in >= 0) begin
          realtime latency = first_out - real'(last_in);
          latency_sum += latency;
          latency_count++;
          if (latency > latency_max) latency_max = latency;
          if (latency_limit > 0.0 && latency > latency_limit) latency_over++;
          if (print_latency)
            $display("[%0.3f ns] att%0d: frame of %0d bytes out, latency %0.1f ns", first_out,
                     port, length, latency);
        end else if (print_latency) begin
          $display("[%0.3f ns] att%0d: frame of %0d bytes out", first_out, port, length);
        end
      end
    end else if (print_latency) begin
      $display("[%0.3f ns] net%0d: frame of %0d bytes out", first_out, port, length);
    end
  endfunction

  // rate table at the end of a run
  function automatic void report_rates();
    $display("Port   dir  frames      Mframes/s   Mbit/s  (destination address to FCS)");
    for (int side = 0; side < 2; side++) begin
      for (int port = 0; port < 4; port++) begin
        realtime span_in  = in_last[side][port] - in_first[side][port];
        realtime span_out = out_last[side][port] - out_first[side][port];
        if (in_frames[side][port] > 0)
          $display("%s%0d   in   %-10d  %8.4f  %8.2f", side_name(side == 0), port,
                   in_frames[side][port], in_frames[side][port] * 1.0e3 / span_in,
                   (in_bytes[side][port] - 8 * in_frames[side][port]) * 8.0e3 / span_in);
        if (out_frames[side][port] > 0)
          $display("%s%0d   out  %-10d  %8.4f  %8.2f", side_name(side == 0), port,
                   out_frames[side][port], out_frames[side][port] * 1.0e3 / span_out,
                   out_bytes[side][port] * 8.0e3 / span_out);
      end
    end
    if (latency_count > 0)
      $display("latency over %0d frames: mean %0.1f ns, max %0.1f ns, %0d over the limit of %0.0f ns",
               latency_count, latency_sum / latency_count, latency_max, latency_over,
               latency_limit);
  endfunction

endpackage
