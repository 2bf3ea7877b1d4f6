module lane_walk
  import parser_pkg::*;
(
  input  logic [71:0][7:0] header,
  input  logic [10:0]  length,
  input  logic         ended,
  input  logic         aborted,
  output frame_class_t cls,
  output logic [7:0]   flags,
  output logic [7:0]   header_last,
  output logic [1:0]   vlan_count,
  output layer_t       outer_l3,
  output layer_t       outer_l4,
  output logic [6:0]   need
);

  typedef struct packed {
    frame_class_t cls;
    logic [7:0]   flags;
    logic [7:0]   last;
    layer_t       l3;
    layer_t       l4;
    logic [6:0]   need;
  } walk_t;

  function automatic logic [3:0] high_nibble(input logic [7:0] value);
    return 4'(value >> 4);
  endfunction

  function automatic logic [3:0] low_nibble(input logic [7:0] value);
    return 4'(value & 8'h0f);
  endfunction

  // need is the byte count that must have arrived before the answer holds,
  // and while the frame is open every header is taken to fit
  function automatic logic fits(input int size, input logic [10:0] count, input logic closed);
    return !closed || int'(count) >= size;
  endfunction

  function automatic walk_t cut(input walk_t w, input logic [6:0] size, input logic [10:0] count, input logic lost);
    walk_t result;
    result = w;
    result.need = size;
    if (lost)
      result.flags[FLAG_ABORT] = 1'b1;
    else
      result.flags[FLAG_TRUNCATED] = 1'b1;
    result.last = 8'(count - 11'd1);
    return result;
  endfunction

  function automatic walk_t transport(input walk_t w, input logic [71:0][7:0] b, input logic [7:0] protocol, input int p,
                                      input int tags, input logic [10:0] count, input logic closed, input logic lost);
    walk_t result;
    logic [15:0] port_number;
    result = w;
    unique case (protocol)
      8'd6, 8'd1, 8'd58: begin
        // with two tags only a ptp event stays short, so these need nothing more
        if (tags < 2) begin
          int size;
          size = protocol == 8'd6 ? 20 : 8;
          if (!fits(p + size, count, closed))
            result = cut(result, 7'(p + size), count, lost);
          else begin
            result.need = 7'(p + size);
            result.l4   = {protocol == 8'd6 ? LAYER_TCP : protocol == 8'd1 ? LAYER_ICMP : LAYER_ICMPV6, 8'(p)};
            result.last = 8'(p + size - 1);
          end
        end
      end
      8'd17: begin
        if (!fits(p + 8, count, closed))
          result = cut(result, 7'(p + 8), count, lost);
        else begin
          result.need = 7'(p + 8);
          result.l4   = {LAYER_UDP, 8'(p)};
          result.last = 8'(p + 7);
          port_number = {b[p + 2], b[p + 3]};
          if (port_number == 16'd4789 || port_number == 16'd6081)
            result.cls = CLASS_DEEP;
          else if (port_number == 16'd319) begin
            if (!fits(p + 9, count, closed))
              result = cut(result, 7'(p + 9), count, lost);
            else begin
              result.need = 7'(p + 9);
              result.last = 8'(p + 8);
              if (low_nibble(b[p + 8]) <= 4'd3) begin
                result.flags[FLAG_PTP_EVENT] = 1'b1;
                result.cls = CLASS_PTP;
              end
            end
          end
        end
      end
      8'd4, 8'd41, 8'd47:
        result.cls = CLASS_DEEP;
      8'd59:
        result.last = 8'(p - 1);
      default: begin
        result.l4   = {LAYER_OTHER, 8'(p)};
        result.last = 8'(p - 1);
      end
    endcase
    return result;
  endfunction

  // a bridge-filtered group address or a link-local ethertype
  function automatic logic control(input logic [71:0][7:0] b, input int n);
    logic [15:0] ethertype;
    ethertype = {b[n - 2], b[n - 1]};
    return ({b[0], b[1], b[2], b[3], b[4]} == 40'h01_80_c2_00_00 && high_nibble(b[5]) == 4'd0) ||
           ethertype == 16'h8808 || ethertype == 16'h8809 || ethertype == 16'h888e || ethertype == 16'h88cc;
  endfunction

  function automatic walk_t walk(input logic [71:0][7:0] b, input int tags,
                                 input logic [10:0] count, input logic closed, input logic lost);
    walk_t w;
    int n;
    logic [12:0] offset;
    logic        more;
    w = '0;
    n = 14 + 4 * tags;
    w.cls  = CLASS_L2;
    w.last = 8'(n - 1);
    w.need = 7'(n);

    unique case ({b[n - 2], b[n - 1]})
      16'h0800: begin
        w.need = 7'(n + 20);
        if (high_nibble(b[n]) != 4'd4 || low_nibble(b[n]) < 4'd5) begin
          w.cls  = CLASS_ERROR;
          w.last = 8'(n);
        end else if (low_nibble(b[n]) != 4'd5)
          w.cls = CLASS_DEEP;
        else begin
          w.cls = CLASS_IPV4;
          w.l3  = {LAYER_IPV4, 8'(n)};
          {more, offset} = 14'({b[n + 6], b[n + 7]});
          if (more || offset != '0)
            w.flags[FLAG_FRAGMENT] = 1'b1;
          // a tunnel protocol makes the frame deep even in a later fragment
          if (b[n + 9] == 8'd4 || b[n + 9] == 8'd41 || b[n + 9] == 8'd47)
            w.cls = CLASS_DEEP;
          else if (offset != '0)
            w.last = 8'(n + 19);
          else
            w = transport(w, b, b[n + 9], n + 20, tags, count, closed, lost);
        end
      end
      16'h86dd: begin
        w.cls = CLASS_IPV6;
        if (!fits(n + 40, count, closed))
          w = cut(w, 7'(n + 40), count, lost);
        else begin
          w.need = 7'(n + 40);
          if (high_nibble(b[n]) != 4'd6) begin
            w.cls  = CLASS_ERROR;
            w.last = 8'(n);
          end else begin
            w.l3 = {LAYER_IPV6, 8'(n)};
            if (b[n + 6] == 8'd0 || b[n + 6] == 8'd4 || b[n + 6] == 8'd41 || b[n + 6] == 8'd43 ||
                b[n + 6] == 8'd44 || b[n + 6] == 8'd47 || b[n + 6] == 8'd51 || b[n + 6] == 8'd60)
              w.cls = CLASS_DEEP;
            else
              w = transport(w, b, b[n + 6], n + 40, tags, count, closed, lost);
          end
        end
      end
      16'h0806: begin
        // an arp header always fits in a sequenced frame
        w.cls  = CLASS_ARP;
        w.need = 7'(n + 28);
        w.l3   = {LAYER_ARP, 8'(n)};
        w.last = 8'(n + 27);
      end
      16'h88f7: begin
        w.need = 7'(n + 1);
        w.l3   = {LAYER_PTP, 8'(n)};
        w.last = 8'(n);
        if (low_nibble(b[n]) <= 4'd3) begin
          w.flags[FLAG_PTP_EVENT] = 1'b1;
          w.cls = CLASS_PTP;
        end
      end
      16'h8847, 16'h8848:
        w.cls = CLASS_DEEP;
      default: ;
    endcase

    // two tags leave only error and ptp event on the fast path
    if (tags == 2 && w.cls != CLASS_ERROR && w.cls != CLASS_PTP)
      w.cls = CLASS_DEEP;

    // bridge control, after every deep rule
    if (w.cls != CLASS_ERROR && w.cls != CLASS_PTP && w.cls != CLASS_DEEP && control(b, n))
      w.cls = CLASS_L2_CONTROL;
    return w;
  endfunction

  function automatic logic tag(input logic [7:0] high, input logic [7:0] low);
    return {high, low} == 16'h8100 || {high, low} == 16'h88a8 || {high, low} == 16'h9100;
  endfunction

  walk_t untagged, single, double, chosen;
  logic [1:0] tags;

  assign tags = !tag(header[12], header[13]) ? 2'd0 :
                !tag(header[16], header[17]) ? 2'd1 :
                !tag(header[20], header[21]) ? 2'd2 : 2'd3;

  always_comb begin
    untagged = walk(header, 0, length, ended, aborted);
    single   = walk(header, 1, length, ended, aborted);
    double   = walk(header, 2, length, ended, aborted);
    unique case (tags)
      2'd0: chosen = untagged;
      2'd1: chosen = single;
      2'd2: chosen = double;
      default: begin
        chosen = '0;
        chosen.cls  = CLASS_DEEP;
        chosen.need = 7'd24;
      end
    endcase
  end

  assign cls         = chosen.cls;
  assign flags       = chosen.flags;
  assign header_last = chosen.last;
  assign vlan_count  = tags;
  assign outer_l3    = chosen.l3;
  assign outer_l4    = chosen.l4;
  assign need        = chosen.need;

endmodule
