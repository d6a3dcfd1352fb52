--- a/tb/ncc_bench_pkg.sv
+++ b/tb/ncc_bench_pkg.sv
@@ -241,6 +241,16 @@
     endcase
   endfunction
 
+  // a quiet or signalling NaN of either sign, element in the low bits
+  function automatic logic [31:0] nan_fp(input logic [2:0] elem_type);
+    logic [31:0] value;
+    value        = data32();
+    value[30:23] = 8'hFF;
+    if (elem_type == TYPE_BF16) value[15:0] = 16'd0;
+    if (value[22:0] == 0) value[22] = 1'b1;
+    return (elem_type == TYPE_BF16) ? {16'd0, value[31:16]} : value;
+  endfunction
+
   // element in the low bits, as the lines hold it
   function automatic logic [31:0] special_fp(input logic [2:0] elem_type, input fp_profile_t profile);
     logic [31:0] value;
@@ -265,6 +275,7 @@
     RULE_ADD_SIGNALLING_NAN,
     RULE_MAX_QUIET_NAN,
     RULE_MAX_SIGNALLING_NAN,
+    RULE_MAX_TWO_NANS,
     RULE_INF_MINUS_INF,
     RULE_INF_SUM,
     RULE_NEGATIVE_ZERO_SUM,
@@ -279,7 +290,7 @@
     RULE_MAX_MINUS_INF
   } fp_rule_t;
 
-  localparam int RULES   = 17;
+  localparam int RULES   = 18;
   localparam int COLUMNS = 4;   // MAP BF16, MAP FP32, REDUCE BF16, REDUCE FP32
 
   function automatic string rule_name(input int rule);
@@ -287,8 +298,9 @@
       RULE_ZERO_EXPONENT:      return "zero_exponent_input";
       RULE_ADD_QUIET_NAN:      return "add_quiet_nan";
       RULE_ADD_SIGNALLING_NAN: return "add_signalling_nan";
-      RULE_MAX_QUIET_NAN:      return "max_quiet_nan";
-      RULE_MAX_SIGNALLING_NAN: return "max_signalling_nan";
+      RULE_MAX_QUIET_NAN:      return "max_one_quiet_nan";
+      RULE_MAX_SIGNALLING_NAN: return "max_one_signalling_nan";
+      RULE_MAX_TWO_NANS:       return "max_two_nans";
       RULE_INF_MINUS_INF:      return "inf_minus_inf";
       RULE_INF_SUM:            return "inf_plus_finite_or_inf";
       RULE_NEGATIVE_ZERO_SUM:  return "minus_zero_sum";
@@ -319,7 +331,17 @@
   endfunction
 
   int unsigned rule_hits [COLUMNS][RULES];
