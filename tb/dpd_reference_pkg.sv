`timescale 1ns / 1ps

package dpd_reference_pkg;

  // COEFFICIENT MEMORY IMAGE
  logic [63:0] coeff_image [384];    // line 6 row + macro, as written through the COEFF window

  // DECODED SETS
  int w1q [10][8][24];
  int w2q [10][4][8];
  int b1 [10][8];
  int dc [10][4];
  int shortcut [10][2][2][2];        // [set][chain][output r][input column]

  // WORKING WEIGHTS AND CAPTURE
  int weights [244];
  logic [63:0] pair_capture [512];
  logic [31:0] obs_capture [2][256];

  // REFERENCE MODEL
  // Class methods are called, not inlined, which keeps the bench's generated processes small.
  class model;

    static logic [1:0] clipped;      // chains whose output infer clamped

    static function longint sat(longint value, int bits);
      longint high;
      longint low;
      high = (longint'(1) <<< (bits - 1)) - 1;
      low = -(longint'(1) <<< (bits - 1));
      if (value > high) return high;
      if (value < low) return low;
      return value;
    endfunction

    static function longint rnd(longint value, int shift);
      if (shift == 0) return value;
      return (value + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    static function int field16(logic [63:0] word, int index);
      return int'($signed(word[16 * index +: 16]));
    endfunction

    static function int byte8(logic [63:0] word, int index);
      return int'($signed(word[8 * index +: 8]));
    endfunction

    // FEATURES
    // Three features (I, Q, magnitude) of one chain of one sample word.
    static function void features(input logic [63:0] word, input int chain, output int fi, output int fq,
                                     output int fm);
      int ai;
      int aq;
      int mx;
      int mn;
      int m2;
      fi = field16(word, 2 * chain) >>> 6;
      fq = field16(word, 2 * chain + 1) >>> 6;
      ai = fi < 0 ? -fi : fi;
      aq = fq < 0 ? -fq : fq;
      mx = ai > aq ? ai : aq;
      mn = ai > aq ? aq : ai;
      m2 = mx - (mx >>> 3) + (mn >>> 1);
      fm = (mx > m2 ? mx : m2) >>> 1;
    endfunction

    // Feature vector from four sample words of both chains, tap 0 the newest.
    static function void feature_vector(input logic [63:0] tap0, input logic [63:0] tap1,
                                           input logic [63:0] tap2, input logic [63:0] tap3, output int x [24]);
      logic [63:0] taps [4];
      int fi;
      int fq;
      int fm;
      taps[0] = tap0;
      taps[1] = tap1;
      taps[2] = tap2;
      taps[3] = tap3;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < 4; k++) begin
          features(taps[k], c, fi, fq, fm);
          x[12 * c + 3 * k] = fi;
          x[12 * c + 3 * k + 1] = fq;
          x[12 * c + 3 * k + 2] = fm;
        end
      end
    endfunction

    // SET DECODING
    static function void decode_set(int set);
      int h;
      int g;
      logic [63:0] word;
      for (int r = 0; r < 6; r++) begin
        for (int m = 0; m < 6; m++) begin
          word = coeff_image[6 * (6 * set + r) + m];
          if (m < 5 && r < 5 && !(r == 4 && m == 4)) begin
            h = (5 * r + m) % 8;
            g = (5 * r + m) / 8;
            for (int b = 0; b < 8; b++) w1q[set][h][8 * g + b] = byte8(word, b);
          end
          if (m < 4 && r == 5) begin
            for (int b = 0; b < 8; b++) w2q[set][m][b] = byte8(word, b);
          end
          if (m == 5 && r < 2) begin
            for (int f = 0; f < 4; f++) b1[set][4 * r + f] = field16(word, f);
          end
          if (m == 5 && r == 2) begin
            for (int f = 0; f < 4; f++) dc[set][f] = field16(word, f);
          end
          if (m == 5 && r >= 3 && r <= 4) begin
            for (int f = 0; f < 4; f++) shortcut[set][r - 3][f / 2][f % 2] = field16(word, f);
          end
        end
      end
    endfunction

    // Row word of a set in the memory layout, from the decoded fields.
    static function logic [63:0] encode_word(int set, int r, int m);
      logic [63:0] word;
      int h;
      int g;
      word = '0;
      if (m < 5 && r < 5 && !(r == 4 && m == 4)) begin
        h = (5 * r + m) % 8;
        g = (5 * r + m) / 8;
        for (int b = 0; b < 8; b++) word[8 * b +: 8] = 8'(w1q[set][h][8 * g + b]);
      end
      if (m < 4 && r == 5) begin
        for (int b = 0; b < 8; b++) word[8 * b +: 8] = 8'(w2q[set][m][b]);
      end
      if (m == 5 && r < 2) begin
        for (int f = 0; f < 4; f++) word[16 * f +: 16] = 16'(b1[set][4 * r + f]);
      end
      if (m == 5 && r == 2) begin
        for (int f = 0; f < 4; f++) word[16 * f +: 16] = 16'(dc[set][f]);
      end
      if (m == 5 && r >= 3 && r <= 4) begin
        for (int f = 0; f < 4; f++) word[16 * f +: 16] = 16'(shortcut[set][r - 3][f / 2][f % 2]);
      end
      return word;
    endfunction

    // DATAPATH
    // Output word of the sample in tap 0, computed with one set.
    static function logic [63:0] infer(int set, logic [63:0] tap0, logic [63:0] tap1, logic [63:0] tap2,
                                          logic [63:0] tap3);
      int x [24];
      int a [8];
      longint acc;
      longint partial;
      longint accumulated;
      longint sum;
      int c;
      int r;
      logic [63:0] result;
      clipped = 2'b00;
      feature_vector(tap0, tap1, tap2, tap3, x);

      // hidden layer
      for (int h = 0; h < 8; h++) begin
        acc = b1[set][h];
        for (int g = 0; g < 3; g++) begin
          partial = 0;
          for (int b = 0; b < 8; b++) partial += longint'(w1q[set][h][8 * g + b]) * x[8 * g + b];
          acc = sat(acc + partial, 20);
        end
        a[h] = int'(sat(acc >>> 5, 10));
      end

      // output layer and output stage
      for (int o = 0; o < 4; o++) begin
        accumulated = 0;
        for (int h = 0; h < 8; h++) accumulated += longint'(w2q[set][o][h]) * a[h];
        accumulated = sat(accumulated, 20);
        c = o / 2;
        r = o % 2;
        sum = longint'(shortcut[set][c][r][0]) * field16(tap0, 2 * c)
            + longint'(shortcut[set][c][r][1]) * field16(tap0, 2 * c + 1)
            + (accumulated <<< 14) + (longint'(dc[set][o]) <<< 13) + 4096;
        result[16 * o +: 16] = 16'(sat(sum >>> 13, 16));
        if (sat(sum >>> 13, 16) != (sum >>> 13)) clipped[c] = 1'b1;
      end
      return result;
    endfunction

    // TRAINING
    // One training run on the working weights, from the capture arrays.
    static function void train(int passes, int shift);
      int x [24];
      int a [8];
      int d [8];
      int e [4];
      int dh [8];
      int o_i [2];
      int o_q [2];
      longint acc;
      longint nn;
      longint g;
      longint y;
      longint sc;
      int c;
      int r;
      int idx;
      for (int pass = 0; pass < passes; pass++) begin
        for (int n = 3; n <= 130; n++) begin
          feature_vector({obs_capture[1][n], obs_capture[0][n]}, {obs_capture[1][n - 1], obs_capture[0][n - 1]},
                         {obs_capture[1][n - 2], obs_capture[0][n - 2]},
                         {obs_capture[1][n - 3], obs_capture[0][n - 3]}, x);
          for (int ch = 0; ch < 2; ch++) begin
            o_i[ch] = int'($signed(obs_capture[ch][n][15:0]));
            o_q[ch] = int'($signed(obs_capture[ch][n][31:16]));
          end

          // forward pass
          for (int h = 0; h < 8; h++) begin
            acc = longint'(weights[192 + h]) <<< 8;
            for (int i = 0; i < 24; i++) acc += longint'(weights[24 * h + i]) * x[i];
            a[h] = int'(sat(acc >>> 13, 10));
            d[h] = ((acc >>> 13) >= -512 && (acc >>> 13) <= 511) ? 1 : 0;
          end
          for (int o = 0; o < 4; o++) begin
            c = o / 2;
            r = o % 2;
            nn = 0;
            for (int h = 0; h < 8; h++) nn += longint'(weights[200 + 8 * o + h]) * a[h];
            sc = longint'(weights[236 + 4 * c + 2 * r]) * o_i[c] + longint'(weights[236 + 4 * c + 2 * r + 1]) * o_q[c];
            y = sat((sc + (nn <<< 6) + (longint'(weights[232 + o]) <<< 13) + 4096) >>> 13, 16);
            e[o] = int'(sat(longint'(field16(pair_capture[n], o)) - y, 16));
          end

          // backpropagation
          for (int h = 0; h < 8; h++) begin
            g = 0;
            for (int o = 0; o < 4; o++) g += longint'(weights[200 + 8 * o + h]) * e[o];
            dh[h] = d[h] ? int'(sat(g >>> 13, 16)) : 0;
          end

          // update
          for (int h = 0; h < 8; h++) begin
            for (int i = 0; i < 24; i++) begin
              idx = 24 * h + i;
              weights[idx] = int'(sat(weights[idx] + rnd(longint'(dh[h]) * x[i], 11 + shift), 16));
            end
            weights[192 + h] = int'(sat(weights[192 + h] + rnd(dh[h], 1 + shift), 16));
          end
          for (int o = 0; o < 4; o++) begin
            c = o / 2;
            r = o % 2;
            for (int h = 0; h < 8; h++) begin
              idx = 200 + 8 * o + h;
              weights[idx] = int'(sat(weights[idx] + rnd(longint'(e[o]) * a[h], 11 + shift), 16));
            end
            weights[232 + o] = int'(sat(weights[232 + o] + rnd(e[o], shift), 16));
            idx = 236 + 4 * c + 2 * r;
            weights[idx] = int'(sat(weights[idx] + rnd(longint'(e[o]) * o_i[c], 17 + shift), 16));
            weights[idx + 1] = int'(sat(weights[idx + 1] + rnd(longint'(e[o]) * o_q[c], 17 + shift), 16));
          end
        end
      end
    endfunction

    // Coefficient set exported from the working weights, as the write-back writes it.
    static function void export_set(int set);
      for (int h = 0; h < 8; h++) begin
        for (int i = 0; i < 24; i++) w1q[set][h][i] = int'(sat(rnd(weights[24 * h + i], 8), 8));
        b1[set][h] = weights[192 + h];
      end
      for (int o = 0; o < 4; o++) begin
        for (int h = 0; h < 8; h++) w2q[set][o][h] = int'(sat(rnd(weights[200 + 8 * o + h], 8), 8));
        dc[set][o] = weights[232 + o];
      end
      for (int i = 0; i < 8; i++) shortcut[set][i / 4][(i / 2) % 2][i % 2] = weights[236 + i];
      for (int r = 0; r < 6; r++) begin
        for (int m = 0; m < 6; m++) coeff_image[6 * (6 * set + r) + m] = encode_word(set, r, m);
      end
    endfunction

  endclass

  // REPORTING
  class bench_log;
    static int errors;
    static string first_error;
    static string run_name;

    static function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      if (errors <= 12) $display("ERROR %t [%s] %s", $realtime, run_name, message);
      if (errors == 13) $display("ERROR (further errors not printed)");
    endfunction

    static function string access(logic write, logic [15:0] address);
      if (write) return $sformatf("write %h", address);
      return $sformatf("read %h", address);
    endfunction

    static function void response(logic got_error, logic expect_error, logic write, logic [15:0] address,
                                  string what);
      string got;
      string expected;
      got = "OKAY";
      expected = "OKAY";
      if (got_error) got = "ERROR";
      if (expect_error) expected = "ERROR";
      if (got_error !== expect_error) fail($sformatf("%s (%s): got %s, expected %s", what, access(write, address), got,
                                                     expected));
    endfunction

    static function void value(logic [31:0] data, logic [31:0] expected, logic [31:0] mask, logic [15:0] address,
                               string what);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, address, expected, mask));
      end
    endfunction

    static function string status_text(logic [31:0] status);
      return $sformatf("active %0d pending %0d switch %0b capture %0d training %0b target %0d tx %0b trn %0b sync %0b drop %0b clip %0b%0b",
                       status[3:0], status[7:4], status[8], status[10:9], status[11], status[15:12], status[16],
                       status[17], status[18], status[19], status[21], status[20]);
    endfunction

    static function void status(logic [31:0] data, logic [31:0] mask, logic [31:0] expected, string what);
      if ((data & mask) != expected) fail($sformatf("%s: STATUS %h (%s), expected %h under mask %h", what, data,
                                                    status_text(data), expected, mask));
    endfunction
  endclass

endpackage
