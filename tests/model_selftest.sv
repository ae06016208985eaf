// ============================================================================
// model_selftest.sv : lane model against hand-derived cases
// ============================================================================

module model_selftest;
  import ta_model_pkg::*;

  // ==========================================================================
  // Case state
  // ==========================================================================

  logic [511:0]      descriptor;
  logic [29:0]       base;
  logic [23:0]       face_stride;
  logic [3:0]        size_log2;
  logic [3:0]        last_mip;
  logic [2:0]        bpp_log2;
  logic [10:0]       last_layer;
  logic [19:0]       mip_value [16];
  logic [15:0][19:0] mip_offset;

  string             case_name;
  logic [31:0]       x;
  logic [31:0]       y;
  logic [31:0]       z;
  logic [31:0]       index;
  logic [11:0]       lod;
  logic [3:0]        tag;
  logic              have_lane;
  logic              have_face;

  logic [2:0]        face;
  logic [24:0]       s;
  logic [24:0]       t;
  logic [10:0]       layer;
  logic [3:0]        level0;
  logic [3:0]        level1;
  logic [7:0]        lod_fraction;

  logic [7:0]        tap_given;
  logic [2:0]        tap_face [8];
  logic [15:0]       tap_u [8];
  logic [15:0]       tap_v [8];

  int                request_count;
  logic [79:0]       request [8];

  int                cases_run;
  int                cases_failed;

  function automatic void clear_case();
    have_lane     = 1'b0;
    have_face     = 1'b0;
    tap_given     = 8'd0;
    request_count = 0;
  endfunction

  // ==========================================================================
  // Compare one case
  // ==========================================================================

  function automatic void check_case();
    ta_model_trace_t  trace;
    ta_model_result_t result;
    logic [139:0]     lane;
    int               errors;
    errors = 0;

    if (!have_lane || request_count == 0) begin
      $display("case %s: incomplete, needs a lane and at least one req line", case_name);
      cases_run++;
      cases_failed++;
      return;
    end

    lane   = ta_model_lane_bits(x, y, z, index, lod);
    trace  = ta_model_lane(descriptor, lane);
    result = ta_model_pixel(descriptor, lane, tag);

    // Intermediate values
    if (have_face) begin
      if (trace.face != face || trace.s != s || trace.t != t || trace.layer != layer
          || trace.level[0] != level0 || trace.level[1] != level1 || trace.lod_fraction != lod_fraction) begin
        $display("case %s: face %h S %h T %h layer %h levels %h %h fraction %h, expected %h %h %h %h %h %h %h",
                 case_name, trace.face, trace.s, trace.t, trace.layer, trace.level[0], trace.level[1],
                 trace.lod_fraction, face, s, t, layer, level0, level1, lod_fraction);
        errors++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (tap_given[i] && (trace.tap_face[i] != tap_face[i] || trace.tap_u[i] != tap_u[i] || trace.tap_v[i] != tap_v[i])) begin
        $display("case %s: tap %0d on face %0d at (%h, %h), expected face %0d at (%h, %h)",
                 case_name, i, trace.tap_face[i], trace.tap_u[i], trace.tap_v[i], tap_face[i], tap_u[i], tap_v[i]);
        errors++;
      end
    end

    // Requests
    if (int'(result.count) != request_count) begin
      $display("case %s: %0d requests, expected %0d", case_name, result.count, request_count);
      errors++;
    end
    for (int i = 0; i < 8; i++) begin
      if (i < request_count && result.req[i] != request[i]) begin
        $display("case %s: request %0d is %h, expected %h", case_name, i, result.req[i], request[i]);
        errors++;
      end else if (i >= request_count && i < int'(result.count)) begin
        $display("case %s: request %0d is %h, none expected", case_name, i, result.req[i]);
      end
    end

    cases_run++;
    if (errors != 0) begin
      cases_failed++;
      $display("case %s: FAIL", case_name);
    end else begin
      $display("case %s: ok, %0d requests", case_name, request_count);
    end
  endfunction

  // ==========================================================================
  // Read the cases
  // ==========================================================================

  initial begin
    string       path;
    string       text;
    string       keyword;
    int          file;
    int          fields;
    int          line_number;
    logic [63:0] value [9];

    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/model_vectors.txt";
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    descriptor   = '0;
    cases_run    = 0;
    cases_failed = 0;
    line_number  = 0;
    clear_case();

    while ($fgets(text, file) != 0) begin
      line_number++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n")
        continue;
      if ($sscanf(text, "%s", keyword) != 1)
        continue;

      case (keyword)
        "desc": begin
          fields = $sscanf(text, "%s %h %h %h %h %h %h", keyword, value[0], value[1], value[2], value[3], value[4], value[5]);
          if (fields != 7)
            $fatal(1, "%s:%0d: desc needs 6 fields", path, line_number);
          base        = value[0][29:0];
          face_stride = value[1][23:0];
          size_log2   = value[2][3:0];
          last_mip    = value[3][3:0];
          bpp_log2    = value[4][2:0];
          last_layer  = value[5][10:0];
        end

        "mips": begin
          fields = $sscanf(text, "%s %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", keyword,
                           mip_value[0], mip_value[1], mip_value[2], mip_value[3],
                           mip_value[4], mip_value[5], mip_value[6], mip_value[7],
                           mip_value[8], mip_value[9], mip_value[10], mip_value[11],
                           mip_value[12], mip_value[13], mip_value[14], mip_value[15]);
          if (fields != 17)
            $fatal(1, "%s:%0d: mips needs 16 fields", path, line_number);
          for (int i = 0; i < 16; i++)
            mip_offset[i] = mip_value[i];
          descriptor = ta_model_descriptor(base, face_stride, size_log2, last_mip, bpp_log2, last_layer, mip_offset);
        end

        "case": begin
          clear_case();
          if ($sscanf(text, "%s %s", keyword, case_name) != 2)
            $fatal(1, "%s:%0d: case needs a name", path, line_number);
        end

        "lane": begin
          fields = $sscanf(text, "%s %h %h %h %h %h %h", keyword, value[0], value[1], value[2], value[3], value[4], value[5]);
          if (fields != 7)
            $fatal(1, "%s:%0d: lane needs 6 fields", path, line_number);
          x         = value[0][31:0];
          y         = value[1][31:0];
          z         = value[2][31:0];
          index     = value[3][31:0];
          lod       = value[4][11:0];
          tag       = value[5][3:0];
          have_lane = 1'b1;
        end

        "face": begin
          fields = $sscanf(text, "%s %h %h %h %h %h %h %h", keyword, value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
          if (fields != 8)
            $fatal(1, "%s:%0d: face needs 7 fields", path, line_number);
          face         = value[0][2:0];
          s            = value[1][24:0];
          t            = value[2][24:0];
          layer        = value[3][10:0];
          level0       = value[4][3:0];
          level1       = value[5][3:0];
          lod_fraction = value[6][7:0];
          have_face    = 1'b1;
        end

        "tap": begin
          fields = $sscanf(text, "%s %h %h %h %h", keyword, value[0], value[1], value[2], value[3]);
          if (fields != 5 || value[0] > 7)
            $fatal(1, "%s:%0d: tap needs 4 fields and a tap below 8", path, line_number);
          tap_given[value[0][2:0]] = 1'b1;
          tap_face[value[0][2:0]]  = value[1][2:0];
          tap_u[value[0][2:0]]     = value[2][15:0];
          tap_v[value[0][2:0]]     = value[3][15:0];
        end

        "req": begin
          fields = $sscanf(text, "%s %h %h %h %h %h %h %h %h", keyword,
                           value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);
          if (fields != 9 || request_count == 8)
            $fatal(1, "%s:%0d: req needs 8 fields, at most 8 per case", path, line_number);
          request[request_count] = ta_model_request(value[0][34:0], value[1][7:0], value[2][7:0], value[3][7:0],
                                                    value[4][7:0], value[5][6:0], tag, value[6][0], value[7][0]);
          request_count++;
        end

        "end": begin
          check_case();
          clear_case();
        end

        default:
          $fatal(1, "%s:%0d: unknown line '%s'", path, line_number, keyword);
      endcase
    end
    $fclose(file);

    if (cases_run == 0 || cases_failed != 0) begin
      $display("MODEL SELFTEST FAIL: %0d of %0d cases failed", cases_failed, cases_run);
      $fatal(1, "model self-test failed");
    end
    $display("MODEL SELFTEST PASS: %0d cases", cases_run);
    $finish;
  end

endmodule