-  bit          rule_goal = 1'b0;   // the run must hit every rule in every column
+  bit          rule_goal = 1'b0;   // the run must hit every rule in every column where it can occur
+
+  // A REDUCE MAX never meets two NaNs: its accumulators start at -inf and never become a NaN.
+  function automatic bit rule_possible(input int column, input int rule);
+    return !(column >= 2 && rule == RULE_MAX_TWO_NANS);
+  endfunction
+
+  // an element in FP32 layout, BF16 in the upper half
+  function automatic logic [31:0] fp_frame(input logic [2:0] elem_type, input logic [31:0] value);
+    return (elem_type == TYPE_BF16) ? {value[15:0], 16'd0} : value;
+  endfunction
 
   // exact value of a flushed finite FP32-layout value, in units of 2^-149
   function automatic logic [279:0] fp_units(input logic [31:0] value);
@@ -354,6 +376,10 @@
     nan_y = fp_is_nan(y);
 
     // NaN inputs, quiet when the top mantissa bit is set
+    if (op == OP_MAX && nan_x && nan_y) begin
+      hits[RULE_MAX_TWO_NANS] = 1'b1;
+      return hits;
+    end
     if (nan_x || nan_y) begin
       if ((nan_x && x[22]) || (nan_y && y[22]))
         hits[(op == OP_MAX) ? RULE_MAX_QUIET_NAN : RULE_ADD_QUIET_NAN] = 1'b1;
--- a/tb/ncc_tb_scoreboard.sv
+++ b/tb/ncc_tb_scoreboard.sv
@@ -81,6 +81,7 @@
   int unsigned writes_seen     = 0;
   int unsigned writes_checked  = 0;
   int unsigned reduces_checked = 0;
+  int unsigned nan_free_maxes = 0;
   int unsigned discarded_count = 0;
   int unsigned cut_flits       = 0;   // flit 1 of a command cut by a core reset
   int unsigned core_resets     = 0;
@@ -283,6 +284,14 @@
       known_value.delete(record.id);
       known_label.delete(record.id);
     end
+    // A MAX of the fold or of the top reduction keeps the released rule, so a NaN that
+    // reached one would come out as the canonical NaN. No REDUCE MAX may answer a NaN.
+    if (!fault && record.opcode == OPC_REDUCE && record.op == OP_MAX && is_fp(record.elem_type)) begin
+      if (fp_is_nan((record.elem_type == TYPE_BF16) ? {data[15:0], 16'd0} : data[31:0]))
+        fail($sformatf("%s: response %h is a NaN, so a NaN reached a fold or top MAX",
+                       record.describe(), data));
+      else nan_free_maxes++;
+    end
     expected = expected_response(record);
     if ({fault, data} !== expected) begin
       fail($sformatf("%s: response %0d/%h, expected %0d/%h", record.describe(), fault, data,
--- a/tb/saimaa_ncc_tb.sv
+++ b/tb/saimaa_ncc_tb.sv
@@ -534,20 +534,24 @@
     bf16_cases.push_back('{rule: rule, op: op, a: {16'd0, a16}, b: {16'd0, b16}, result: {16'd0, r16}});
   endfunction
 
-  // MAX with a NaN input, the release 1.0 rule
+  // MAX with a NaN input, as maximumNumber: one NaN gives the other input, flushed, and two NaNs
+  // the canonical NaN
   function automatic void max_nan_cases();
-    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7FE1_2345, 32'h3F80_0000, 32'h7FC0_0000, 16'h7FE1, 16'h3F80, 16'h7FC0);
-    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'h3F80_0000, 32'h7F80_0001, 32'h7FC0_0000, 16'h3F80, 16'h7F81, 16'h7FC0);
-    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'hFFC0_0000, 32'hFF80_0000, 32'h7FC0_0000, 16'hFFC0, 16'hFF80, 16'h7FC0);
-    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'hFF80_0000, 32'hFFA0_0000, 32'h7FC0_0000, 16'hFF80, 16'hFFA0, 16'h7FC0);
-    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h8000_0000, 32'h7FC0_0000, 32'h7FC0_0000, 16'h8000, 16'h7FC0, 16'h7FC0);
-    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'h7FBF_FFFF, 32'h8000_0000, 32'h7FC0_0000, 16'h7FBF, 16'h8000, 16'h7FC0);
-    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7FC0_0000, 32'h0000_0001, 32'h7FC0_0000, 16'h7FC0, 16'h0001, 16'h7FC0);
-    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'h807F_FFFF, 32'h7F80_0001, 32'h7FC0_0000, 16'h807F, 16'h7F81, 16'h7FC0);
-    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7F80_0000, 32'h7FC0_0000, 32'h7FC0_0000, 16'h7F80, 16'h7FC0, 16'h7FC0);
-    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7FC0_0000, 32'hFF7F_FFFF, 32'h7FC0_0000, 16'h7FC0, 16'hFF7F, 16'h7FC0);
-    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7FC0_0000, 32'hFF80_0001, 32'h7FC0_0000, 16'h7FC0, 16'hFF81, 16'h7FC0);
-    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'h7F80_0001, 32'h7F80_0002, 32'h7FC0_0000, 16'h7F81, 16'h7F82, 16'h7FC0);
+    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7FE1_2345, 32'h3F80_0000, 32'h3F80_0000, 16'h7FE1, 16'h3F80, 16'h3F80);
+    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'h3F80_0000, 32'h7F80_0001, 32'h3F80_0000, 16'h3F80, 16'h7F81, 16'h3F80);
+    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'hFFC0_0000, 32'hFF80_0000, 32'hFF80_0000, 16'hFFC0, 16'hFF80, 16'hFF80);
+    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'hFF80_0000, 32'hFFA0_0000, 32'hFF80_0000, 16'hFF80, 16'hFFA0, 16'hFF80);
+    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h8000_0000, 32'h7FC0_0000, 32'h8000_0000, 16'h8000, 16'h7FC0, 16'h8000);
+    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'h7FBF_FFFF, 32'h8000_0000, 32'h8000_0000, 16'h7FBF, 16'h8000, 16'h8000);
+    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7FC0_0000, 32'h0000_0001, 32'h0000_0000, 16'h7FC0, 16'h0001, 16'h0000);
+    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'h807F_FFFF, 32'h7F80_0001, 32'h8000_0000, 16'h807F, 16'h7F81, 16'h8000);
+    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7F80_0000, 32'h7FC0_0000, 32'h7F80_0000, 16'h7F80, 16'h7FC0, 16'h7F80);
+    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h7FC0_0000, 32'hFF7F_FFFF, 32'hFF7F_FFFF, 16'h7FC0, 16'hFF7F, 16'hFF7F);
+    fp_case(RULE_MAX_QUIET_NAN,      OP_MAX, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 16'h0000, 16'hFFFF, 16'h0000);
+    fp_case(RULE_MAX_SIGNALLING_NAN, OP_MAX, 32'hFF80_0001, 32'h8040_0000, 32'h8000_0000, 16'hFF81, 16'h8040, 16'h8000);
+    fp_case(RULE_MAX_TWO_NANS,       OP_MAX, 32'h7FC0_0000, 32'hFF80_0001, 32'h7FC0_0000, 16'h7FC0, 16'hFF81, 16'h7FC0);
+    fp_case(RULE_MAX_TWO_NANS,       OP_MAX, 32'h7F80_0001, 32'h7F80_0002, 32'h7FC0_0000, 16'h7F81, 16'h7F82, 16'h7FC0);
+    fp_case(RULE_MAX_TWO_NANS,       OP_MAX, 32'hFFE0_0000, 32'h7FC0_0001, 32'h7FC0_0000, 16'hFFE0, 16'h7FC1, 16'h7FC0);
   endfunction
 
   function automatic void make_fp_cases();
@@ -693,6 +697,25 @@
     end
   endtask
 
+  // MAP of one line against a scalar, checked element by element
+  task automatic known_scalar(input logic [2:0] elem_type, input logic [3:0] op, input logic [511:0] a_line,
+                              input logic [31:0] scalar, input logic [511:0] expected, input string label);
+    logic [511:0] written;
+    logic [39:0]  pa;
+
+    preload_line(region_va(REGION_RW, 0), a_line);
+    send(make_map_scalar(elem_type, op, 1, region_va(REGION_RW, 0), {32'd0, scalar}, region_va(REGION_SCRAMBLE, 0), '1));
+    drain(check_name);
+    void'(physical(region_va(REGION_SCRAMBLE, 0), pa));
+    written = u_array.peek(pa);
+    for (int e = 0; e < ((elem_type == TYPE_BF16) ? 32 : 16); e++) begin
+      if (line_element(elem_type, written, e) != line_element(elem_type, expected, e))
+        fail($sformatf("%s: %s scalar MAP %s(%h, %h) at element %0d gave %h, known answer %h", check_name,
+                       type_name(elem_type), (op == OP_MAX) ? "MAX" : "ADD", line_element(elem_type, a_line, e),
+                       scalar, e, line_element(elem_type, written, e), line_element(elem_type, expected, e)));
+    end
+  endtask
+
   // REDUCE lines for the known answers, placed one after another in the read-write region
   int unsigned known_cursor = 0;
 
@@ -724,6 +747,7 @@
     int unsigned  levels;
     int unsigned  e;
     logic [31:0]  identity;
+    logic [31:0]  expected;
     logic [511:0] filler;
     logic [511:0] line;
 
@@ -734,13 +758,19 @@
     filler   = fill_fp(elem_type, identity);
     e        = (index * 7) % width;
 
+    // Each NaN of a REDUCE MAX drops out against the -inf that its accumulator starts from, so
+    // two NaNs leave -inf where a MAP gives the canonical NaN.
+    expected = fp.result;
+    if (fp.op == OP_MAX && fp_is_nan(fp_frame(elem_type, fp.a)) && fp_is_nan(fp_frame(elem_type, fp.b)))
+      expected = identity;
+
     // a on line 0 and b on line 2 meet in the accumulator of the even lines
     known_reduce_sent(elem_type, fp, '{put_fp(filler, elem_type, e, fp.a), filler, put_fp(filler, elem_type, e, fp.b)},
-                      fp.result, "in an accumulator");
+                      expected, "in an accumulator");
 
     // a on line 0 and b on line 1 meet where the even and odd partials are folded
     known_reduce_sent(elem_type, fp, '{put_fp(filler, elem_type, e, fp.a), put_fp(filler, elem_type, e, fp.b)},
-                      fp.result, "at the even and odd fold");
+                      expected, "at the even and odd fold");
 
     // a and b on one line meet at fold level l, in the partition and then at the top
     for (int l = 0; l < levels; l++) begin
