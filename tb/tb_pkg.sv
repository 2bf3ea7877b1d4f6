`timescale 1ps/1ps

package tb_pkg;
  import parser_pkg::*;

  // case and run state
  string  case_dir;
  longint start_ns = 1_500_000;
  bit     traffic_started;
  bit     sdram_fill;

  // phy controls set from events.stim
  real    port_ppm [PORTS];
  longint pause_reaction_ns [PORTS] = '{default: -1};

  // receive eye of each port, the tap counts at which the fpga captures RXD correctly; the
  // default is the range that the clock and reset plan's receive budget meets
  int     eye_low [PORTS]  = '{default: 55};
  int     eye_high [PORTS] = '{default: 70};

  // per frame record of the wire, keyed by frame id
  stamp_t sfd_stamp [int];
  longint sfd_time [int];
  bit     phy_done [PORTS];

  // transmit side observations
  int     pause_frames [PORTS];
  int     zero_pause_frames [PORTS];
  int     bad_tx_frames [PORTS];
  bit     tx_reset_seen;

  // strict number parsing, since $fscanf takes x and z as digits
  function automatic bit parse_decimal(string text, output longint value);
    int start = (text.len() > 1 && text[0] == "-") ? 1 : 0;
    value = 0;
    if (text.len() == start)
      return 1'b0;
    for (int i = start; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9")
        return 1'b0;
      value = value * 10 + longint'(text[i] - "0");
    end
    if (start == 1)
      value = -value;
    return 1'b1;
  endfunction

  function automatic bit parse_byte(string text, output logic [7:0] value);
    value = '0;
    if (text.len() < 1 || text.len() > 2)
      return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      logic [3:0] digit;
      if (c >= "0" && c <= "9")
        digit = 4'(c - "0");
      else if (c >= "a" && c <= "f")
        digit = 4'(c - "a" + 10);
      else if (c >= "A" && c <= "F")
        digit = 4'(c - "A" + 10);
      else
        return 1'b0;
      value = {value[3:0], digit};
    end
    return 1'b1;
  endfunction

  function automatic longint read_decimal(int fd, string path, string what);
    string text;
    longint value;
    if ($fscanf(fd, "%s", text) != 1 || !parse_decimal(text, value))
      $fatal(1, "%s: cannot parse %s", path, what);
    return value;
  endfunction

  // ethernet fcs, reflected polynomial
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

endpackage
