// ----------------------------------------------------------------------------
// kakapo_pkg.sv
// Decoder sizes and arithmetic helpers
// ----------------------------------------------------------------------------

package kakapo_pkg;

  localparam int LAYERS    = 8;
  localparam int POSITIONS = 27;
  localparam int BEATS     = 144;

  // two's complement sum, limited to -7 .. +7
  function automatic logic [3:0] sat7(input logic signed [5:0] value);
    if (value > 6'sd7)       return 4'sd7;
    else if (value < -6'sd7) return -4'sd7;
    else                     return value[3:0];
  endfunction

  // hard decision of a sum and its channel value, ties take the read bit
  function automatic logic decide(input logic [3:0] sum, input logic [1:0] channel);
    logic signed [4:0] weight;
    logic signed [4:0] total;
    weight = channel[0] ? 5'sd2 : 5'sd1;
    if (channel[1]) weight = -weight;
    total = signed'({sum[3], sum}) + weight;
    if (total == 5'sd0) return channel[1];
    return total[4];
  endfunction

  // signed value of a sign-magnitude message
  function automatic logic signed [5:0] message_value(input logic sign, input logic [1:0] magnitude);
    logic signed [5:0] value;
    value = signed'({4'd0, magnitude});
    return sign ? -value : value;
  endfunction

endpackage
