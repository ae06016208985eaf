// ============================================================================
// ta_model_pkg.sv : reference model of one lane
// ============================================================================

package ta_model_pkg;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [3:0]       count;
    logic [7:0][79:0] req;
  } ta_model_result_t;

  // Index 0 of every pair is mip m0, index 1 is m1.
  typedef struct packed {
    logic [2:0]        face;
    logic [24:0]       s;
    logic [24:0]       t;
    logic [10:0]       layer;
    logic [1:0][3:0]   level;
    logic [7:0]        lod_fraction;
    logic [1:0][7:0]   u_fraction;
    logic [1:0][7:0]   v_fraction;
    logic [7:0][2:0]   tap_face;
    logic [7:0][15:0]  tap_u;
    logic [7:0][15:0]  tap_v;
    logic [7:0][41:0]  tap_address;
  } ta_model_trace_t;

  // Lane values inside the model, unpacked for simulation speed
  typedef struct {
    int unsigned     face;
    int unsigned     s;
    int unsigned     t;
    int unsigned     layer;
    int unsigned     level [2];
    int unsigned     lod_fraction;
    int unsigned     u_fraction [2];
    int unsigned     v_fraction [2];
    int unsigned     tap_face [8];
    int unsigned     tap_u [8];
    int unsigned     tap_v [8];
    longint unsigned tap_address [8];
  } ta_model_values_t;

  localparam longint unsigned MODEL_ONE       = 64'd1 << 24;
  localparam longint unsigned MODEL_TILE_MASK = (64'd1 << 30) - 64'd1;

  localparam int unsigned MODEL_FACE_POS_X = 0;
  localparam int unsigned MODEL_FACE_NEG_X = 1;
  localparam int unsigned MODEL_FACE_POS_Y = 2;
  localparam int unsigned MODEL_FACE_NEG_Y = 3;
  localparam int unsigned MODEL_FACE_POS_Z = 4;
  localparam int unsigned MODEL_FACE_NEG_Z = 5;

  localparam int unsigned MODEL_EDGE_U_LOW  = 0;
  localparam int unsigned MODEL_EDGE_U_HIGH = 1;
  localparam int unsigned MODEL_EDGE_V_LOW  = 2;
  localparam int unsigned MODEL_EDGE_V_HIGH = 3;

  // ==========================================================================
  // Packing functions
  // ==========================================================================

  function automatic logic [511:0] ta_model_descriptor(
    input logic [29:0]       base,
    input logic [23:0]       face_stride,
    input logic [3:0]        size_log2,
    input logic [3:0]        last_mip,
    input logic [2:0]        bpp_log2,
    input logic [10:0]       last_layer,
    input logic [15:0][19:0] mip_offset
  );
    logic [511:0] descriptor;
    descriptor          = '0;
    descriptor[29:0]    = base;
    descriptor[53:30]   = face_stride;
    descriptor[57:54]   = size_log2;
    descriptor[61:58]   = last_mip;
    descriptor[64:62]   = bpp_log2;
    descriptor[75:65]   = last_layer;
    descriptor[395:76]  = mip_offset;
    return descriptor;
  endfunction

  function automatic logic [139:0] ta_model_lane_bits(
    input logic [31:0] x,
    input logic [31:0] y,
    input logic [31:0] z,
    input logic [31:0] index,
    input logic [11:0] lod
  );
    return {lod, index, z, y, x};
  endfunction

  function automatic logic [79:0] ta_model_request(
    input logic [34:0] line,
    input logic [7:0]  tap_map,
    input logic [7:0]  u_fraction,
    input logic [7:0]  v_fraction,
    input logic [7:0]  lod_fraction,
    input logic [6:0]  offset,
    input logic [3:0]  tag,
    input logic        mip,
    input logic        last
  );
    return {line, tap_map, u_fraction, v_fraction, lod_fraction, offset, tag, mip, last};
  endfunction

  // ==========================================================================
  // Projection
  // ==========================================================================

  function automatic logic [31:0] ta_model_flush(input logic [31:0] value);
    if (value[30:23] == 8'd0)
      return {value[31], 31'd0};
    return value;
  endfunction

  function automatic logic [31:0] ta_model_negate(input logic [31:0] value);
    return {~value[31], value[30:0]};
  endfunction

  function automatic longint unsigned ta_model_reciprocal(input logic [22:0] fraction);
    longint unsigned significand;
    longint unsigned seed;
    longint unsigned product;
    longint unsigned difference;
    significand = {40'd0, 1'b1, fraction};
    seed        = 64'd4194304 / (64'd1025 + 64'd2 * {55'd0, fraction[22:14]});
    product     = (significand * seed) >> 12;
    difference  = MODEL_ONE - product;
    return (seed * difference) >> 11;
  endfunction

  // Face coordinate S (or T) with 24 fraction bits, in [0, 2^24]. The
  // component is never larger than the major one, so the shift is at least 23.
  function automatic int unsigned ta_model_coordinate(
    input logic [31:0]     value,
    input int unsigned     major_exponent,
    input longint unsigned reciprocal
  );
    longint unsigned product;
    longint unsigned quotient;
    int unsigned     shift;
    quotient = 0;
    if (value[30:23] != 8'd0) begin
      product = {40'd0, 1'b1, value[22:0]} * reciprocal;
      shift   = 23 + major_exponent - {24'd0, value[30:23]};
      // A small component against a large major one can shift by up to 276.
      if (shift < 64)
        quotient = product >> shift;
      if (quotient > MODEL_ONE)
        quotient = MODEL_ONE;
    end
    if (value[31])
      return 32'((MODEL_ONE - quotient) >> 1);
    return 32'((MODEL_ONE + quotient) >> 1);
  endfunction

  // ==========================================================================
  // Layer
  // ==========================================================================

  function automatic int unsigned ta_model_layer(input logic [31:0] index, input int unsigned last_layer);
    int unsigned     exponent;
    longint unsigned twice;
    int unsigned     layer;
    exponent = {24'd0, index[30:23]};
    if (exponent == 0)
      return 0;
    if (index[31])
      return 0;
    if (exponent == 255)
      return (index[22:0] == 23'd0) ? last_layer : 0;
    if (exponent >= 139)
      return last_layer;
    twice = 0;
    if (149 - exponent < 64)
      twice = {40'd0, 1'b1, index[22:0]} >> (149 - exponent);
    layer = 32'((twice + 1) >> 1);
    return (layer > last_layer) ? last_layer : layer;
  endfunction

  // ==========================================================================
  // Seam remap
  // ==========================================================================

  // k is the tap's coordinate that is in range.
  function automatic void ta_model_remap(
    input  int unsigned face,
    input  int unsigned edge_code,
    input  int unsigned k,
    input  int unsigned width,
    output int unsigned new_face,
    output int unsigned new_u,
    output int unsigned new_v
  );
    int unsigned last;
    last = width - 1;
    case (face * 4 + edge_code)
      0:  begin new_face = MODEL_FACE_POS_Z; new_u = last;     new_v = k;        end
      1:  begin new_face = MODEL_FACE_NEG_Z; new_u = 0;        new_v = k;        end
      2:  begin new_face = MODEL_FACE_POS_Y; new_u = last;     new_v = last - k; end
      3:  begin new_face = MODEL_FACE_NEG_Y; new_u = last;     new_v = k;        end
      4:  begin new_face = MODEL_FACE_NEG_Z; new_u = last;     new_v = k;        end
      5:  begin new_face = MODEL_FACE_POS_Z; new_u = 0;        new_v = k;        end
      6:  begin new_face = MODEL_FACE_POS_Y; new_u = 0;        new_v = k;        end
      7:  begin new_face = MODEL_FACE_NEG_Y; new_u = 0;        new_v = last - k; end
      8:  begin new_face = MODEL_FACE_NEG_X; new_u = k;        new_v = 0;        end
      9:  begin new_face = MODEL_FACE_POS_X; new_u = last - k; new_v = 0;        end
      10: begin new_face = MODEL_FACE_NEG_Z; new_u = last - k; new_v = 0;        end
      11: begin new_face = MODEL_FACE_POS_Z; new_u = k;        new_v = 0;        end
      12: begin new_face = MODEL_FACE_NEG_X; new_u = last - k; new_v = last;     end
      13: begin new_face = MODEL_FACE_POS_X; new_u = k;        new_v = last;     end
      14: begin new_face = MODEL_FACE_POS_Z; new_u = k;        new_v = last;     end
      15: begin new_face = MODEL_FACE_NEG_Z; new_u = last - k; new_v = last;     end
      16: begin new_face = MODEL_FACE_NEG_X; new_u = last;     new_v = k;        end
      17: begin new_face = MODEL_FACE_POS_X; new_u = 0;        new_v = k;        end
      18: begin new_face = MODEL_FACE_POS_Y; new_u = k;        new_v = last;     end
      19: begin new_face = MODEL_FACE_NEG_Y; new_u = k;        new_v = 0;        end
      20: begin new_face = MODEL_FACE_POS_X; new_u = last;     new_v = k;        end
      21: begin new_face = MODEL_FACE_NEG_X; new_u = 0;        new_v = k;        end
      22: begin new_face = MODEL_FACE_POS_Y; new_u = last - k; new_v = 0;        end
      default:
          begin new_face = MODEL_FACE_NEG_Y; new_u = last - k; new_v = last;     end
    endcase
  endfunction

  // ==========================================================================
  // Address of one tap
  // ==========================================================================

  function automatic longint unsigned ta_model_address(
    input int unsigned base,
    input int unsigned face_stride,
    input int unsigned mip_offset,
    input int unsigned bytes_log2,
    input int unsigned face,
    input int unsigned layer,
    input int unsigned size,
    input int unsigned u,
    input int unsigned v
  );
    int unsigned     tile_width;
    int unsigned     tile_height;
    int unsigned     row_shift;
    longint unsigned tile_index;
    longint unsigned morton;
    longint unsigned tile_address;
    tile_width  = (13 - bytes_log2) / 2;
    tile_height = (12 - bytes_log2) / 2;
    row_shift   = (size > tile_width) ? size - tile_width : 0;
    tile_index  = ({32'd0, v >> tile_height} << row_shift) + {32'd0, u >> tile_width};

    // Six bit pairs cut to 12 - b bits, which leaves u[th] on top when tw > th
    morton = 0;
    for (int unsigned j = 0; j < 6; j++) begin
      morton[2 * j]     = u[j];
      morton[2 * j + 1] = v[j];
    end
    morton &= (64'd1 << (12 - bytes_log2)) - 1;

    tile_address = {32'd0, base}
                 + ({32'd0, layer} * 6 + {32'd0, face}) * {32'd0, face_stride}
                 + {32'd0, mip_offset}
                 + tile_index;
    tile_address &= MODEL_TILE_MASK;
    return (tile_address << 12) + (morton << bytes_log2);
  endfunction

  // ==========================================================================
  // Lane arithmetic up to the tap addresses
  // ==========================================================================

  function automatic ta_model_values_t ta_model_evaluate(
    input logic [511:0] descriptor,
    input logic [139:0] lane
  );
    ta_model_values_t values;
    logic [31:0]      x;
    logic [31:0]      y;
    logic [31:0]      z;
    logic [30:0]      major;
    logic [31:0]      sc;
    logic [31:0]      tc;
    longint unsigned  reciprocal;
    int unsigned      size_log2;
    int unsigned      last_mip;
    int unsigned      bytes_log2;
    int unsigned      lod_integer;
    int unsigned      mip_offset [2];
    int unsigned      size [2];
    int unsigned      u_origin [2];
    int unsigned      v_origin [2];
    longint unsigned  u_texel;
    longint unsigned  v_texel;
    logic             mip;
    int unsigned      u;
    int unsigned      v;
    int unsigned      width;
    logic             u_outside;
    logic             v_outside;

    // Special values
    x = ta_model_flush(lane[31:0]);
    y = ta_model_flush(lane[63:32]);
    z = ta_model_flush(lane[95:64]);
    if (&lane[30:23] || &lane[62:55] || &lane[94:87] || (x[30:0] == 31'd0 && y[30:0] == 31'd0 && z[30:0] == 31'd0)) begin
      x = 32'h0000_0000;
      y = 32'h0000_0000;
      z = 32'h3F80_0000;
    end

    // Major axis and face
    if (z[30:0] >= x[30:0] && z[30:0] >= y[30:0]) begin
      major       = z[30:0];
      values.face = z[31] ? MODEL_FACE_NEG_Z : MODEL_FACE_POS_Z;
      sc          = z[31] ? ta_model_negate(x) : x;
      tc          = ta_model_negate(y);
    end else if (y[30:0] >= x[30:0]) begin
      major       = y[30:0];
      values.face = y[31] ? MODEL_FACE_NEG_Y : MODEL_FACE_POS_Y;
      sc          = x;
      tc          = y[31] ? ta_model_negate(z) : z;
    end else begin
      major       = x[30:0];
      values.face = x[31] ? MODEL_FACE_NEG_X : MODEL_FACE_POS_X;
      sc          = x[31] ? z : ta_model_negate(z);
      tc          = ta_model_negate(y);
    end

    // Reciprocal and projection
    reciprocal = ta_model_reciprocal(major[22:0]);
    values.s   = ta_model_coordinate(sc, {24'd0, major[30:23]}, reciprocal);
    values.t   = ta_model_coordinate(tc, {24'd0, major[30:23]}, reciprocal);

    // Layer
    values.layer = ta_model_layer(lane[127:96], {21'd0, descriptor[75:65]});

    // Mip levels
    size_log2   = {28'd0, descriptor[57:54]};
    last_mip    = {28'd0, descriptor[61:58]};
    lod_integer = {28'd0, lane[139:136]};
    if (lod_integer < last_mip) begin
      values.level[0]     = lod_integer;
      values.level[1]     = lod_integer + 1;
      values.lod_fraction = {24'd0, lane[135:128]};
    end else begin
      values.level[0]     = last_mip;
      values.level[1]     = last_mip;
      values.lod_fraction = 0;
    end

    // Texel coordinates
    for (int unsigned m = 0; m < 2; m++) begin
      size[m]              = (size_log2 > values.level[m]) ? size_log2 - values.level[m] : 0;
      mip_offset[m]        = {12'd0, descriptor[76 + 20 * values.level[m] +: 20]};
      // Coordinates are held one texel high (U + 256, u0 + 1) to keep every
      // value unsigned, because signed arithmetic is slow in the simulator.
      u_texel              = (({32'd0, values.s} << size[m]) >> 16) + 128;
      v_texel              = (({32'd0, values.t} << size[m]) >> 16) + 128;
      u_origin[m]          = 32'(u_texel >> 8);
      v_origin[m]          = 32'(v_texel >> 8);
      values.u_fraction[m] = {24'd0, u_texel[7:0]};
      values.v_fraction[m] = {24'd0, v_texel[7:0]};
    end

    // Taps, seam remap and addresses
    bytes_log2 = (descriptor[64:62] > 3'd4) ? 4 : {29'd0, descriptor[64:62]};
    for (int unsigned t = 0; t < 8; t++) begin
      mip       = t >= 4;
      u         = u_origin[mip] + t % 2;
      v         = v_origin[mip] + (t / 2) % 2;
      width     = 1 << size[mip];
      u_outside = (u == 0 || u > width);
      v_outside = (v == 0 || v > width);
      if (u_outside && v_outside) begin
        values.tap_face[t] = values.face;
        values.tap_u[t]    = (u == 0) ? 0 : width - 1;
        values.tap_v[t]    = (v == 0) ? 0 : width - 1;
      end else if (u_outside) begin
        ta_model_remap(values.face, (u == 0) ? MODEL_EDGE_U_LOW : MODEL_EDGE_U_HIGH, v - 1, width,
                       values.tap_face[t], values.tap_u[t], values.tap_v[t]);
      end else if (v_outside) begin
        ta_model_remap(values.face, (v == 0) ? MODEL_EDGE_V_LOW : MODEL_EDGE_V_HIGH, u - 1, width,
                       values.tap_face[t], values.tap_u[t], values.tap_v[t]);
      end else begin
        values.tap_face[t] = values.face;
        values.tap_u[t]    = u - 1;
        values.tap_v[t]    = v - 1;
      end
      values.tap_address[t] = ta_model_address({2'd0, descriptor[29:0]}, {8'd0, descriptor[53:30]}, mip_offset[mip], bytes_log2,
                                               values.tap_face[t], values.layer, size[mip], values.tap_u[t], values.tap_v[t]);
    end
    return values;
  endfunction

  function automatic ta_model_trace_t ta_model_lane(
    input logic [511:0] descriptor,
    input logic [139:0] lane
  );
    ta_model_values_t values;
    ta_model_trace_t  trace;
    values             = ta_model_evaluate(descriptor, lane);
    trace.face         = 3'(values.face);
    trace.s            = 25'(values.s);
    trace.t            = 25'(values.t);
    trace.layer        = 11'(values.layer);
    trace.lod_fraction = 8'(values.lod_fraction);
    for (int unsigned m = 0; m < 2; m++) begin
      trace.level[m]      = 4'(values.level[m]);
      trace.u_fraction[m] = 8'(values.u_fraction[m]);
      trace.v_fraction[m] = 8'(values.v_fraction[m]);
    end
    for (int unsigned t = 0; t < 8; t++) begin
      trace.tap_face[t]    = 3'(values.tap_face[t]);
      trace.tap_u[t]       = 16'(values.tap_u[t]);
      trace.tap_v[t]       = 16'(values.tap_v[t]);
      trace.tap_address[t] = 42'(values.tap_address[t]);
    end
    return trace;
  endfunction

  // ==========================================================================
  // Line merge and requests
  // ==========================================================================

  function automatic ta_model_result_t ta_model_pixel(
    input logic [511:0] descriptor,
    input logic [139:0] lane,
    input logic [3:0]   tag
  );
    ta_model_values_t values;
    ta_model_result_t result;
    logic [79:0]      request [8];
    logic [7:0]       remaining;
    logic [7:0]       tap_map;
    longint unsigned  line;
    int unsigned      count;
    logic             mip;

    values    = ta_model_evaluate(descriptor, lane);
    remaining = 8'hFF;
    count     = 0;
    for (int unsigned first = 0; first < 8; first++) begin
      if (remaining[first]) begin
        line    = values.tap_address[first] >> 7;
        tap_map = 8'd0;
        for (int unsigned t = 0; t < 8; t++)
          if (remaining[t] && (values.tap_address[t] >> 7) == line)
            tap_map[t] = 1'b1;
        remaining      = remaining & ~tap_map;
        mip            = first >= 4;
        request[count] = ta_model_request(35'(line), tap_map, 8'(values.u_fraction[mip]), 8'(values.v_fraction[mip]),
                                          8'(values.lod_fraction), 7'(values.tap_address[first]), tag, mip, remaining == 8'd0);
        count++;
      end
    end

    result.count = 4'(count);
    for (int unsigned i = 0; i < 8; i++)
      result.req[i] = (i < count) ? request[i] : 80'd0;
    return result;
  endfunction

endpackage