@@ -748,7 +778,7 @@
       low  = e & ~(1 << l);
       line = put_fp(filler, elem_type, low, fp.a);
       line = put_fp(line, elem_type, low | (1 << l), fp.b);
-      known_reduce_sent(elem_type, fp, '{line}, fp.result, $sformatf("at fold level %0d", l + 1));
+      known_reduce_sent(elem_type, fp, '{line}, expected, $sformatf("at fold level %0d", l + 1));
     end
   endtask
 
@@ -826,10 +856,11 @@
     end
 
     // Each profile of FP data in MAP and REDUCE, ADD and MAX, BF16 and FP32, twice, so that the
-    // rule counts do not rest on the few FP commands of the phases above.
+    // rule counts do not rest on the few FP commands of the phases above. Then scalar MAPs, half
+    // of them with a NaN scalar.
     busy_port();
     u_llc.mode = LLC_LIGHT;
-    for (int i = 0; i < 64; i++) begin
+    for (int i = 0; i < 96; i++) begin
       logic [2:0]  elem_type;
       logic [3:0]  op;
       int unsigned lines;
@@ -843,7 +874,11 @@
       a          = random_stream(REGION_RW, lines);
       b          = random_stream(REGION_SCRAMBLE, lines);
       preload(a, lines, elem_type);
-      if (i % 2) begin
+      if (i >= 64) begin
+        logic [31:0] scalar;
+        scalar = (i % 2) ? nan_fp(elem_type) : special_fp(elem_type, PROFILE_MIXED);
+        send(make_map_scalar(elem_type, op, lines, a, {32'd0, scalar}, random_stream(REGION_SCRAMBLE, lines), '1));
+      end else if (i % 2) begin
         send(make_reduce(elem_type, op, lines, a));
       end else begin
         preload(b, lines, elem_type);
@@ -1163,6 +1198,106 @@
       drain(check_name);
       check_end();
     end
+
+    maximum_number_checks();
+  endtask
+
+  // FP MAX AS MAXIMUMNUMBER
+  task automatic maximum_number_checks();
+    for (int f = 0; f < 2; f++) begin
+      logic [2:0]   elem_type;
+      int unsigned  width;
+      logic [31:0]  minus_inf;
+      logic [31:0]  values [8];
+      logic [511:0] nans;
+      logic [511:0] line;
+      logic [511:0] expected;
+
+      elem_type = f ? TYPE_FP32 : TYPE_BF16;
+      width     = f ? 16 : 32;
+      minus_inf = f ? 32'hFF80_0000 : 32'h0000_FF80;
+      if (f) values = '{32'h3F80_0000, 32'hFF80_0000, 32'h8000_0000, 32'h0000_0001, 32'hFF7F_FFFF,
+                        32'h7F80_0000, 32'h0000_0000, 32'h8040_0000};
+      else values = '{32'h3F80, 32'hFF80, 32'h8000, 32'h0001, 32'hFF7F, 32'h7F80, 32'h0000, 32'h8040};
+      nans = '0;
+      for (int e = 0; e < width; e++) nans = put_fp(nans, elem_type, e, nan_fp(elem_type));
+
+      // A REDUCE MAX whose elements are all NaN gives -inf, and one number among NaNs gives it.
+      check_begin($sformatf("%s REDUCE MAX over NaN elements", type_name(elem_type)));
+      known_reduce(elem_type, OP_MAX, '{nans}, 64'(minus_inf), '1);
+      known_reduce(elem_type, OP_MAX, '{nans, nans}, 64'(minus_inf), '1);
+      known_reduce(elem_type, OP_MAX, '{nans, nans, nans, nans, nans}, 64'(minus_inf), '1);
+      known_reduce(elem_type, OP_ADD, '{nans, fill_fp(elem_type, f ? 32'h8000_0000 : 32'h8000)}, 64'(f ? 32'h7FC0_0000 : 32'h7FC0), '1);
+      for (int k = 0; k < 8; k++) begin
+        logic [31:0] flushed;
+        flushed = (fp_frame(elem_type, values[k]) & 32'h7F80_0000) == 0
+                ? values[k] & (f ? 32'h8000_0000 : 32'h8000) : values[k];
+        known_reduce(elem_type, OP_MAX, '{nans, put_fp(nans, elem_type, (5 * k + 3) % width, values[k]), nans},
+                     64'(flushed), '1);
+      end
+      check_end();
+
+      // A scalar NaN leaves each A element, flushed, and a number beats every NaN element.
+      check_begin($sformatf("%s scalar MAP MAX with NaNs", type_name(elem_type)));
+      line     = '0;
+      expected = '0;
+      for (int e = 0; e < width; e++) begin
+        logic [31:0] value;
+        value = values[e % 8];
+        line  = put_fp(line, elem_type, e, value);
+        if ((fp_frame(elem_type, value) & 32'h7F80_0000) == 0) value = value & (f ? 32'h8000_0000 : 32'h8000);
+        expected = put_fp(expected, elem_type, e, value);
+      end
+      known_scalar(elem_type, OP_MAX, line, nan_fp(elem_type), expected, check_name);
+      known_scalar(elem_type, OP_MAX, nans, f ? 32'hC000_0000 : 32'hC000, fill_fp(elem_type, f ? 32'hC000_0000 : 32'hC000),
+                   check_name);
+      known_scalar(elem_type, OP_ADD, line, nan_fp(elem_type), fill_fp(elem_type, f ? 32'h7FC0_0000 : 32'h7FC0),
+                   check_name);
+      check_end();
+    end
+
+    // In each 32-bit word one BF16 half is a NaN: the high half of A and, in odd words, the low
+    // half of B. The high results take B's numbers and the low ones A's, whichever operand is
+    // which, and the REDUCE over both lines takes the largest number.
+    check_begin("BF16 words with a NaN in one half");
+    begin
+      logic [511:0] a_line;
+      logic [511:0] b_line;
+      logic [511:0] written;
+      logic [39:0]  pa;
+      logic [15:0]  largest;
+
+      a_line  = '0;
+      b_line  = '0;
+      largest = '0;
+      for (int w = 0; w < 16; w++) begin
+        logic [15:0] high;
+        logic [15:0] low;
+        high = {1'b0, 8'(127 + w % 4), 7'(w)};
+        low  = {1'b1, 8'(120 + w % 3), 7'(3 * w)};
+        if (high > largest) largest = high;
+        a_line[32*w +: 32] = {16'(nan_fp(TYPE_BF16)), low};
+        b_line[32*w +: 32] = {high, (w % 2) ? 16'(nan_fp(TYPE_BF16)) : 16'hFF80};
+      end
+      for (int order = 0; order < 2; order++) begin
+        preload_line(region_va(REGION_RW, 0), order ? b_line : a_line);
+        preload_line(region_va(REGION_RW, 1), order ? a_line : b_line);
+        send(make_map(TYPE_BF16, OP_MAX, 1, region_va(REGION_RW, 0), region_va(REGION_RW, 1),
+                      region_va(REGION_SCRAMBLE, 0), '1));
+        drain(check_name);
+        void'(physical(region_va(REGION_SCRAMBLE, 0), pa));
+        written = u_array.peek(pa);
+        for (int w = 0; w < 16; w++) begin
+          if (written[32*w +: 32] != {b_line[32*w+16 +: 16], a_line[32*w +: 16]})
+            fail($sformatf("%s: MAP MAX of words %h and %h gave %h, known answer %h", check_name,
+                           a_line[32*w +: 32], b_line[32*w +: 32], written[32*w +: 32],
+                           {b_line[32*w+16 +: 16], a_line[32*w +: 16]}));
+        end
+      end
+      known_reduce(TYPE_BF16, OP_MAX, '{a_line, b_line}, 64'(largest), '1);
+      known_reduce(TYPE_BF16, OP_MAX, '{b_line, a_line, a_line}, 64'(largest), '1);
+    end
+    check_end();
   endtask
 
   // Core reset with reads outstanding, and between the two flits of a MAP.
@@ -1455,7 +1590,8 @@
     if (rule_goal) begin
       for (int c = 0; c < COLUMNS; c++)
         for (int r = 0; r < RULES; r++)
-          if (rule_hits[c][r] == 0) fail($sformatf("FP rule %s never hit in %s", rule_name(r), column_name(c)));
+          if (rule_possible(c, r) && rule_hits[c][r] == 0)
+            fail($sformatf("FP rule %s never hit in %s", rule_name(r), column_name(c)));
     end
     $display("SUMMARY test=%s seed=%0d commands=%0d responses=%0d faults=%0d discarded=%0d cut_flits=%0d",
              test_name, seed, u_score.commands_seen, u_score.responses_seen, u_score.faults_seen,
@@ -1463,6 +1599,7 @@
     $display("SUMMARY reads=%0d writes=%0d writes_checked=%0d reduces_checked=%0d core_resets=%0d mesh_resets=%0d",
              u_score.reads_seen, u_score.writes_seen, u_score.writes_checked,
              u_score.reduces_checked, u_score.core_resets, u_score.mesh_resets);
+    $display("SUMMARY fp_reduce_max_without_nan=%0d", u_score.nan_free_maxes);
     $display("SUMMARY llc_grants=%0d llc_fill_cycles=%0d known_answers=%0d errors=%0d", u_llc.grants,
              u_llc.fill_cycles, u_score.known_checked, error_count);
     if (error_count == 0) $display("BENCH PASS");
