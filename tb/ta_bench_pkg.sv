// ============================================================================
// ta_bench_pkg.sv : stimulus generators shared by both testbenches
// ============================================================================

package ta_bench_pkg;

  import ta_model_pkg::*;

  localparam int LANE_BITS = 140;
  localparam int DESC_BITS = 512;

  // ==========================================================================
  // Random values and floating point
  // ==========================================================================
  function automatic int rand_below(int limit);
    return (limit <= 0) ? 0 : int'($urandom % limit);
  endfunction

  function automatic real rand_unit();
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic real rand_sign();
    return (rand_below(2) == 1) ? 1.0 : -1.0;
  endfunction

  function automatic real rand_range(real low, real high);
    return low + (high - low) * rand_unit();
  endfunction

  function automatic logic [31:0] to_binary32(real value);
    logic [63:0] bits;
    int          exponent;
    bits     = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (bits[62:52] == 0 || exponent <= 0)
      return {bits[63], 31'b0};
    if (exponent >= 255)
      return {bits[63], 8'hff, 23'b0};
    return {bits[63], exponent[7:0], bits[51:29]};
  endfunction

  function automatic real rand_scale();
    return (1.0 + rand_unit()) * (2.0 ** (rand_below(41) - 20));
  endfunction

  // Face coordinates s and t in [-1, 1] follow the face table, so that
  // a value of 1 puts the direction on the edge with the next face.
  function automatic logic [95:0] face_direction(int face, real s, real t, real scale);
    real x;
    real y;
    real z;
    case (face)
      0:       begin x =  1.0; z = -s;  y = -t;  end
      1:       begin x = -1.0; z =  s;  y = -t;  end
      2:       begin y =  1.0; x =  s;  z =  t;  end
      3:       begin y = -1.0; x =  s;  z = -t;  end
      4:       begin z =  1.0; x =  s;  y = -t;  end
      default: begin z = -1.0; x = -s;  y = -t;  end
    endcase
    return {to_binary32(z * scale), to_binary32(y * scale), to_binary32(x * scale)};
  endfunction

  // ==========================================================================
  // Descriptors and lanes
  // ==========================================================================
  // The generators are kept out of line, because the simulator would
  // otherwise copy each of them into every test that calls it and the
  // build would take many minutes.

  function automatic logic [DESC_BITS-1:0] make_desc(int size_log2, int last_mip,
                                                     int bpp_log2, int last_layer);
    logic [DESC_BITS-1:0] desc;
    for (int word = 0; word < DESC_BITS / 32; word++)
      desc[32*word +: 32] = $urandom;
    desc[57:54] = 4'(size_log2);
    desc[61:58] = 4'(last_mip);
    desc[64:62] = 3'(bpp_log2);
    desc[75:65] = 11'(last_layer);
    return desc;
  endfunction

  function automatic logic [DESC_BITS-1:0] random_desc();
    logic [DESC_BITS-1:0] desc;
    desc = make_desc(rand_below(16), rand_below(16), rand_below(8), rand_below(2048));
    if (rand_below(3) == 0)
      desc[75:65] = 11'(rand_below(8));
    return desc;
  endfunction

  function automatic int desc_size(logic [DESC_BITS-1:0] desc);
    return int'(desc[57:54]);
  endfunction

  function automatic int desc_last_mip(logic [DESC_BITS-1:0] desc);
    return int'(desc[61:58]);
  endfunction

  function automatic int desc_last_layer(logic [DESC_BITS-1:0] desc);
    return int'(desc[75:65]);
  endfunction

  function automatic logic [31:0] layer_index(logic [DESC_BITS-1:0] desc);
    real value;
    value = real'(rand_below(desc_last_layer(desc) + 1)) + rand_range(-0.49, 0.49);
    if (value < 0.0)
      value = -value;
    return to_binary32(value);
  endfunction

  function automatic logic [11:0] pick_lod(logic [DESC_BITS-1:0] desc);
    int level;
    level = rand_below(desc_last_mip(desc) + 2);
    return {4'(level), 8'($urandom)};
  endfunction

  function automatic logic [LANE_BITS-1:0] make_lane(logic [95:0] direction,
                                                    logic [31:0] index, logic [11:0] lod);
    return {lod, index, direction};
  endfunction

  function automatic logic [LANE_BITS-1:0] interior_lane(logic [DESC_BITS-1:0] desc);
    return make_lane(face_direction(rand_below(6), rand_range(-0.95, 0.95),
                                    rand_range(-0.95, 0.95), rand_scale()),
                     layer_index(desc), pick_lod(desc));
  endfunction

  // Edge distance is drawn in texels of the larger mip, so that the
  // footprint straddles the edge about half the time.
  function automatic logic [LANE_BITS-1:0] edge_lane(logic [DESC_BITS-1:0] desc, int kind);
    logic [11:0] lod;
    int          width_log2;
    real         reach;
    real         s;
    real         t;
    lod        = pick_lod(desc);
    width_log2 = desc_size(desc) - int'(lod[11:8]);
    if (width_log2 < 0)
      width_log2 = 0;
    reach = 3.0 / (2.0 ** width_log2);
    s     = rand_range(-0.95, 0.95);
    t     = rand_range(-0.95, 0.95);
    case (kind % 4)
      0: s = rand_sign() * (1.0 - reach * rand_unit());
      1: t = rand_sign() * (1.0 - reach * rand_unit());
      2: begin
        s = rand_sign() * (1.0 - reach * rand_unit());
        t = rand_sign() * (1.0 - reach * rand_unit());
      end
      default: begin
        s = rand_sign();
        if (rand_below(2) == 0)
          t = rand_sign();
      end
    endcase
    return make_lane(face_direction(rand_below(6), s, t, rand_scale()), layer_index(desc), lod);
  endfunction

  // Every use of the model goes through here, so that its body is compiled
  // once.
  function automatic ta_model_result_t model_pixel(logic [DESC_BITS-1:0] desc,
                                                   logic [LANE_BITS-1:0] lane, logic [3:0] tag);
    return ta_model_pixel(desc, lane, tag);
  endfunction

  function automatic bit is_narrow(ta_model_result_t result);
    int low_lines;
    int high_lines;
    low_lines  = 0;
    high_lines = 0;
    for (int i = 0; i < 8; i++) begin
      if (i < int'(result.count)) begin
        if (result.req[i][40:37] != 4'b0)
          low_lines++;
        if (result.req[i][44:41] != 4'b0)
          high_lines++;
      end
    end
    return low_lines <= 1 && high_lines <= 1;
  endfunction

  function automatic logic [LANE_BITS-1:0] narrow_lane(logic [DESC_BITS-1:0] desc);
    logic [LANE_BITS-1:0] lane;
    for (int attempt = 0; attempt < 200; attempt++) begin
      lane = interior_lane(desc);
      if (is_narrow(model_pixel(desc, lane, 4'd0)))
        return lane;
    end
    return lane;
  endfunction

  // Lines are counted by the model, so a lane that needs exactly the
  // requested number of lines is found by search.
  function automatic logic [LANE_BITS-1:0] lane_with_lines(logic [DESC_BITS-1:0] desc, int lines);
    logic [LANE_BITS-1:0] lane;
    for (int attempt = 0; attempt < 300; attempt++) begin
      lane = (attempt % 2 == 0) ? interior_lane(desc) : edge_lane(desc, rand_below(4));
      if (int'(model_pixel(desc, lane, 4'd0).count) == lines)
        return lane;
    end
    return lane;
  endfunction

  function automatic logic [LANE_BITS-1:0] random_component_lane();
    logic [31:0] part [3];
    logic [31:0] index;
    for (int axis = 0; axis < 3; axis++) begin
      case (rand_below(20))
        0:       part[axis] = {$urandom % 2 == 0, 31'b0};
        1:       part[axis] = {$urandom % 2 == 0, 8'h00, 23'($urandom)};
        2:       part[axis] = {$urandom % 2 == 0, 8'hff, 23'b0};
        3:       part[axis] = {$urandom % 2 == 0, 8'hff, 23'($urandom) | 23'h1};
        4, 5:    part[axis] = {$urandom % 2 == 0, 8'(1 + rand_below(254)), 23'($urandom)};
        6, 7, 8: part[axis] = (axis > 0) ? {$urandom % 2 == 0, part[rand_below(axis)][30:0]}
                                         : {$urandom % 2 == 0, 8'(110 + rand_below(30)), 23'($urandom)};
        default: part[axis] = {$urandom % 2 == 0, 8'(110 + rand_below(30)), 23'($urandom)};
      endcase
    end
    case (rand_below(16))
      0:       index = {1'b1, 8'(rand_below(140)), 23'($urandom)};
      1:       index = {$urandom % 2 == 0, 8'hff, 23'($urandom) | 23'h1};
      2:       index = {$urandom % 2 == 0, 8'hff, 23'b0};
      3:       index = {$urandom % 2 == 0, 8'h00, 23'($urandom)};
      4:       index = {1'b0, 8'(139 + rand_below(20)), 23'($urandom)};
      5, 6:    index = to_binary32(real'(rand_below(64)) + 0.5);
      7:       index = $urandom;
      default: index = to_binary32(rand_range(0.0, 80.0));
    endcase
    return make_lane({part[2], part[1], part[0]}, index, 12'($urandom));
  endfunction

endpackage
